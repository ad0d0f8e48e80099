=====================================================
Runs 042 to 047: release 1.4
=====================================================

Release 1.4 mends two faults of release 1.3's RTL and is a new run from
that RTL, with the outline, floorplan, constraints by interface and flow of
release 1.3.

- The reset synchronizers cleared their flops asynchronously on the fall of
  ``rst_n`` and ``presetn``, so each reset reached macro enables, clock-gate
  enables, the APB acknowledge and the registers behind it through untimed
  paths. A fall late in a cycle could write a map word and answer PSLVERR,
  answer OKAY and write nothing, or cut an access in the macro's setup and
  hold window. Each pin now passes a plain two-flop ``msr_sync``, and the
  reset takes effect at the second edge after the first edge that samples
  it low.
- The lanes' output register was loaded on a beat also in the cycle in which
  a stop drops it, so ``out_data`` took the dropped beat's pixels while
  ``out_valid`` was low. Its gate now takes ``beat & ~stop``.

Checks that fail before the mends
=================================

``scripts/reset_paths.tcl`` traces every endpoint of each reset pin, through
the asynchronous clear of any flop it reaches, and requires a constrained
setup and hold path to every endpoint beyond the pin's synchronizer. On
release 1.3's RTL (1d8f921) synthesized here, with its own constraints (its
final database is not on this machine), it fails in both modes:

.. code-block:: text

   RESET func  rst_n        3 into u_core_reset,   630 beyond it,   621 behind its last stage, unclocked in this mode: max 0, min 0
   RESULT rst_n untimed max from the pin 0 port, 18 macro, 67 gate, 545 register; min from the pin 0 port, 18 macro, 67 gate, 545 register
   RESET func  presetn      3 into u_apb_reset,   108 beyond it,   108 behind its last stage, unclocked in this mode: max 0, min 0
   RESULT presetn untimed max from the pin 0 port, 0 macro, 0 gate, 108 register; min from the pin 0 port, 0 macro, 0 gate, 108 register
   UNTIMED func rst_n max pin u_phase3/u_macro/A_MEN (macro)
   UNTIMED func rst_n max pin u_updater/u_forming2_gate/u_cell/GATE (gate)
   FAIL  reset_paths: reset paths left untimed, see the UNTIMED lines

On the new placed database in CI and on the final layout it passes (645
endpoints behind the core reset's last stage, 109 behind the APB reset's,
none beyond either synchronizer), and the fault
``tests/faults/own_reset_paths.patch`` puts the old synchronizer back for
sign-off's ``faults`` check.

The testbench now checks in every run that ``out_data`` does not change
while ``out_valid`` is low, outside the reset's edges, and stops frames
being sent by a tag error, an EARLY_FRAME start, CTRL.EN falling and BIST
entry in the tags, apb and bist runs. With the old gate enable
(``tests/faults/output_hold_stop.patch``) three runs fail, the first:

.. code-block:: text

   BENCH FAIL hold at cycle 154083: out_data changed from 8fe7887a to 92458b24 while out_valid was low (frame beat 2223)

Run 042: emptied build, a fault of the ECO stage
================================================

A new build folder in the project's own checkout, beside the locked limits,
was built with ``make views THREADS=8`` with every stage input as committed
in 65cc695 (synthesis 1.5 minutes,
placement 106 s, clock tree 219 s, global route 123 s, detailed route
1,321 s, ECO 690 s). Global routing had no overflow, and the routed
database stood at setup +0.711 ns and hold +0.079 ns, skew 0.265 ns,
against -0.067 ns of setup for release 1.3. The views stage failed in the
power check's simulation of the final netlist:

.. code-block:: text

   %Warning-MULTIDRIVEN: build/own/power/netlist.v:58720:7: Bit [0] of signal 'msr_tb.dut.eco_slew_net_1' have multiple combinational drivers.
   BENCH FAIL frames at cycle 76823: frame 0: 7929 of 8192 beats differ, first beat 0 (row pair 0, column 0) is 707e6c59, model 70856c73
   FAIL  power: +test=half does not pass on the final netlist, see build/own/power/half.log

