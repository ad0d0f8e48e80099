===============================
Clock slew at the register pins
===============================

Release 1.1's layout (run 023, commit 9a01d7a) read a clock slew of
133.7 ps at the register pins at the typical corner, against a limit of
150 ps and release 1.0's 105.5 ps. The aim of the next release is 120 ps at
most at the typical corner, with the slow corner's figure recorded. This
run found the cause, changed the clock tree stage, and rebuilt the clock
tree, global route and detailed route from run 023's scan database in a
scratch clone (``make cts``, ``make grt`` and ``make route`` with
``THREADS=4``, the databases of run 023 up to ``4_scan.odb`` and their
hashes copied into the build folder). Rerun unchanged, the clock tree stage gave a database identical to
run 023's.

1 Worst clock pins of release 1.1
=================================

The slews were read in an OpenROAD session on run 023's final database
with sign-off's extraction of each corner, the clock propagated, and the
functional constraints. That session gives sign-off's 133.7 ps exactly. The
level is the number of cells from the ``clk`` port to the pin (trunk, tap
or root gate, tree buffers, leaf gate and delay buffers). Every leaf buffer
in both tables is a ``sg13g2_buf_8``, and its wire is the routed length of
its net. The 20 worst pins at the typical corner are listed below.

==================================================  ========  ===========================================================  ======  ========  ========  =====
Register clock pin                                  Slew      Leaf buffer                                                  Fanout  Wire      Load      Level
==================================================  ========  ===========================================================  ======  ========  ========  =====
``u_interleaver/field3[1]$_DFF_P_/CLK``             133.7 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_interleaver/field3[0]$_DFF_P_/CLK``             133.6 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_interleaver/bank_addr[7]$_DFF_P_/CLK``          111.8 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_interleaver/bank_addr[6]$_DFF_P_/CLK``          111.5 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_interleaver/bank_addr[9]$_DFF_P_/CLK``          111.4 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_interleaver/bank_addr[8]$_DFF_P_/CLK``          111.2 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_interleaver/field3[15]$_DFF_P_/CLK``            109.7 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  173.2 fF  10
``u_updater/line_word[52].value[11]$_DFF_P_/CLK``   108.0 ps  ``clkbuf_2_0__f_u_updater/line_word[52].u_gate/gated_clk``   4       659.1 um  158.8 fF  12
``u_updater/line_word[68].value[9]$_DFF_P_/CLK``    107.5 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  165.1 fF  12
``u_updater/line_word[68].value[11]$_DFF_P_/CLK``   107.3 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  165.1 fF  12
``u_updater/line_word[36].value[11]$_DFF_P_/CLK``   105.5 ps  ``clkbuf_2_0__f_u_updater/line_word[36].u_gate/gated_clk``   4       593.2 um  157.9 fF  12
``u_updater/line_word[100].value[11]$_DFF_P_/CLK``  103.8 ps  ``clkbuf_2_0__f_u_updater/line_word[100].u_gate/gated_clk``  4       642.7 um  147.8 fF  12
``u_updater/line_word[53].value[14]$_DFF_P_/CLK``   103.0 ps  ``clkbuf_2_3__f_u_updater/line_word[53].u_gate/gated_clk``   4       676.3 um  130.7 fF  12
``u_updater/line_word[68].value[0]$_DFF_P_/CLK``    100.0 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  165.1 fF  12
``u_updater/line_word[68].value[4]$_DFF_P_/CLK``    99.9 ps   ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  165.1 fF  12
``u_updater/line_word[20].value[10]$_DFF_P_/CLK``   99.1 ps   ``clkbuf_2_1__f_u_updater/line_word[20].u_gate/gated_clk``   4       677.0 um  145.8 fF  13
``u_updater/line_word[20].value[11]$_DFF_P_/CLK``   99.1 ps   ``clkbuf_2_1__f_u_updater/line_word[20].u_gate/gated_clk``   4       677.0 um  145.8 fF  13
``u_updater/line_word[124].value[9]$_DFF_P_/CLK``   98.0 ps   ``clkbuf_2_1__f_u_updater/line_word[124].u_gate/gated_clk``  4       565.1 um  143.1 fF  12
``u_updater/line_word[52].value[1]$_DFF_P_/CLK``    97.9 ps   ``clkbuf_2_0__f_u_updater/line_word[52].u_gate/gated_clk``   4       659.1 um  158.8 fF  12
``u_updater/line_word[124].value[7]$_DFF_P_/CLK``   97.8 ps   ``clkbuf_2_1__f_u_updater/line_word[124].u_gate/gated_clk``  4       565.1 um  143.1 fF  12
==================================================  ========  ===========================================================  ======  ========  ========  =====

