=====================================
Runs 033 to 035: release 1.2, second layout
=====================================

Run 034 is the run of record of release 1.2. It follows run 030, release
1.2's first layout, which missed the release's half-rate target by 0.2
points (``runs/030_release12.rst``). Run 032 traced that miss to the clock
network that runs in idle and chose the clock tree change of commit
8b06ed0 (``runs/032_idle_clock.rst``).

Run 033: the build folder of the project's own checkout, beside the locked
limits and the locked testbench, was emptied, and ``make views THREADS=8``
rebuilt every stage to GDS and the views with the flow of 8b06ed0 in 67
minutes (the commits made while it ran changed records and a report script,
which no stage reads). The scan database came out byte for byte run 030's,
and the clock tree stage's database byte for byte candidate 032c's. The
views were committed, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
found every stage up to date. Its electrical check failed on one pin at
the slow corner in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 303 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_phase0/u_macro/A_DIN[28] 0.7793 ns (at most 0.5952)
           fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_phase0/u_macro/A_DIN[28] 0.7793 ns (at most 0.5952)

The pin is driven by ``wire844``, an ``sg13g2_buf_2`` that the global-route
stage's repair had put in, over 415 um of wire (0.177 pF) from (1,714,
1,242) to the macro's pin at (1,299, 1,289). The ECO stage had reported
the miss (``routed: 1 slew and 0 capacitance misses``) and left it, as it
did every slew miss. The run was stopped in its last checks, before it
wrote its figures, and every other check had passed.

