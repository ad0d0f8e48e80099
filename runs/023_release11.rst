=====================================
Runs 023 and 024: release 1.1
=====================================

Run 023 is the run of record of release 1.1. The build folder of the
project's own checkout, beside the locked limits and the locked testbench,
was emptied, and ``make views THREADS=8`` rebuilt every stage at commit
9a01d7a to GDS and the views in 41 minutes (detailed routing 23 of them).
The views were committed (81b6ceb; no stage reads them), and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` then found every stage up to date and ran
the sign-off and the own scripts on that build. Its figures were committed
in 0d2a15a, and run 024 held the same build to the release bars
(``signoff run signoff/msr.toml -D build=build -j 8 --out
build/signoff/msr_release --release``). The change of the release is the
stepped front end of the specification, section 9.1, made after freeze for
run 012's power breakdown (section 5 there), and judged in runs 018 to 022.

.. image:: 023_floorplan.png

.. image:: 023_release.png

The updater (green) now takes the south-west of the band, where its 2,048
line buffer flops and their two read ports sit between the corrector and
the offset map.

1 Sign-off
==========

Run 023 judged every check, the lock and the RTL faults included:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  clocks       16 of 16 items passed, 445 s
   PASS  power        4 of 4 items passed, 574 s
   PASS  lvs          10 of 10 items passed, 1085 s
   PASS  drc          3 of 3 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1293 s
   PASS  faults       4 of 4 items passed, 292 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msr: 31 passed; not applicable: frozen, levels, record

Run 024, the release run, held the same build to the release bars with
nothing open and planted the five layout faults as well (47 minutes):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  faults       9 of 9 items passed, 1129 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS msr: 32 passed; not applicable: frozen, levels

The own scripts all passed on run 023's build:

.. code-block:: text

   PASS  scan_shift: 8 chains of 995/996/996/996/996/996/996/165 flops (7136 in all), 6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9964 times, 68 s
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0 unknown in 497 samples over 400 cycles, 10 s
   PASS  clock_tree: insertion 2.650 ns (limit 2.7), skew 0.470 ns (limit 0.6) over 6977 sinks at slow_1p08V_125C
   PASS  gating_share: 98.4 % of 6971 core flops gated (limit 90 %), 113 free-running, build/msr/6_final.v
   PASS  power: standard cells idle 12.1 % of full (limit 15), half 80.4 % (limit 82), full 14.36 mW
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr
   PASS  utilization: placed 60.1 %, final 63.8 %, core 2580.00 x 1614.06 um, die 2600.16 x 1636.74 um

2 Against release 1.0
=====================

The release's targets and release 1.0's margins are compared below. Release
1.0's figures are run 016's.

==========================================  ===========  ===========  ====================
Figure                                      1.0 (016)    1.1 (023)    Target of 1.1
==========================================  ===========  ===========  ====================
Full-load standard cells, slow corner       18.87 mW     14.36 mW     at most 15.0 mW
Half rate against full load                 81.5%        80.4%        at most 80%
Idle against full load                      9.3%         12.1%        at most 15%
Setup, func, slow                           +0.099 ns    +0.170 ns    at least +0.099 ns
Hold, fast                                  +0.064 ns    +0.082 ns    at least +0.064 ns
Insertion delay, slow (margin to 2.7 ns)    2.656 ns     2.650 ns     margin at least 44 ps
Skew, slow (margin to 0.6 ns)               0.454 ns     0.470 ns     margin at least 146 ps
Clock slew, register pins, typical          105.5 ps     133.7 ps     150 ps (limit)
Placed cells                                48,081       59,551       62,000 (ceiling)
Mutants caught                              27 of 30     28 of 30     at least 90%
Coverage, lines and branches                98.1, 98.7%  98.2, 98.9%  at least 98.1, 98.7%
==========================================  ===========  ===========  ====================

Full load and idle meet their targets. Half rate misses 80% by 0.4 points
and stays inside the specification's 82%; runs 018 to 021 give the three
attempts and where the rest lies. The skew margin moved from 146 to 130 ps.
The clock tree stage balances on placement estimates, on which the
deconvolution branch reads about 0.3 ns later than on the routed wires (run
022), so its registers arrive early and set the earliest sink
(``presum[127]`` at 2.180 ns), while the front end sets the latest
(``line_word[58]`` at 2.650 ns). The balance's correction of 0.10 ns took
the skew from 0.484 to 0.470 ns on sign-off's parasitics; a larger one was
started in a scratch clone (section 6) and is not part of this release. Setup,
hold and insertion keep or improve release 1.0's margins.

3 Power breakdown
=================

The breakdown below is the power check's at the slow corner, on run 016's
and run 023's final netlists with sign-off's parasitics. Logic cells count to
the unit of the registers and macro pins that they feed.

====================================  ========  ========  ========  ========
Group                                 Full,     Full,     Half,     Half,
                                      1.0, mW   1.1, mW   1.0, mW   1.1, mW
====================================  ========  ========  ========  ========
Registers ``u_corrector/u_updater``   6.051     2.426     4.665     1.830
Registers ``u_deconv``                3.271     3.277     2.520     2.524
Clock buffers                         3.234     2.007     2.756     1.658
Clock nets                            2.293     1.811     1.980     1.520
Repair buffers                        1.562     2.207     1.288     1.799
Logic ``u_deconv``                    1.018     1.026     0.775     0.781
Logic ``u_corrector/u_updater``       0.309     0.462     0.301     0.363
Registers of the macro wrappers       0.295     0.294     0.239     0.239
Registers ``u_input``                 0.216     0.232     0.209     0.232
Registers ``u_apb/u_bist``            0.141     0.140     0.141     0.140
Clock gates                           0.106     0.138     0.156     0.125
Other groups                          0.374     0.341     0.348     0.329
Standard cells                        18.870    14.361    15.378    11.540
====================================  ========  ========  ========  ========

The registers of the corrector and updater fell by 3.6 mW and the clock
network by 1.7 mW. The read ports' select and data nets added 0.6 mW of
repair buffers and 0.15 mW of logic. At the typical corner full load is
17.24 mW (23.13 mW in release 1.0), half rate 80.3% and idle 11.9%.

4 Clock edges per pixel
=======================

``scripts/gate_edges.py`` on each release's power check gives the rising
edges per pixel of the front end's gates at half rate and full load:

==============================================  =============  =============  =====
Gate                                            1.0 half/full  1.1 half/full  Ratio
==============================================  =============  =============  =====
``u_front_gate`` (step root)                    2.018 / 1.018  1.017 / 1.017  1.00
``u_corrector/u_word_gate`` (1.0)               1.250 / 1.000  \-             \-
``u_corrector/u_current_gate``                  \-             0.250 / 0.250  1.00
``u_corrector/u_next_gate``                     \-             0.250 / 0.250  1.00
Line buffer, each of 8 segment gates (1.0)      1.016 / 1.016  \-             \-
Line buffer, each of 128 word gates (1.1)       \-             0.009 / 0.009  1.00
``u_updater/u_tap_gate``                        \-             1.016 / 1.016  1.00
``u_port_gate``                                 \-             1.750 / 1.014  1.73
==============================================  =============  =============  =====

The port gate's extra edges at half rate clock its 16 flops only.

5 Worst paths and cells
=======================

The worst setup path is the line buffer's upper read port, at +0.170 ns:

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.16955 ns (at least 0), u_updater/above_pointer[6]$_SDFFE_PN0P_/Q to u_updater/tap_above[6]$_DFF_P_/D
   slack hold/func/fast_1p32V_m40C pass 0.082363 ns (at least 0), u_corrector/offset_field[12]$_DFF_P_/Q to u_updater/tap_left[12]$_DFF_P_/SCD

The routed read ports came out 0.39 ns short of setup before the ECO stage,
which repaired them to its margin of 0.15 ns:

.. code-block:: text

   [INFO FLW-0060] routed: 0 slew and 0 capacitance misses, setup -0.389 ns, hold 0.083 ns
   [INFO FLW-0061] 61 cells added, moved or resized; 143 nets routed again

The placed cells by part (``scripts/cell_count.tcl``) are in the
specification, section 12: 59,551 in all, of which 36,158 logic (7,136
flops) and 17,506 repair buffers. The register file's response gate path,
release 1.0's worst, is no longer among the worst.

6 Not run and open
==================

The kit's extra DRC rules and density were not run, as in release 1.0. A
run with the deconvolution branch balanced 0.15 ns later was started in a
scratch clone at ``THREADS=4`` while run 024 ran, to see whether the skew
margin comes back; it is not part of this release.
On its final layout (routed setup -0.213 ns before the ECO stage) the own
clock tree check, on the project's own extraction rather than sign-off's
parasitics, read an insertion delay of 2.487 ns and a skew of 0.416 ns,
against 2.542 and 0.445 ns for run 023 read the same way; the earliest sink
moved from the deconvolution to ``u_interleaver/rows3[6]``. But its worst
setup after the ECO stage was +0.068 ns (the flow's report, on
``right_pointer[2]`` to ``tap_right[2]``), below release 1.0's +0.099 ns,
and hold +0.091 ns. Neither figure is signed off, the run was made at
``THREADS=4``, and it decides nothing for this release; it shows that the
larger correction brings the skew margin back at some cost in setup.