The 20 worst pins at the slow corner are listed below. The worst slew
there is 188.8 ps, and 134 register clock pins are over 120 ps.

==================================================  ========  ===========================================================  ======  ========  ========  =====
Register clock pin                                  Slew      Leaf buffer                                                  Fanout  Wire      Load      Level
==================================================  ========  ===========================================================  ======  ========  ========  =====
``u_interleaver/field3[1]$_DFF_P_/CLK``             188.8 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_interleaver/field3[0]$_DFF_P_/CLK``             188.7 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_updater/line_word[68].value[9]$_DFF_P_/CLK``    170.7 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  182.7 fF  12
``u_updater/line_word[68].value[11]$_DFF_P_/CLK``   170.6 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  182.7 fF  12
``u_interleaver/bank_addr[7]$_DFF_P_/CLK``          170.3 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_interleaver/bank_addr[6]$_DFF_P_/CLK``          170.1 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_interleaver/bank_addr[9]$_DFF_P_/CLK``          170.1 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_interleaver/bank_addr[8]$_DFF_P_/CLK``          169.9 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_updater/line_word[52].value[11]$_DFF_P_/CLK``   169.0 ps  ``clkbuf_2_0__f_u_updater/line_word[52].u_gate/gated_clk``   4       659.1 um  175.6 fF  12
``u_interleaver/field3[15]$_DFF_P_/CLK``            168.9 ps  ``clkbuf_2_0_0_u_interleaver/field3_clk``                    7       918.1 um  190.2 fF  10
``u_updater/line_word[36].value[11]$_DFF_P_/CLK``   166.4 ps  ``clkbuf_2_0__f_u_updater/line_word[36].u_gate/gated_clk``   4       593.2 um  174.7 fF  12
``u_updater/line_word[68].value[0]$_DFF_P_/CLK``    165.1 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  182.7 fF  12
``u_updater/line_word[68].value[4]$_DFF_P_/CLK``    165.1 ps  ``clkbuf_2_1__f_u_updater/line_word[68].u_gate/gated_clk``   4       662.9 um  182.7 fF  12
``u_updater/line_word[52].value[1]$_DFF_P_/CLK``    161.3 ps  ``clkbuf_2_0__f_u_updater/line_word[52].u_gate/gated_clk``   4       659.1 um  175.6 fF  12
``u_updater/line_word[100].value[11]$_DFF_P_/CLK``  161.2 ps  ``clkbuf_2_0__f_u_updater/line_word[100].u_gate/gated_clk``  4       642.7 um  163.4 fF  12
``u_updater/line_word[52].value[5]$_DFF_P_/CLK``    161.2 ps  ``clkbuf_2_0__f_u_updater/line_word[52].u_gate/gated_clk``   4       659.1 um  175.6 fF  12
``u_updater/line_word[52].value[3]$_DFF_P_/CLK``    161.0 ps  ``clkbuf_2_0__f_u_updater/line_word[52].u_gate/gated_clk``   4       659.1 um  175.6 fF  12
``u_updater/line_word[36].value[1]$_DFF_P_/CLK``    160.5 ps  ``clkbuf_2_0__f_u_updater/line_word[36].u_gate/gated_clk``   4       593.2 um  174.7 fF  12
``u_updater/line_word[36].value[5]$_DFF_P_/CLK``    160.4 ps  ``clkbuf_2_0__f_u_updater/line_word[36].u_gate/gated_clk``   4       593.2 um  174.7 fF  12
``u_updater/line_word[36].value[3]$_DFF_P_/CLK``    160.3 ps  ``clkbuf_2_0__f_u_updater/line_word[36].u_gate/gated_clk``   4       593.2 um  174.7 fF  12
==================================================  ========  ===========================================================  ======  ========  ========  =====

