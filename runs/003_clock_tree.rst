=====================================
Run 003: clock tree structure
=====================================

The clock tree stage (``flow/cts.tcl``) was developed on the scanned,
placed database in a series of runs of that stage alone, first on the RTL of
commit 5f3463d (6,347 clock sinks) and then on 89e2481 (6,751 sinks). Figures
are the late arrival of the rising ``clk`` edge at every register clock pin
and macro A_CLK pin, at the slow corner with the 5% derate and placement
parasitics, before timing repair. They are estimates until the routed layout
is extracted.

1 Structure
===========

The clock enters at the north pin channel. Two ``sg13g2_buf_16`` carry it
straight down the channel to the hub at the middle of the band, 812 um from
the pin. The three root gates (``u_front_gate``, ``u_deconv/u_group_gate``,
``u_regfile/u_root_gate``) start at the hub, and two taps there drive the
leaf gates at the port (six macro gates and six capture gates) and the
free-running registers. The tree builder then works below the taps and below
every clock gate, with clusters of at most 8 sinks and 100 um, and a buffer
at least every 250 um. It moves each root gate towards its leaf gates, so
that the long wire from the hub is driven by the trunk.

Every macro gate is moved beside its A_CLK pin, and a ``sg13g2_buf_8`` sits
beside each A_BIST_CLK pin. Buffers over the kit's fanout of 8 are split by
position after the tree is built.

Balance comes from delay buffers (``sg13g2_buf_2``) in groups that move
together: the registers below each leaf gate, the register subtrees of each
root gate and the leaf buffers of the free-running trees. The latest group
sets the aim, the others aim 0.05 ns below it, and the macro A_CLK pins aim
0.3 ns earlier still. Four rounds of legalization and measurement add or
take out buffers at the step that each group showed. The ``pclk`` registers
are aimed at the macros' A_BIST_CLK arrival (2.10 ns), which took hold repair
at the BIST inputs from -1.87 ns to -0.75 ns before repair.

An arrival map of the tree was drawn during these runs by a script that
was not kept in the repository, so the picture is not committed with this
record. The routed layout picture is in run 005.

2 Steps
=======

The table gives each version of the stage in order. The first four rows are
on the RTL of 5f3463d, the rest on 89e2481.

====================================================  =========  ========  ========
Version                                               Insertion  Skew      Result
====================================================  =========  ========  ========
Taps by branch, one delay chain a branch              3.132 ns   1.156 ns  rejected
Delays by gate group, two rounds at 0.13 ns a step    2.967 ns   0.725 ns  rejected
Same, with ``repair_clock_nets`` after the tree       4.710 ns   1.000 ns  rejected
Measured steps, add and remove, legalized each round  2.746 ns   0.426 ns  kept
New RTL, same scripts                                 3.019 ns   0.439 ns
Builder's own insertion delay for gates left out      2.851 ns   0.446 ns  kept
Hub cells held in place                               2.993 ns   0.431 ns  rejected
Hub below the channel, two trunk buffers              2.879 ns   0.481 ns  kept
Clusters of 100 um, buffers every 250 um              2.786 ns   0.487 ns  kept
Free-running registers balanced by leaf buffer        2.721 ns   0.421 ns  kept
Clusters of 150 um, buffers every 350 um              2.814 ns   0.425 ns  rejected
Every sink in a group, fanout split                   2.714 ns   0.459 ns  current
====================================================  =========  ========  ========

3 Causes and fixes
==================

With one delay chain for each branch the root branch alone spread from 1.98
to 3.03 ns, because the tree builder does not balance gated branches that it
is given as separate nets. Balancing every gate group took the spread inside
the groups to 0.1 ns. The 105 free-running registers then came up to 0.36 ns
late where one leaf cluster mixed registers at the hub with one beside
``u_phase1``, so those near a macro got a tap of their own, and later each
leaf buffer became a group.

``repair_clock_nets`` put 176 buffers into 71 clock nets, trunk included,
and added 1.7 ns, so it is not run. A nominal step of 0.13 ns overshot the
small groups by up to 0.45 ns once the delay buffers were legalized, which
the measured step and one legalization a round cured.

The tree builder moves the driver of every net that it is given towards
that net's sinks. Holding the root gates and taps at the hub kept the long
wires behind the x1 gates and made the latest group 0.17 ns later, so the
move is kept. Its own insertion delay for gate sinks made the latest group
(the 135 kernel registers) 0.18 ns later, and is left out.

4 Open points
=============

The insertion delay is 2.714 ns at placement against the limit of 2.7 ns,
set by the kernel and window groups, which need no delay. The stage puts
about 1,400 delay buffers into the tree, 235 of them on free-running
branches, which costs idle power. Hold repair still adds about 2,500 buffers,
most at the BIST inputs of the macros and on scan links, and legalizing them
moved cells up to 534 um at the crowded pin edge of ``u_phase0``. None of
these figures has been checked on extracted parasitics yet.
