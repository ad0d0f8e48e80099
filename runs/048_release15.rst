=====================================================
Runs 048 to 052: release 1.5
=====================================================

Release 1.5 gives the SRAM inputs and the cell inputs that the macros drive
a protection diode each, with the RTL, outline, floorplan, constraints and
flow of release 1.4 otherwise. The layout of release 1.4 passed sign-off's
``antenna`` check, which runs ``check_antennas`` on the routed wires, but
broke the kit's cumulative antenna ratio on SRAM inputs once the metal and
gates inside the macros are counted and each layer counts until a diffusion
joins the gate on it.

The new own check ``scripts/antenna_joined.py`` makes that count: the kit's
antenna deck on the final GDS, with each layer's ratio counted only where
no diffusion over 0.16 um2 is joined to the gate through that layer and the
ones below it, and every gate judged against the limits without diode
(``scripts/README.rst``, section 2.11). ``make antenna-cases`` and the
sign-off fault ``tests/faults/own_antenna_joined.patch`` show it failing on
a small layout whose diode reaches a macro input's wire only through
Metal3, which the kit's own deck passes.

Run 048: release 1.4's layout by the joined-layer count
=======================================================

Release 1.4's layout was built again at 84c4854 in a second checkout and
build folder, ``make gds THREADS=8``, from the same synthesis, placement and
clock tree databases as run 049 (those stages' inputs did not change). Its
routed database stood at setup +0.711 ns, hold +0.079 ns, insertion
2.433 ns and skew 0.265 ns, run 042's figures. ``antenna_joined.py`` on its
GDS (1,255 s at four threads) fails on 18 gates, 36 gate shapes, with 180
markers over the layers: 16 SRAM inputs from 201 to 249, one hold buffer at
200 and one flop at 202. The highest:

.. code-block:: text

   Ant.b_Metal2: ratio 249 at (409.90, 1332.07) to (410.04, 1333.05) um, in u_gain\/u_macro
   Ant.b_Metal2: ratio 238 at (407.36, 1327.83) to (407.49, 1328.39) um, in u_gain\/u_macro
   Ant.b_Metal3: ratio 237 at (396.13, 320.49) to (396.26, 321.48) um, in u_offset\/u_macro
   Ant.b_Metal3: ratio 236 at (407.36, 302.09) to (407.49, 302.65) um, in u_offset\/u_macro
   Ant.b_Metal3: ratio 236 at (409.90, 302.09) to (410.04, 302.65) um, in u_offset\/u_macro
   Ant.b_Metal4: ratio 236 at (1376.87, 1332.07) to (1376.99, 1333.05) um, in u_phase0\/u_macro
   Ant.b_Metal2: ratio 221 at (2181.45, 302.09) to (2181.59, 302.65) um, in u_phase3\/u_macro
   Ant.b_Metal3: ratio 200 at (938.54, 1463.45) to (938.67, 1463.87) um, in hold9751
   Ant.b_TopMetal2: ratio 202 at (897.38, 892.80) to (897.51, 893.80) um, in u_corrector\/offset_field\[10\]$_DFF_P_
   FAIL  antenna_joined: 180 markers on 36 gate shapes over an antenna ratio counted layer by layer until a diffusion joins: Ant.b_Metal2 12 (up to 249), Ant.b_Metal3 24 (up to 249), Ant.b_Metal4 36 (up to 249), Ant.b_Metal5 36 (up to 249), Ant.b_TopMetal1 36 (up to 249), Ant.b_TopMetal2 36 (up to 249); 1255 s

A gate's ratio is cumulative, so a layer over the limit marks every layer
above it as well. The seven SRAM inputs over 220 lie in front of the gain
map's address pins (249, 238), the offset map's address pins (237, 236,
236), phase bank 0's and phase bank 3's BIST address pins (236, 221).

Run 049: the layout with diodes at the macros
=============================================

A new machine's empty build folder was built with ``make gds THREADS=8``,
then ``make views THREADS=8``, with every stage input as committed in
2f99661 (synthesis 34 s, placement 94 s, clock tree 189 s, global route 105 s, detailed
route 1,063 s, ECO 746 s, fill 97 s, final 59 s, views 1,025 s). Up to the
clock tree nothing changed from release 1.4. The global-route stage placed
2,100 diodes before routing, one at each of the 1,716 SRAM inputs and one
beside each of the 384 cell inputs on the macros' read data, and its timing
repair added 7 for loads moved to new nets:

.. code-block:: text

   [INFO FLW-0081] clock tree database: 2100 diodes added at the macros, farthest 30.9 um from its point (macro input u_phase0\/u_macro/A_BIST_ADDR[4]), 0 beyond 40 um
   [INFO FLW-0050] global route: setup 0.185 ns, hold 0.003 ns
   [INFO FLW-0081] timing repair: 7 diodes added at the macros, farthest 23.1 um from its point (macro input u_offset\/u_macro/A_BM[61]), 0 beyond 40 um

Global routing had no overflow. ``repair_antennas`` added 235 diodes on the
global routes and 50 after detailed routing, which ended with no violation
and no antenna net. The routed database stood at setup +0.381 ns and hold
+0.062 ns (release 1.4: +0.711 and +0.079 ns). The ECO stage mended four
slew misses, added 17 hold buffers and no diode, and routed 107 nets
again. ``check_views.py`` passed; the LEF is unchanged and the six Liberty
models were committed (0660a2d).

``antenna_joined.py`` on the final GDS (1,243 s at four threads):

.. code-block:: text

   PASS  antenna_joined: no gate over an antenna ratio counted layer by layer until a diffusion joins (31 rules of the kit's deck, macros included), 1243 s

The worst setup path, +0.381 ns, runs from ``u_deconv/read_index[3]`` to
``u_deconv/window[400]``, through an ``sg13g2_a221oi_1`` that drives 98 fF
with a 1.95 ns slew (1.66 ns of delay). It is above the ECO stage's setup
margin of 0.35 ns, so the stage left it. In release 1.4 the worst path had
+0.710 ns. The diodes' legalization moved cells in front of the macros
before global routing, and the routes and repairs that follow differ; the
path lies in the lanes, away from the macros' pins, and no single cause was
traced.

Run 050: the run of record
==========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at 0660a2d found every
stage up to date and judged run 049's build:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 60 s
   PASS  lvs          10 of 10 items passed, 1048 s
   PASS  routing      6 of 6 items passed, 1485 s
   PASS  drc          3 of 3 items passed, 1675 s
   PASS  ir           2 of 2 items passed, 1989 s
   PASS  faults       8 of 8 items passed, 298 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS msr: 31 passed; not applicable: frozen, levels, record

The eighth fault is the new ``own_antenna_joined``. Setup +0.381 ns (func,
slow) and +5.774 ns (shift), hold +0.101 ns in both modes, clock slew
79.3 ps at the typical corner, sign-off power 12.903 mW, IR drop 0.044%
(0.47 mV), 53,904 placed cells, utilization 61.3%, 0 router violations, 0
antenna nets, LVS passed. The figures were committed in 850d0a5. The own
scripts:

.. code-block:: text

   PASS  scan_shift: 8 chains of 995/996/996/996/996/996/996/165 flops (7136 in all), 6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9964 times, 57 s
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0 unknown in 497 samples over 400 cycles, 8 s
   PASS  clock_tree: insertion 2.449 ns (limit 2.7), skew 0.259 ns (limit 0.6) over 6977 sinks at slow_1p08V_125C
   PASS  gating_share: 98.4 % of 6971 core flops gated (limit 90 %), 113 free-running, build/msr/6_final.v
   PASS  power: standard cells idle 12.1 % of full (limit 15), half 80.2 % (limit 82), full 13.67 mW; build 175 s, simulation 209 s, report 133 s
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr, 3 s, so the TM2.bR spacing rule has nothing to check
   PASS  utilization: placed 58.4 %, final 61.3 %, core 2580.00 x 1614.06 um, die 2600.16 x 1636.74 um
   PASS  fill_cost: func setup 0.355 ns with fill (0.381 without), func hold 0.099 ns with fill (0.101 without), shift hold 0.099 ns with fill (0.101 without), insertion 2.477 ns, skew 0.269 ns
   PASS  abstract_trial: every signal pin routed, every supply strap fed, timed in func and shift at 3 corners (15 s)
   PASS  reset_paths: both reset pins reach only their synchronizers, and every endpoint of the synchronized resets is timed
   PASS  antenna_joined: no gate over an antenna ratio counted layer by layer until a diffusion joins (31 rules of the kit's deck, macros included), 1278 s

Run 051: the release bars
=========================

``signoff run signoff/msr.toml -D build=build -j 7 --out
build/signoff/msr_release --release`` at 850d0a5 on the same build, started
a minute after run 050's sign-off ended and beside its own scripts and run
052 (50 minutes):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1550 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  faults       15 of 15 items passed, 978 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS msr: 32 passed; not applicable: frozen, levels

The faults are the eight of run 050, the new ``own_antenna_joined`` among
them, and the seven layout faults.

The own scripts of run 050 took 35 minutes, ``antenna_joined`` 21 of them.
``make ci`` on a fresh clone of 850d0a5 with an empty ``HOME`` passed in
4 minutes 49 seconds, ``make antenna-cases`` within it:

.. code-block:: text

   antenna case wire: FAIL  antenna_joined: 12 markers on 2 gate shapes over an antenna ratio counted layer by layer until a diffusion joins: ...
   antenna case joined: PASS  antenna_joined: no gate over an antenna ratio counted layer by layer until a diffusion joins (31 rules of the kit's deck, macros included), ...
   antenna case above: FAIL  antenna_joined: 12 markers on 2 gate shapes over an antenna ratio counted layer by layer until a diffusion joins: ...

Run 052: the whole deck
=======================

``make drc-deck THREADS=5`` on run 049's GDS, beside runs 050 and 051 (2,847 s
in the check), ran the main, extra and density rules and found one marker,
as in releases 1.3 and 1.4:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 2847 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1300.08, 818.37) in msr [open: tool: ...]
   SIGNOFF PARTIAL msr-extra (not signed off): 0 passed; open: drc; not run: lock, design, ... record

Against release 1.4
===================

=====================================  =====================  ======================
Figure                                 Release 1.4 (run 043)  Release 1.5 (run 049)
=====================================  =====================  ======================
Gates over the joined-layer count      18 (run 048), up to    none
                                       249
Antenna diodes                         364                    2,396
Placed cells                           51,856                 53,904
Cell area                              959,562 um2            970,942 um2
Routed setup before the ECO stage      +0.711 ns              +0.381 ns
Final setup, func, slow                +0.710 ns              +0.381 ns
With grounded fill                     +0.607 ns              +0.355 ns
Hold, fast, both modes                 +0.100 ns              +0.101 ns
Insertion, skew, slow                  2.433 / 0.265 ns       2.449 / 0.259 ns
Clock slew, typical                    87.6 ps                79.3 ps
Full load, half rate, idle             13.65 mW, 80.2%,       13.67 mW, 80.2%,
                                       12.1%                  12.1%
Sign-off power                         12.880 mW              12.903 mW
IR drop                                0.041%                 0.044%
Utilization, final                     61.1%                  61.3%
=====================================  =====================  ======================