2 Cause
=======

The third field gate of the interleaver (``u_interleaver/u_field3_gate``)
clocks 26 registers, ``field3`` and ``bank_addr``. In run 023 the 16
``field3`` registers are placed over 1,237 to 1,713 um by 397 to 786 um and
the ten ``bank_addr`` registers over 819 to 1,226 um by 813 to 847 um, with
the gate at (1,277, 624). Below the gate the tree builder made two levels,
one buffer beside the gate and four leaf buffers at its own branch points.
It shares the registers among the leaf buffers by those points, not by
where the registers are. So ``clkbuf_2_0_0`` at (1,205, 741) drives seven
registers spread over 1,203 to 1,621 um by 397 to 847 um, and ``field3[0]``
and ``field3[1]`` stand 746 and 758 um from it. Its net has 918 um of routed
wire and 173 fF.

In release 1.0 (run 015's build, whose sign-off read the same 105.49 ps as
run 016) the same registers lay in a strip of 400 by 35 um (``field3`` over
1,553 to 1,652 um by 563 to 586 um, ``bank_addr`` over 1,248 to 1,310 um by
575 to 597 um). The worst of the gate's leaf buffers there drove seven
registers over 360 um of wire and 92.8 fF, and they had at most 63.7 ps. The interleaver's
field logic is the same in both releases, apart from the bank write, which
moved to the port clock. The one-hot field select added in release 1.1
(``stage3_field``) is inside the corrector, where it picks the gain and
offset fields, and it neither clocks nor gates these registers. The
registers were placed apart, and the tree builder's partition followed its
branch points rather than the registers. Why the placer spread them was not
traced.

The line buffer's word gates (``u_updater/line_word[*].u_gate``, 128 gates
of 16 registers, new in release 1.1) show the same pattern at a smaller
scale. Their registers lie in eight pairs hundreds of um apart, and each of
their four leaf buffers drives four registers over 500 to 680 um of wire.

3 Change to the clock tree stage
================================

After the repeaters to far loads, a new step in ``flow/cts.tcl`` takes
each leaf buffer below a clock gate and groups its registers that are more
than ``leaf_reach`` (300 um) from it by position, within ``leaf_radius``
(150 um) of a group's first register. Each group gets a copy of the leaf
buffer at its centre, on the leaf buffer's input net, so the group keeps
its tree level and the balance that follows treats it with the rest of its
gate's group. A copy is added only while that input net stays within the
kit's fanout limit of 8, and a leaf buffer that would keep no register of
its own moves to its first group instead. The free-running trees are left
as they were.

