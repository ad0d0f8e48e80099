=====================================================
Runs 039 to 041: release 1.3 signed off
=====================================================

Runs 036 to 038 (``runs/036_release13.rst``) ended in SIGNOFF OPEN on one
marker, the kit's global TopMetal2 density TM2.c, because the run of record
judged the density rules on a block that leaves TopMetal2 to the chip. From
commit 1d8f921 the run of record judges the kit's main rules, as sign-off
applies them to a block, and the kit's whole deck (main, extra and density
rules) runs apart on the same GDS. The layout, the views, the RTL, the
constraints and the testbench are release 1.3's as they were.

Configuration change
====================

- ``signoff/msr.toml``: ``[decks] density = false``, with the reason in its
  comment: TM2.c is the chip's rule on the chip's layer, and the whole deck
  runs it. ``extra_rules`` stays false. The row ``msr:drc:rule/TM2.c`` left
  ``tb/pending``, since nothing fails under it.
- ``signoff/msr_extra.toml`` stays the whole deck on the final GDS, with
  ``patience = 10`` and ``msr-extra:drc:rule/TM2.c`` as its one pending
  ``tool:`` row, ``scripts/topmetal2.py`` standing in. Its header says what
  it runs and why it stands apart. ``make drc-deck`` runs it (``--only drc``,
  output in ``DECK_OUT``, default ``build/signoff/msr_extra``).
- Makefile: the stage hashes took their command-line settings from
  ``MAKEOVERRIDES``, whose words split a value that holds spaces, so
  ``SIGNOFF_FLAGS="--release -j 7"`` left ``-j\ 7`` in every hash and
  rebuilt every stage. The settings are now taken by name from the
  variables' origin, less ``BUILD``, ``THREADS``, ``SIGNOFF_OUT``,
  ``SIGNOFF_FLAGS`` and ``DECK_OUT``. With no such setting, or with
  ``ROUTE_PASSES`` alone, the hashed text is the same as before, so the
  existing hashes stand. ``tests/make/stage_settings.sh`` (in ``make ci``)
  checks five calls; on the Makefile of the commit before, it failed four
  of them::

     pass [] under: THREADS=8 SIGNOFF_FLAGS=--record
     FAIL [-j\ 7], not [], under: THREADS=8 SIGNOFF_FLAGS=--release -j 7 SIGNOFF_OUT=build/signoff/msr_release
     FAIL [DECK_OUT=build/signoff/deck -v], not [], under: BUILD=/tmp/build SIGNOFF_FLAGS=--record -v DECK_OUT=build/signoff/deck
     FAIL [-j\ 7 ROUTE_PASSES=3], not [ROUTE_PASSES=3], under: ROUTE_PASSES=3 SIGNOFF_FLAGS=--release -j 7
     FAIL [ROUTE_PASSES=3 RTL_DIR=rtl\ two], not [ROUTE_PASSES=3 RTL_DIR=rtl two], under: RTL_DIR=rtl two ROUTE_PASSES=3 THREADS=4
     stage settings: FAIL

No stage, constraint, RTL or testbench file changed.

Run 039: emptied build, the run of record
=========================================

The build folder of the project's own checkout, beside the locked limits,
was emptied, and ``make views THREADS=8`` at 1d8f921 rebuilt every stage in
65 minutes (synthesis 47 s, placement 142 s, clock tree 269 s, global route
464 s, detailed route 1,657 s, ECO 857 s, fill 112 s, final 70 s, GDS 15 s,
views 1,123 s). Each database, the final DEF and netlist came out byte for
byte run 036's (sha256 of 1_synth.v, 2_floorplan to 6_final.odb,
6_final.def and 6_final.v). The GDS differs from run 036's only in its
header's date: KLayout's layout comparison found both equal, 201 cells
each. The seven built views (LEF and six Liberty models) equal the
committed ones of d6cbe89 byte for byte, and the SPEF files differ only in
their ``*DATE`` line. The layout picture drawn again from the final DEF is
``runs/036_release.png`` byte for byte, so run 036's pictures stand for this
layout.

With the views built, a call with a two-word ``SIGNOFF_FLAGS`` found every
stage up to date::

   $ make views THREADS=8 SIGNOFF_FLAGS="--release -j 7" SIGNOFF_OUT=build/signoff/msr_release
   1_synth.v is up to date
   ...
   6_final.gds is up to date
   msr.lef is up to date
   python3 scripts/check_views.py
   PASS  views: 376 signal pins (west 19, east 34, north 323) and 2 supplies in LEF, netlist and 6 models; ...