The ECO stage's slew report named two pins of one net in
``u_deconv``, the output of its ``sg13g2_a221oi_1`` driver and a flop's D.
The mending took each pin for a load. The load went onto a new buffer, and
the driver's own output was then moved onto a second buffer's net, which
left that net with two drivers and the net of both buffers' inputs without
one. The stage now groups the misses by net and gives each net one
``sg13g2_buf_8``: a miss at the driver moves every load of the net to it,
misses at loads move those loads alone. It stops if any net has more than
one driver (273c2d3).

Run 043: the ECO stage and later again, first sign-off
======================================================

``make views THREADS=8`` found every stage up to the route up to date and
built the ECO stage again (791 s, one net mended, 9 hold buffers, 18 cells
added, moved or resized), fill (137 s), final, GDS and views (1,131 s).
``check_views.py`` passed, and the views were committed (b09d14f). ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` then passed every check of the
command but ``faults``, whose clean run of the four-state check failed:

.. code-block:: text

   ERROR faults       6 of 7 items passed, 336 s
           error own_four_state: the command fails without the fault: FAIL  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 8946 unknown in 497 samples over 400 cycles, 10 s
   SIGNOFF FAIL msr (not signed off): 30 passed; failed: faults; not applicable: frozen, levels, record

The check holds both resets from time zero, ``rst_n`` for 8 cycles. With
both synchronizers asserting at an edge, ``bist_go`` is cleared only at the
APB reset's P2, third or fourth ``pclk`` edge, and the ``clk`` side sees
it about 200 ns after both resets fall, after the 8-cycle core reset has
released the BIST sequencer. The netlist's sequencer therefore kept its
unknown power-up state, and every macro's A_MEN, A_WEN and A_REN with it
(the RTL simulation settles it by the optimism of its ``if``). Before, the
asynchronous clear set ``bist_go`` at the first ``pclk`` edge. The power-up
rule is now that ``presetn`` falls no later than ``rst_n`` and ``rst_n``
stays low for at least 24 cycles, derived in the specification, sections
6.2 and 8.3, and the check holds ``rst_n`` for that length. It passes with
16, 20 and 24 cycles in its clock phase. The testbench's start-up already
holds ``rst_n`` for about 40 cycles.

Run 044: the run of record
==========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at f9fe524, with the
power-up rule in the documents and the four-state check, found every stage
up to date and judged run 043's build (44 minutes, beside run 045):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  crossings    10 of 10 items passed, 172 s
   PASS  lvs          10 of 10 items passed, 1398 s
   PASS  drc          3 of 3 items passed, 1939 s
   PASS  gatesim      24 of 24 items passed, 2118 s
   PASS  mutants      2 of 2 items passed, 2170 s
   PASS  ir           2 of 2 items passed, 2337 s
   PASS  faults       7 of 7 items passed, 368 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msr: 31 passed; not applicable: frozen, levels, record

The 18 recorded figures equal run 043's first sign-off, which had written
them to ``runs/signoff.csv`` (committed in f9fe524). Setup +0.710 ns (func,
slow) and +5.922 ns (shift), hold +0.100 ns in both modes, clock slew
87.6 ps at the typical corner, sign-off power 12.880 mW, IR drop 0.041%
(0.45 mV), 51,856 placed cells, 0 router violations, 0 antenna nets, LVS
passed. The own scripts all passed:

.. code-block:: text

   PASS  scan_shift: 8 chains of 995/996/996/996/996/996/996/165 flops (7136 in all), 6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9964 times, 71 s
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0 unknown in 497 samples over 400 cycles, 9 s
   PASS  clock_tree: insertion 2.433 ns (limit 2.7), skew 0.265 ns (limit 0.6) over 6977 sinks at slow_1p08V_125C
   PASS  gating_share: 98.4 % of 6971 core flops gated (limit 90 %), 113 free-running, build/msr/6_final.v
   PASS  power: standard cells idle 12.1 % of full (limit 15), half 80.2 % (limit 82), full 13.65 mW; build 179 s, simulation 196 s, report 149 s
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr, 3 s, so the TM2.bR spacing rule has nothing to check
   PASS  utilization: placed 58.4 %, final 61.1 %, core 2580.00 x 1614.06 um, die 2600.16 x 1636.74 um
   PASS  fill_cost: func setup 0.607 ns with fill (0.711 without), func hold 0.101 ns with fill (0.100 without), shift hold 0.101 ns with fill (0.100 without), insertion 2.460 ns, skew 0.254 ns
   PASS  abstract_trial: every signal pin routed, every supply strap fed, timed in func and shift at 3 corners (21 s)
   PASS  reset_paths: both reset pins reach only their synchronizers, and every endpoint of the synchronized resets is timed


Run 045: the release bars
=========================

``signoff run signoff/msr.toml -D build=build -j 7 --out
build/signoff/msr_release --release`` on the same build, started a minute
after run 044 and beside it (60 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2282 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       14 of 14 items passed, 1184 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS msr: 32 passed; not applicable: frozen, levels

The faults are the seven of run 044, the two new ones among them (the old
reset synchronizer for ``scripts/reset_paths.tcl``, the old output gate for
the bench's tags run), and the seven layout faults.

Run 046: the whole deck
=======================

``make drc-deck THREADS=5`` on run 043's GDS (51 minutes, 3,042 s in the
check) ran the main, extra and density rules and found one marker, as in
release 1.3:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3042 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.08, 818.37) in msr [open: tool: ...]
   SIGNOFF PARTIAL msr-extra (not signed off): 0 passed; open: drc; not run: lock, design, ... record

Run 047: a second emptied build
===============================

``make views THREADS=8 BUILD=/var/cache/msr/build31v``, a new build folder,
in the project's own checkout at f9fe524 (no stage input changed since
273c2d3 and 65cc695), rebuilt every stage in 66 minutes of stage time.
Every database from synthesis to the final one, the final DEF and netlist
came out byte for byte those of runs 042 and 043 (sha256), the GDS differs
only in the dates of its headers (KLayout's layout comparison found both
equal, 203 cells each), and the seven views equal the committed ones of
b09d14f. Building run 043's layout in two parts therefore left nothing that
an emptied build does not repeat.

Against release 1.3
===================

=====================================  =====================  ======================
Figure                                 Release 1.3 (run 036)  Release 1.4 (run 043)
=====================================  =====================  ======================
Routed setup before the ECO stage      -0.067 ns              +0.711 ns
Final setup, func, slow                +0.453 ns              +0.710 ns
With grounded fill                     +0.379 ns              +0.607 ns
Hold, fast, both modes                 +0.101 ns              +0.100 ns
Insertion, skew, slow                  2.507 / 0.262 ns       2.433 / 0.265 ns
Clock slew, typical / slow             73.6 / 115.8 ps        87.6 / 140.6 ps
Placed cells                           52,114                 51,856
Repair buffers                         9,851                  9,917
Antenna diodes                         431                    364
Full load, half rate, idle             13.75 mW, 80.2%,       13.65 mW, 80.2%,
                                       12.1%                  12.1%
Sign-off power                         12.967 mW              12.880 mW
IR drop                                0.039%                 0.041%
Mutants, control mutants               28 of 30, 20 of 20     29 of 30, 19 of 20
Whole deck                             TM2.c only             TM2.c only
=====================================  =====================  ======================

The new survivor, ``frame_abort`` inverted in the corrector's ``step_wake``,
only opens the step root in cycles without a step, since the updater's
``step_wake`` opens it on an abort as well and every register behind the
root has its own enable. It costs power and changes no output. The other
survivor, A_REN high on offset map writes, is release 1.3's.

Not checked here: the bench does not apply an APB reset during BIST, and
checks the stop bounds of the interface description loosely (within 200
cycles). Sign-off was not run on run 047's build, whose files equal the
judged ones.