The versions tried are given below, with the clock report's summary of the
stage and the worst register clock slew on the stage's placement estimate
at the typical corner (213.1 ps for run 023's database).

===============================================================  =====  =========  ========  ======  ========  ========
Version                                                          Added  Insertion  Skew      Delays  Slew      Result
===============================================================  =====  =========  ========  ======  ========  ========
Run 023's stage, rerun unchanged                                 0      2.633 ns   0.330 ns  1522    213.1 ps
Registers of every leaf family shared again by halving, 200 um   250    2.633 ns   0.356 ns  1467    213.1 ps  rejected
Registers over 400 um from their leaf buffer, every tree         12     2.633 ns   0.346 ns  1542    not read  rejected
Same, below clock gates only                                     12     2.633 ns   0.330 ns  1521    159.2 ps
Same, 300 um                                                     46     2.633 ns   0.330 ns  1521    159.2 ps
Same, 300 um, fanout of the input net held at 8                  44     2.633 ns   0.330 ns  1521    159.2 ps  kept
===============================================================  =====  =========  ========  ======  ========  ========

Sharing the registers of all of a buffer's leaf buffers again by position
moved the leaf buffers off the tree builder's branch points, which are
equal in wire from the buffer. The spread inside a gate's group then grew
(``u_regfile/u_working_gate/u_cell_part2`` from 2.375 to 2.455 ns before,
2.277 to 2.448 ns after), and the skew rose by 26 ps. That version also
missed the field gate, whose leaf nets carry the tree builder's dummy loads
(``clkload*``). With the free-running trees included, the macro tap's
single-register leaf buffers moved to their registers, the tap's registers
then arrived from 2.287 to 2.486 ns, and the skew rose by 16 ps. The kept
version added 44 copies and moved one leaf buffer. In the 400 um version,
two copies took the buffer below ``u_presum_gate/u_cell_part3`` to 10 loads,
so the split after the balance added a buffer level to that group (two
buffers split there, against one in run 023), which the fanout limit on
the input net avoids.

The figures of the kept version against run 023's are compared below.
Slews are the worst at any register clock pin, on the stage's placement
estimate and on the global routes (``estimate_parasitics -global_routing``
after a global route with the stage's settings on ``6_grt.odb``). The
arrival figures are the late rising edge of ``clk`` at every register and
macro clock pin, at the slow corner.

=================================================  ======================  ======================
Figure                                             Run 023                 Changed stage
=================================================  ======================  ======================
Clock tree stage, insertion and skew               2.633 ns, 0.330 ns      2.633 ns, 0.330 ns
Delay buffers                                      1,522                   1,521
Clock tree cells (buffers and dummy loads)         3,929                   3,972
Clock tree cell area                               66,955.0 um2            67,983.8 um2
Worst slew, placement estimate, typical            213.1 ps                159.2 ps
Worst slew, placement estimate, slow               265.3 ps                204.3 ps
Pins over 120 ps, placement estimate, slow         78                      2
Worst slew, global routes, typical                 110.3 ps                80.9 ps
Worst slew, global routes, slow                    164.2 ps                122.1 ps
Pins over 120 ps, global routes, slow              8                       1
Latest and spread, global routes, slow             2.507 ns, 0.506 ns      2.546 ns, 0.542 ns
Hold at the clock tree stage, after repair         +0.092 ns               +0.099 ns
Setup and hold at global route, after repair       met, +0.100 ns          met, +0.100 ns
Cell and macro area at global route                2,655,590 um2           2,655,955 um2
=================================================  ======================  ======================

The clock tree stage's summary lines are these:

.. code-block:: text

   run 023   clk insertion delay 2.633 ns, skew 0.330 ns over 6977 sinks, 1522 delay buffers
   changed   clk insertion delay 2.633 ns, skew 0.330 ns over 6977 sinks, 1521 delay buffers
   changed   [INFO FLW-0043] registers far from their leaf buffer: 44 buffer copies added, 1 buffers moved

The field gate's group now arrives from 2.513 to 2.591 ns at the stage,
where it was 2.443 to 2.565 ns. With the change, the worst pins are the
free-running registers of the macro tap (``u_phase2/read_pending``, one
register on its own leaf buffer 700 um away), which the change leaves out.
Run 023's sign-off read 94.3 ps there at the typical corner. The worst pin
below a clock gate has 82.6 ps on the placement estimate and 65.2 ps on the
global routes at the typical corner (``u_deconv/g_one_lane.u_lane/presum[117]``,
whose far registers the fanout limit kept on their leaf buffer).

On the global routes the latest sink came 39 ps later than in run 023, on
``u_input/in_data_q[6]`` in both. Its clock passes the free-running tap's
split net ``clkbuf_0_clk_free_tap_out_split_0_out``, which the change does
not touch. That net's cells stand where they stood in run 023, but the
global router gave it 446 um of Metal3 and 202 um of Metal5, against 209 um
and 432 um in run 023, so its load rose from 112 to 135 fF at the slow
corner and the slew at its far load from 110 to 133 ps. The same net
carries the antenna diode of section 5.

4 Routed layout
===============

The changed layout was then routed (``make route THREADS=4``, 48 minutes,
no router violation and no antenna violation left) and extracted with the
flow's own extraction at the typical and slow corners. On run 023's routed
database the same extraction gives sign-off's figures at both corners
(133.7 and 188.8 ps at ``field3[1]``), so it stands for sign-off here. The
ECO and final stages were not run. The routed figures are compared below.

=================================================  ======================  ======================
Figure, routed and extracted                       Run 023                 Changed stage
=================================================  ======================  ======================
Worst slew, typical                                133.7 ps                97.0 ps
Pins over 120 ps, typical                          2                       0
Worst slew, slow                                   188.8 ps                145.0 ps
Pins over 120 ps, slow                             134                     1
Pins over 150 ps, slow                             28                      0
Worst slew below a clock gate, typical             133.7 ps                73.7 ps
Worst slew below a clock gate, slow                188.8 ps                114.5 ps
Latest and spread, typical                         1.605 ns, 0.216 ns      1.594 ns, 0.217 ns
Latest and spread, slow                            2.615 ns, 0.435 ns      2.583 ns, 0.404 ns
=================================================  ======================  ======================

The worst pin at both corners is now ``u_phase2/read_pending`` on the
macro tap (97.0 ps typical, 145.0 ps slow), which run 023 had at 94.3 ps
typical. Below the clock gates the worst are
``u_deconv/g_one_lane.u_lane/presum[117]`` (73.7 ps typical, 114.5 ps slow)
and the line buffer's words (up to 73.4 ps typical at ``line_word[111]``
and 114.3 ps slow at ``line_word[12]``). On the routed wires the latest sink came 32 ps earlier
and the spread fell by 31 ps at the slow corner, so the 39 ps seen on the
global routes did not carry over.

5 Antenna diode on a free-running clock net
===========================================

The diode ``ANTENNA_109`` (``sg13g2_antennanp``) of run 023 sits on
``clkbuf_0_clk_free_tap_out_split_0_out``. That net is the output of the
``sg13g2_buf_8`` at (924, 828) that the fanout split put below the
free-running tap's first tree buffer, and it feeds the first delay buffers of eight leaf groups of
the free-running registers, spread from 554 to 1,147 um along the band. The
diode stands at (557, 839) beside ``clk_delay_871`` at (554, 839), the load
farthest from the driver (about 370 um west of it), and so it protects that
buffer's A pin. The net's routed length is 639.75 um, 593.96 um of it on Metal3 and
45.79 um on Metal2, where its global route had 432 um on Metal5.

The diode was not put there by the global route stage. ``6_grt.odb`` holds
96 diodes and none on a clock net. The routing stage's antenna round after
the first detailed route found 14 violations and inserted 14 diodes, this
one among them, and the nets were routed again. That round's report was
overwritten by the later checks, so the layer that was over its ratio is
not recorded. With the diode taken out of a copy of the final database,
``check_antennas`` on the net's final route found no violation.

The net's slew and delay with and without the diode, read on sign-off's
extraction of the final layout, are given below. For the figures without
the diode, the diode was removed from a copy of the final database and the
short wire to it was left in the extraction.

=================================  ==============  ==============  ==============  ==============
Figure                             Typical, with   Typical, none   Slow, with      Slow, none
=================================  ==============  ==============  ==============  ==============
Net load                           122.2 fF        121.0 fF        132.9 fF        131.7 fF
Slew at ``clk_delay_871/A``        78.28 ps        77.56 ps        125.53 ps       124.52 ps
Arrival at ``clk_delay_871/A``     1.2529 ns       1.2523 ns       2.0336 ns       2.0327 ns
Slew at the driver output          74.53 ps        73.95 ps        122.80 ps       121.89 ps
=================================  ==============  ==============  ==============  ==============

The diode costs 0.6 to 1.0 ps of slew and delay at both corners, and the
worst register clock slew is the same with and without it (133.73 ps
typical, 188.83 ps slow). The changed layout of section 4 got the same
diode again (``ANTENNA_110``, at the same place on the same net, beside
``clk_delay_872``, the far load there), on a route of 651.51 um with
600.72 um on Metal3, so the diode follows from the net's shape and not from
one route. No fix was tested. The split buffer already stands at the
centre of its eight loads, so the long branch comes from the loads' spread.
Two candidates remain, a route that stays on Metal4 and Metal5 from the
driver to the far load, as the global route had it, and a split of those
eight loads in two by position with a buffer at each half's centre.

6 Not run
=========

The ECO stage, the final stage and a sign-off run were not made on the
changed clock tree, so the target of 120 ps at the typical corner is shown
on the flow's own extraction of the routed layout and not yet on sign-off's
extraction of a final layout. The fast corner was not read. The cause of
the placement spread of the interleaver's field registers was not traced.
No antenna fix was tested, and the antenna report of run 023's first
detailed route was not recovered.

7 Files
=======

Only ``flow/cts.tcl`` changed (the step after the repeaters to far loads).