Then ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` found every stage up
to date and judged the build (sign-off 40 minutes, own scripts 12 more):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  drc          3 of 3 items passed, 1904 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  faults       5 of 5 items passed, 286 s
           note: 7 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msr: 31 passed; not applicable: frozen, levels, record

The 18 recorded figures equal run 036's, so ``runs/signoff.csv`` is
unchanged. Every figure of the report equals run 036's but
``drc_violations`` (1 to 0) and the bench's simulation time: setup +0.453
ns (func, slow), hold +0.101 ns, power 12.967 mW, IR drop 0.039%, 52,114
placed cells, 0 router violations, LVS passed. The own scripts all passed:

.. code-block:: text

   PASS  scan_shift: 8 chains of 995/996/996/996/996/996/996/165 flops (7136 in all), 6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9964 times, 59 s
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0 unknown in 497 samples over 400 cycles, 8 s
   PASS  clock_tree: insertion 2.507 ns (limit 2.7), skew 0.262 ns (limit 0.6) over 6977 sinks at slow_1p08V_125C
   PASS  gating_share: 98.4 % of 6971 core flops gated (limit 90 %), 113 free-running, build/msr/6_final.v
   PASS  power: standard cells idle 12.1 % of full (limit 15), half 80.2 % (limit 82), full 13.75 mW; build 156 s, simulation 159 s, report 117 s
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr, 2 s, so the TM2.bR spacing rule has nothing to check
   PASS  utilization: placed 58.4 %, final 61.1 %, core 2580.00 x 1614.06 um, die 2600.16 x 1636.74 um
   PASS  fill_cost: func setup 0.379 ns with fill (0.453 without), func hold 0.097 ns with fill (0.101 without), shift hold 0.097 ns with fill (0.101 without), insertion 2.516 ns, skew 0.249 ns
   PASS  abstract_trial: every signal pin routed, every supply strap fed, timed in func and shift at 3 corners (14 s)

Run 040: the release bars
=========================

``signoff run signoff/msr.toml -D build=build -j 7 --out
build/signoff/msr_release --release`` on the same build, started a minute
after run 039's sign-off and beside it (53 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1413 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  faults       12 of 12 items passed, 906 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS msr: 32 passed; not applicable: frozen, levels

Run 041: the whole deck
=======================

``make drc-deck THREADS=6`` started on run 039's GDS as soon as the GDS
stage had ended, beside the views and then runs 039 and 040 (48 minutes,
2,863 s in the check; run 038 took 62 minutes on the equal layout). Every
stage was up to date. The main, extra and density rules found one marker:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2863 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.08, 818.37) in msr [open: tool: ...]
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
   SIGNOFF PARTIAL msr-extra (not signed off): 0 passed; open: drc; not run: lock, design, ... record

The deck item reads ``ran 862 KLayout rules, density``, as in run 038, and
``gds/wires`` and ``gds/cells`` held the GDS to the database. The verdict
is PARTIAL, not OPEN, because ``--only drc`` leaves the other checks out;
the check itself is OPEN on TM2.c alone, the chip's rule, with
``scripts/topmetal2.py`` standing in (it passed in run 039).

Against runs 036 to 038
=======================

=========================  =====================  ======================
Item                       Runs 036 to 038        Runs 039 to 041
=========================  =====================  ======================
Run of record              SIGNOFF OPEN, 30       SIGNOFF PASS, 31
                           passed, drc open on    passed, drc 0 markers
                           TM2.c (main and        (main rules)
                           density rules)
Release bars               SIGNOFF FAIL on TM2.c  SIGNOFF PASS, 32
                           (31 passed)            passed, faults 12 of
                                                  12, record 20 of 20
Whole deck                 run 038: TM2.c only    run 041: TM2.c only
                           (verdict FAIL, no row  (drc OPEN, verdict
                           for msr-extra then)    PARTIAL)
Flow to the views          89 min                 65 min
Sign-off, record           80 min with own        40 min, own scripts
                           scripts                12 min
Release bars               83 min                 53 min
Whole deck                 62 min                 48 min
Timing, power, size        run 036                equal to run 036
=========================  =====================  ======================

The times are wall-clock on the same kind of machine with other runs beside
them, so they compare loosely: run 039's drc check ran the main rules only,
and runs 039 to 041 shared the machine with one another, not with a scratch
build.
