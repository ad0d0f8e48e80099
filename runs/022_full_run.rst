==========================================
Run 022: first full layout of release 1.1
==========================================

Run 022 took commit 09c0bcf (the frozen RTL of a6d783c, with the macros'
clock pins aimed 0.05 ns early) through routing, the ECO stage, fill, GDS
and the views in a scratch clone (``make views THREADS=8``; the stages up to
the scan database were those of run 020, whose inputs were unchanged). It
decided two flow changes, both in commit 9a01d7a, and no sign-off run was
made on it.

1 Setup after routing
=====================

Detailed routing took 20 minutes and ended with no violation. On the routed
wires the ECO stage read a setup miss where global route had shown none:

.. code-block:: text

   [INFO FLW-0060] routed: 0 slew and 0 capacitance misses, setup -0.442 ns, hold 0.065 ns
   [INFO FLW-0061] 8 cells added, moved or resized; 27 nets routed again

The misses were the line buffer's read ports. On the path from
``u_updater/right_pointer[5]`` to ``u_updater/tap_right[7]`` the data took
6.74 ns on the global routes and 8.24 ns on the routed extraction: the
pointer's fan-out tree took 3.8 ns, and single-drive cells of the
multiplexer (``sg13g2_o21ai_1``, ``sg13g2_nand3_1``, ``sg13g2_a21oi_1``,
0.65 to 0.92 ns each) drove long wires across the line buffer. The ECO
stage repaired to its margin of 0.05 ns, and after the touched nets were
routed again the final worst slack was +0.013 ns, against release 1.0's
+0.099 ns. With the margin at 0.15 ns, rerun from the routed database, it
resized or moved 33 cells, routed 86 nets again, and left +0.120 ns on
``above_pointer[6]`` to ``tap_above[10]``, with hold at +0.066 ns. The ECO
stage now repairs setup whenever it is below 0.15 ns on the routed wires.

2 Clock skew after routing
==========================

The own clock tree check on the final layout read an insertion delay of
2.605 ns and a skew of 0.484 ns at the slow corner, against release 1.0's
2.656 and 0.454 ns:

.. code-block:: text

   slow_1p08V_125C      2.605 ns 0.484 ns    6977  2.213-2.329 ns  u_updater/above_pointer[1]$_SDFFE_PN0P_/CLK / u_deconv/g_one_lane.u_lane/presum[131]$_DFF_P_/CLK

The registers' arrivals on the routed extraction, grouped by the clock gate
above them, put the whole deconvolution branch early: 2.121 to 2.353 ns,
where the clock tree stage had read up to 2.674 ns for it and balanced
every other group to that. The front end's groups came within 0.03 ns of
their estimate (latest 2.605 ns), and without the deconvolution the
earliest sink was a macro clock pin at 2.213 ns. The clock balance now
counts the deconvolution groups 0.10 ns early towards its aim and balances
them 0.10 ns later than the rest. Rerun to the clock tree stage, the front
end's latest group then stood at 2.565 ns against the deconvolution's
2.633 ns, 0.07 ns lower than before.

3 Partial sign-off of the second layout
=======================================

While run 023 was being built, the second layout (ECO margin 0.15 ns, the
balance of 09c0bcf) was judged by ``signoff run ... --only`` with slack,
clocks, electrical, power, size, equivalence, structure, crossings,
placement, routing, antennas, macros, grid and IR. All 14 checks passed:

.. code-block:: text

   slack setup/func/slow_1p08V_125C pass 0.12034 ns, u_updater/above_pointer[6]$_SDFFE_PN0P_/Q to u_updater/tap_above[10]$_DFF_P_/D
   slack hold/func/fast_1p32V_m40C pass 0.066204 ns, u_corrector/stage4_valid$_SDFFE_PP0P_/Q to u_corrector/stage3_valid$_SDFFE_PP0P_/SCD
   clocks slew/func/typ_1p20V_25C pass 130.79 ps (at most 150), u_interleaver/field3[1]$_DFF_P_/CLK
   power total pass 13.58 mW on the run test=workload, mode func, corner slow_1p08V_125C
   ir drop/VSS pass 0.06287 % (at most 3)

The clock slew at the register pins rose from release 1.0's 105.5 ps to
130.8 ps, on the interleaver's field registers.

4 Not run
=========

The lock, function, DRC, LVS, corners, parasitics, constraint, rebuilt,
goals, faults and record checks were not run on this layout, nor were the
own scripts other than the clock tree check.
