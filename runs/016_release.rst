=====================================
Runs 015 to 017: release 1.0
=====================================

Run 015 built the hand-off views of the layout with the new routing stage
(commit 5862e94): ``make views THREADS=8`` on run 014's global-route
database, whose inputs were unchanged. Its LEF and Liberty models were
committed in dfebea0. A sign-off run on its build (no locked copy beside
it, so ``lock`` read N/A) ended in SIGNOFF PASS with 31 checks passed, so
the antenna fix held on the real layout and the committed views equalled the
rebuilt ones. The routing stage's fourth antenna round cleared the last
macro pin there, so the buffer step had nothing to do.

Run 016 is the run of record. The build folder of the project's own
checkout was emptied and ``make signoff THREADS=8`` was started at commit
dfebea0 with ``SIGNOFF_FLAGS="--release --record"``. The flow rebuilt every
stage to GDS and the views (40 minutes, detailed routing 28 of them), and
the sign-off command then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off step was therefore run by hand on that build, as the Makefile
runs it: first ``signoff run signoff/msr.toml -D build=build -j 8 --out
build/signoff/msr --record`` (run 016), then, after its figures were
committed, the same with ``--release`` into ``build/signoff/msr_release``
(run 017), and last ``make own-checks``. No file that a stage reads changed
between the build and these runs.

.. image:: 016_floorplan.png

.. image:: 016_release.png

1 Sign-off
==========

Run 016 judged every check, the lock and the faults included:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  drc          3 of 3 items passed, 1092 s
   PASS  lvs          10 of 10 items passed, 1044 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 245 s
           note: 5 faults are planted only at a release
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msr: 31 passed; not applicable: frozen, levels, record

Run 017, the release run, held the same build to the release bars with
nothing open and planted the five layout faults as well:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  faults       9 of 9 items passed, 835 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS msr: 32 passed; not applicable: frozen, levels

A first release attempt stopped in ``faults`` with "each [[fault]] needs a
name, or a patch, of its own", because the three layout faults without a
patch had no names. They were named in commit f4e687a, which changes no
stage input, and the release run was made again on the same build. An
earlier start of it was cut short by hand and is not counted.

2 Figures
=========

The main figures of runs 016 and 017 are given below with run 011's.

===============================================  ==============  ==============
Figure                                           Run 011         Runs 016, 017
===============================================  ==============  ==============
Setup slack, func, slow corner                   +0.201 ns       +0.099 ns
Setup slack, shift, slow corner                  +5.747 ns       +5.931 ns
Hold slack, fast corner                          +0.074 ns       +0.064 ns
Clock slew at register pins, typical corner      132.9 ps        105.5 ps
Clock insertion / skew, own check, slow          2.510 / 0.426   2.656 / 0.454 ns
Placed cells                                     49,611          48,081
Hold buffers                                     2,322           745
Cell area                                        957,487 um2     949,009 um2
Wire length                                      4,198,050 um    4,219,783 um
Idle / half rate of full load, standard cells    10.9% / 81.7%   9.3% / 81.5%
Full load, standard cells, slow corner           19.10 mW        18.87 mW
Static IR drop, worst rail                       0.054%          0.071%
Line / branch coverage                           98.0% / 98.7%   98.1% / 98.7%
Mutants caught                                   27 of 30        27 of 30
DRC markers, router violations, LVS              0, 0, pass      0, 0, pass
===============================================  ==============  ==============

The bench fault for the core reset during BIST is now caught by the new
wrapper assertion first ("A_BIST_EN changed in the BIST cycle after an
access"). The own scripts passed on the build with run 016's parasitics:

.. code-block:: text

   PASS  scan_shift: 8 chains of 964/964/964/964/964/964/964/165 flops (6913
         in all), 6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9644 times, 50
         s
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0
         unknown in 497 samples over 400 cycles, 7 s
   PASS  clock_tree: insertion 2.656 ns (limit 2.7), skew 0.454 ns (limit
         0.6) over 6754 sinks at slow_1p08V_125C
   PASS  gating_share: 98.4 % of 6748 core flops gated (limit 90 %), 108
         free-running, build/msr/6_final.v
   PASS  power: standard cells idle 9.3 % of full (limit 15), half 81.5 %
         (limit 82), full 18.87 mW; build 143 s, simulation 143 s, report 137
         s
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr, 4
         s, so the TM2.bR spacing rule has nothing to check
   PASS  utilization: placed 57.4 %, final 60.8 %, core 2580.00 x 1614.06 um,
         die 2600.16 x 1636.74 um

3 Not run or left open
======================

The kit's extra DRC rules and the density rules were not run (the README
gives the reasons). The ECO stage found nothing to repair (setup +0.099 ns
and hold +0.072 ns on its own extraction), so its repair path is still
unexercised in a full run. The thin margins of setup, insertion delay and
half-rate power are listed in the README with their causes.