Run 034: the ECO stage now mends a slew miss at its driver (d2d880c,
specification, section 11.3): a buffer that drives the pin is swapped for
``sg13g2_buf_8`` in its place, and any other driver gets an
``sg13g2_buf_8`` beside it for the pin. ``make views THREADS=8`` rebuilt
the ECO, final, GDS and view stages on run 033's build in 22 minutes
(``1 slew misses mended at their drivers``, 71 cells added, moved or
resized, 150 nets routed again), every earlier stage being up to date by
its content hash. The views were committed (579c5f3), and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` judged that build in 48 minutes. Run
035 held the same build to the release bars. The RTL is the frozen RTL of
release 1.1 (a6d783c).

.. image:: 034_floorplan.png

.. image:: 034_release.png

The placement is run 030's: the clock change comes after it.

1 Sign-off
==========

Run 034 judged every check, the lock and the RTL faults included:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 266 s
   PASS  slack        36 of 36 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 627 s
   PASS  power        4 of 4 items passed, 764 s
   PASS  drc          3 of 3 items passed, 1322 s
   PASS  lvs          10 of 10 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1464 s
   PASS  faults       4 of 4 items passed, 367 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msr: 31 passed; not applicable: frozen, levels, record

Run 035, the release run, held the same build to the release bars with
nothing open and planted the five layout faults as well (``signoff run
signoff/msr.toml -D build=build -j 7 --out build/signoff/msr_release
--release``, 52 minutes, started while run 034's last checks ran):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  faults       9 of 9 items passed, 1541 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS msr: 32 passed; not applicable: frozen, levels

The own scripts all passed on run 034's build:

.. code-block:: text

   PASS  scan_shift: 8 chains of 995/996/996/996/996/996/996/165 flops (7136 in all), 6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9964 times, 64 s
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0 unknown in 497 samples over 400 cycles, 9 s
   PASS  clock_tree: insertion 2.507 ns (limit 2.7), skew 0.262 ns (limit 0.6) over 6977 sinks at slow_1p08V_125C
   PASS  gating_share: 98.4 % of 6971 core flops gated (limit 90 %), 113 free-running, build/msr/6_final.v
   PASS  power: standard cells idle 12.0 % of full (limit 15), half 80.2 % (limit 82), full 13.73 mW
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr
   PASS  utilization: placed 58.4 %, final 61.1 %, core 2580.00 x 1614.06 um, die 2600.16 x 1636.74 um

2 Targets of release 1.2
========================

Measured as in run 023: sign-off, the own scripts, ``scripts/cell_count.tcl``
and the flow's own logs.

==================================================  ===========  ==============  ===========  ===========
Figure                                              1.1 (023)    Target of 1.2   030          034
==================================================  ===========  ==============  ===========  ===========
Setup, func, slow, routed, before the ECO stage     \-0.389 ns   \-0.10 ns       +0.148 ns    \-0.067 ns
Setup, func, slow, final (sign-off)                 +0.170 ns    +0.170 ns       +0.336 ns    +0.453 ns
Hold, fast, final, both modes (sign-off)            +0.082 ns    +0.082 ns       +0.098 ns    +0.101 ns
Core clock skew, slow                               0.470 ns     0.454 ns        0.256 ns     0.262 ns
Core clock insertion delay, slow                    2.650 ns     2.650 ns        2.494 ns     2.507 ns
Clock slew at register pins, typical (``clocks``)   133.7 ps     120 ps          118.6 ps     73.6 ps
Clock slew at register pins, slow                   188.8 ps     recorded        191.1 ps     115.8 ps
Repair buffers                                      17,506       14,429          9,848        9,851
Full-load standard-cell power, slow                 14.36 mW     14.36 mW        14.00 mW     13.73 mW
Half rate against full load                         80.4%        80.4%           80.6%        80.2%
Idle against full load                              12.1%        15%             13.7%        12.0%
==================================================  ===========  ==============  ===========  ===========

Every target is met. The slow corner's clock slew was read by a session on
sign-off's slow extraction over every register clock pin, as for run 030;
no pin lies above 120 ps there, and the worst is
``u_deconv/g_one_lane.u_lane/presum[133]``. At the typical corner the worst
is ``u_interleaver/field3[12]``: run 030's worst, ``u_phase0/read_pending``
on the macro-side tap, now hangs beside its macro's gates on the leaf tap.

3 Correlation
=============

``scripts/correlation.tcl`` on run 033's global routes and routed database
(the ECO stage's input, which run 034 shares). The 20 worst endpoints at
global route are the register file's read data, and the same endpoints are
the 20 worst routed (ns):

=====  ===============================================  =======  =======  ==========
Rank   Endpoint at global route                         Grt      Routed   Difference
=====  ===============================================  =======  =======  ==========
1      ``u_regfile/core_rdata[31]``                     0.461    \-0.067  \-0.528
2      ``u_regfile/core_rdata[22]``                     0.863    0.321    \-0.542
3      ``u_regfile/core_rdata[18]``                     0.869    0.346    \-0.523
4      ``u_regfile/core_rdata[15]``                     0.873    0.362    \-0.511
5      ``u_regfile/core_rdata[24]``                     0.875    0.329    \-0.546
6      ``u_regfile/core_rdata[9]``                      0.883    0.352    \-0.531
7      ``u_regfile/core_rdata[0]``                      0.885    0.321    \-0.564
8      ``u_regfile/core_rdata[20]``                     0.887    0.384    \-0.504
9      ``u_regfile/core_rdata[29]``                     0.893    0.357    \-0.536
10     ``u_regfile/core_rdata[14]``                     0.897    0.368    \-0.528
11     ``u_regfile/core_rdata[27]``                     0.899    0.333    \-0.566
12     ``u_regfile/core_rdata[19]``                     0.901    0.362    \-0.538
13     ``u_regfile/core_rdata[10]``                     0.910    0.366    \-0.544
14     ``u_regfile/u_response_gate/u_cell/GATE``        0.913    0.446    \-0.467
15     ``u_regfile/core_rdata[11]``                     0.919    0.348    \-0.571
16     ``u_regfile/core_rdata[8]``                      0.931    0.428    \-0.503
17     ``u_regfile/core_rdata[7]``                      0.933    0.405    \-0.528
18     ``u_regfile/core_rdata[3]``                      0.942    0.419    \-0.523
19     ``u_regfile/core_rdata[2]``                      0.945    0.412    \-0.534
20     ``u_regfile/core_rdata[6]``                      0.951    0.436    \-0.515
=====  ===============================================  =======  =======  ==========

.. code-block:: text

   worst setup slack: global route 0.461 ns, routed -0.067 ns, 24005 and 24071 endpoints

The register file's read data lost 0.47 to 0.57 ns between the global
routes and the routed wires, as in run 030 (0.78 to 0.84 ns there), and
``core_rdata[31]`` lay 0.067 ns short before the ECO stage, inside the
release's -0.10 ns. The ECO stage repaired setup to its 0.35 ns margin
(7 endpoints below it), and sign-off read +0.453 ns; the read data's worst
is now +0.587 ns (``u_regfile/map_reg[0]`` to ``core_rdata[31]``). The
global-route stage's fixed 0.9 ns margin, measured on run 028, was not
refitted.

4 Clock tree by stage
=====================

Insertion and skew of the core clock at the slow corner (ns), from the
flow's logs (``FLW-0044`` over the groups' sinks, ``FLW-0072`` over every
register and macro clock pin) and ``scripts/clock_tree.tcl`` on sign-off's
extraction.

=====================================  ===============  ===============
Stage, estimate                        Run 030          Run 034
=====================================  ===============  ===============
Clock tree, placement estimate         2.477 / 0.182    2.449 / 0.186
Global route, its estimate             2.476 / 0.286    2.432 / 0.283
Routed, ECO stage's extraction         2.494 / 0.256    2.507 / 0.262
Final, the final stage's extraction    2.494 / 0.256    2.507 / 0.262
Final, sign-off's extraction           2.494 / 0.256    2.507 / 0.262
=====================================  ===============  ===============

The ECO stage's latency balance added no buffer: the routed skew lay below
its goal of 0.39 ns. The clock tree's buffers fell from 4,106 to 3,928, and
its delay buffers from 1,638 to 1,474 at the clock tree stage. Five
``read_pending`` registers joined the leaf tap (``FLW-0074``), and the pclk
tap took 165 registers (``FLW-0075``).

The clock network that runs in idle (``scripts/idle_clock.tcl`` on
sign-off's slow extraction, the clocks' own activity; mW, cells in
brackets):

==================================  ===============  ===============
Part                                Run 030          Run 034
==================================  ===============  ===============
Trunk and root gates' clock pins    0.086            0.085
Leaf tap: buffers                   0.323 (25)       0.449 (68)
Leaf tap: leaf gates' clock pins    0.049 (18)       0.049 (18)
Macro-side free tap: buffers        0.350 (46)       \-
Central free tap: buffers           0.339 (56)       0.348 (51)
pclk: buffers and BIST gate         0.201 (195)      0.150 (66)
Total                               1.348            1.080
==================================  ===============  ===============

The leaf tap now carries the five ``read_pending`` registers with their 40
delay buffers, which run in idle; the macro-side tree that they replace
drew 0.350 mW.

5 Repair buffers and cells
==========================

``scripts/repair_buffers.tcl`` and ``scripts/cell_count.tcl`` on the final
layouts:

==============  ==========  ==========
Class           030         034
==============  ==========  ==========
Read ports      1,415       1,415
BIST read path  857         857
North pins      1,805       1,805
Scan            0           0
Fanout splits   2,304       2,327
Long wires      3,002       2,982
Other           465         465
Total           9,848       9,851
==============  ==========  ==========

==================  ==========  ==========
Part                030         034
==================  ==========  ==========
Logic               36,158      36,158
Repair buffers      9,848       9,851
Hold buffers        663         615
Clock buffers       4,106       3,928
Clock gates         232         232
Ties                899         899
Antenna diodes      426         431
Total               52,332      52,114
==================  ==========  ==========

None of run 034's antenna diodes sits on a clock net.

6 Worst paths
=============

The worst setup paths of sign-off at the slow corner, mode func, group
``clk``:

.. code-block:: text

   0.4530 u_deconv/g_one_lane.lane_pixels[146] -> u_deconv/g_one_lane.u_lane/presum[107]
   0.5164 u_updater/right_pointer[3] -> u_updater/tap_right[11]
   0.5262 u_updater/above_pointer[6] -> u_updater/tap_above[10]
   0.5777 u_offset/bist_dout[33] -> u_updater/flight[36]
   0.5873 u_regfile/map_reg[0] -> u_regfile/core_rdata[31]

The worst one ends in a single-drive cell on a long net, repeated by the
global-route stage's repair:

.. code-block:: text

   Fanout       Cap      Slew     Delay      Time   Description
        3   20.8130    0.1416    0.4089    2.7118 ^ u_deconv/g_one_lane.lane_pixels[146]$_DFF_P_/Q (sg13g2_sdfrbp_1)
   ...
        1  124.7999    1.8724    1.4830   10.2205 ^ _77108_/Y (sg13g2_o21ai_1)
        1  120.6115    0.1734    0.5874   10.8079 ^ wire8/X (sg13g2_buf_8)
                       0.1817    0.0309   10.8388 ^ u_deconv/g_one_lane.u_lane/presum[107]$_DFF_P_/D (sg13g2_sdfrbp_1)

Hold at the fast corner: +0.101 ns (``u_regfile/kernel[40]`` to
``u_deconv/booth_one[20]``), repaired to 0.10 ns on the extraction.

7 Power
=======

The power check at the slow corner on the final netlists with sign-off's
parasitics (mW):

====================================  ========  ========  ========  ========  ========  ========
Group                                 Idle,     Idle,     Half,     Half,     Full,     Full,
                                      030       034       030       034       030       034
====================================  ========  ========  ========  ========  ========  ========
Registers ``u_deconv``                0.011     0.011     2.602     2.603     3.379     3.380
Registers ``u_corrector/u_updater``   0.009     0.009     1.839     1.840     2.439     2.439
Clock buffers                         0.655     0.524     1.783     1.651     2.134     2.000
Clock nets                            0.644     0.506     1.555     1.416     1.836     1.697
Repair buffers                        0.013     0.013     1.202     1.200     1.467     1.465
Logic ``u_deconv``                    0.007     0.007     0.803     0.804     1.055     1.057
Logic ``u_corrector/u_updater``       0.005     0.005     0.374     0.374     0.469     0.469
Registers of the macro wrappers       0.065     0.065     0.284     0.284     0.354     0.353
Registers ``u_input``                 0.231     0.232     0.236     0.236     0.235     0.234
Registers ``u_apb/u_bist``            0.141     0.141     0.141     0.141     0.141     0.141
Clock gates                           0.025     0.024     0.132     0.132     0.144     0.143
Other groups                          0.107     0.108     0.331     0.331     0.348     0.351
Standard cells                        1.913     1.645     11.282    11.012    14.001    13.729
====================================  ========  ========  ========  ========  ========  ========

Idle fell by 0.268 mW, all of it in the clock buffers and nets, and the
same cells took the same 0.27 mW off half and full load, so idle fell from
13.7 to 12.0% of full load and half rate from 80.6 to 80.2%. At the
typical corner full load is 16.48 mW, half rate 80.2% and idle 11.9%.

8 What was not run or is open
=============================

- The global-route estimate still reads the register file's read data
  0.5 ns better than routed; its fit and the 0.9 ns margin were not redone.
- The ECO stage's slew mending has run on one miss (run 034); a miss with
  a driver other than a buffer has not occurred.
- The slow corner's clock slew comes from a session on sign-off's
  extraction, not from a committed script.
- Extra DRC rules and density are not run, as in every release.
