=====================================================
Run 032: the clock network that runs in idle (half rate)
=====================================================

Release 1.2's first layout (run 030) missed the release's half-rate target,
80.6% of full load against 80.4%. Its idle power rose by 0.18 mW against
release 1.1 (run 023), all of it in the clock buffers and nets that run in
idle, while full load fell by 0.36 mW, so the idle share rose from 12.1%
to 13.7%. With the work per frame the same at both rates, half rate is
``r + 0.758 x (1 - r)`` of full load plus what a pixel costs more at half
rate (specification, section 13.1), so a fall of idle power by ``d`` takes
the ratio down by about ``0.196 x d / P_full``: the 0.2 points need about
0.14 mW less in the network that runs in idle, or the same saving in a
pixel's cost at half rate. This record traces which part of that network
grew, and judges three changes at the clock tree stage. Run 033 is the
release build of the change that was kept.

Every candidate below ran the clock tree stage alone on run 030's scan
database, in a scratch clone at 4 threads. Run 032a, the stage unchanged,
wrote a database identical to run 030's (``cmp``), so the candidates differ
from run 030 by their change alone.

1 Where the idle power went
===========================

``scripts/idle_clock.tcl`` walks the clock network from ``clk`` and
``pclk`` through buffers, stopping at the clock gates, and reports the
power of those buffers with their output nets, and of the gates' clock
pins, by the tap that feeds them. It uses the clocks' own activity, which
is what these cells see in idle. On the final layouts with sign-off's
slow-corner extraction it gives 1.150 mW (run 023) and 1.348 mW (run 030),
against 1.13 and 1.32 mW of clock buffers, gates and nets that the power
check's idle run reads (``scripts/power.py``, activity of the testbench).

==================================  ===============  ===============
Part, final layout, extracted       Run 023, mW      Run 030, mW
==================================  ===============  ===============
Trunk and root gates' clock pins    0.090            0.086
Leaf tap: buffers                   0.220 (11)       0.323 (25)
Leaf tap: leaf gates' clock pins    0.040 (17)       0.049 (18)
Macro-side free tap: buffers        0.258 (31)       0.350 (46)
Central free tap: buffers           0.349 (67)       0.339 (56)
pclk: buffers and BIST gate         0.193 (216)      0.201 (195)
Total                               1.150            1.348
==================================  ===============  ===============

Cells in brackets. The rise is in two trees, both of which reach all six
macros:

- The macro-side free tap took the free-running registers that stood
  nearer any macro's clock pin than the hub. In run 030 those were the
  wrappers' ``read_pending`` registers and also 17 input registers
  (``u_input/pix_data``, ``u_input/in_data_q``, ``u_input/in_frame_q``)
  at the west end of the band, about 480 um from the gain macro's pin. The
  tree builder clustered them with the macros' registers, and its tree
  grew from 31 nets over 4,974 um (half perimeter, run 023) to 45 nets
  over 7,121 um, with 12 far-load repeaters.
- The leaf tap feeds the macros' leaf gates, the port gate and the front
  end's step gates: 18 clock pins at nine places. In run 030 the builder's
  last buffers stood beside the hub, 800 to 900 um from the macros' gates,
  and the far-load rule (specification, section 6.5) gave five of them a
  chain of three repeaters each. Run 023 had the same sinks in four
  clusters of 835 to 1,090 um and no chain.
- The pclk registers shared the port's tree with the BIST clock gate, and
  each of their 13 leaf groups took 10 or 11 delay buffers (136 in all)
  to reach the macros' ``A_BIST_CLK`` arrival. That was so in both runs,
  and is a saving rather than a cause.

2 Candidates at the clock tree stage
====================================

The same walk on the clock tree stage's database, with the flow's
placement estimate, is the figure that the candidates were judged by. Run
030's final figure was 1.55 times its clock tree stage's.

=====  =================================================================  ==========  ==========  ======  =========
Run    Change against run 030                                             Idle        Insertion   Skew    Delay
                                                                          network,                        buffers
                                                                          mW                              (clk and
                                                                                                          pclk)
=====  =================================================================  ==========  ==========  ======  =========
032a   none                                                               0.872       2.477       0.182   1,638
032b   wrappers' free-running registers nearer their own macro's clock    0.768       2.449       0.186   1,609
       pin than the hub on the leaf tap, each delayed at its own pin;
       every other free-running register on the central tap; no
       macro-side tap
032c   032b, and the pclk registers on a tap of their own with their      0.721       2.449       0.186   1,474
       shared delay ahead of their tree
032d   032c, and a spine for the macros' gates and registers: one         0.708       2.562       0.244   1,703
       repeater chain along the band with a rib across it to each
       macro, built after the tree builder
=====  =================================================================  ==========  ==========  ======  =========

Insertion and skew are the stage's own figures at the slow corner (ns).

- 032b: five ``read_pending`` registers joined the leaf tap. The input
  registers went back to the central tap, and the macro-side tree with
  them. Each ``read_pending`` register took 7 to 9 delay buffers at its
  own pin, 40 in all, which run in idle; they cost less than a tree of
  their own to the six macros.
- 032c: the pclk registers took one delay buffer at their tap and none in
  their groups, because with the registers off the port's tree the
  builder brought the BIST clock gate in earlier, and the aim at
  ``A_BIST_CLK`` fell from 2.121 to 1.659 ns. The pclk part fell from
  0.162 to 0.115 mW.
- 032d saved a further 0.012 mW, but the spine's last ribs came late: the
  east macros' capture gates set the aim at 2.562 ns, and 229 more delay
  buffers went into the gated groups, which cost power at full load and
  at half rate. It was not kept.

032c is commit 8b06ed0. Its global route, in the same clone at 8 threads,
read setup +0.334 ns and hold -0.021 ns before repair (run 030: +0.335
and -0.027 ns), 598 hold buffers (646), and insertion 2.432 ns with skew
0.283 ns (2.476 and 0.286 ns). The power check (``scripts/power.py``, the
testbench's idle, half-rate and full-load runs) was run on both global-route
databases, with each one's netlist and a SPEF of the global routes with the
platform's wire values at each corner, a reading that run 030's final
layout came out 0.1 to 0.2 points above:

============================  ================  ================
Global route, slow corner     Run 030           032c
============================  ================  ================
Full load                     14.00 mW          13.76 mW
Idle against full load        13.5%             12.0%
Half rate against full load   80.5%             80.2%
Clock buffers, idle           0.655 mW          0.525 mW
Clock nets, idle              0.617 mW          0.519 mW
============================  ================  ================

032c was kept, and run 033 builds it as release 1.2.
