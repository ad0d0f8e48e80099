========================
Run 011: SIGNOFF PASS
========================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean clone of
commit 69af6be, with the pending list reduced to the one own-script row
(``clock_tree``) that run 010 had left; that row had nothing under it here
and the list is now empty. ``runs/signoff.csv`` holds this run's figures.

.. image:: 011_signoff.png

1 Stages
========

====================  =======  ===================================================
Stage                 Time, s  Result
====================  =======  ===================================================
Synthesis (ORFS)      27       34,939 cells
Placement             70       2,389,263 um2, 57%
Scan                  16       8 chains: 7 x 963 or 964 flops on clk, 165 on pclk
Clock tree            144      52 leaf gate copies; 11 far load groups given 33
                               repeaters; 2.543 ns insertion, 0.266 ns skew,
                               1,155 delay buffers; 2,540,918 um2, 61%
Global route          69       0 overflow after 7 extra iterations; setup
                               +0.024 ns, hold +0.051 ns on the scaled wires (no
                               repair); usage Metal2 51%, Metal3 53%, Metal4 20%
Detailed route        982      13,922; 1,885; 1,506; 19; 0 violations; then 11
                               antenna nets, diodes, 239; 12; 4; 0
ECO                   53       setup +0.201 ns, hold +0.057 ns, 0 slew and 0
                               capacitance misses: passed unchanged
Fill, GDS             72       2,541,163 um2
Views                 159
Sign-off              1,166    SIGNOFF PASS
Own scripts           \-       all passed (power alone 305 s)
====================  =======  ===================================================

2 Sign-off report
=================

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed    (VSS 0.054 %, VDD 0.041 %, at most 3)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.20089 hold_slack_ns=0.074273 cell_area_um2=9.5749e+05
            wire_length_um=4.198e+06 power_mw=17.612 clock_latency_ns=2.246 clock_skew_ns=0.317
            clock_slew_ps=132.9 lines_percent=98.0 branches_percent=98.7
   SIGNOFF PASS msr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable in the clone, which has no locked copy
beside it; ``signoff lock`` in the project passed (0 of 1 locked files
missing or changed).

Worst paths:

.. code-block:: text

   setup, func, slow   +0.2009  u_deconv/read_index[2] -> u_deconv/window[422]
                       +0.2157  u_deconv/read_index[2] -> u_deconv/window[415]
                       +0.3350  u_deconv/read_index[3] -> u_deconv/u_kernel_gate/u_cell_part2 (enable)
   hold, func, fast    +0.0743  in_data[4] -> u_input/in_data_q[4]
                       +0.0796  u_input/pix_data[5] -> u_corrector/stage1_data[5]

3 Project's own scripts
=======================

.. code-block:: text

   PASS  scan_shift: 8 chains of 963/964/963/964/963/964/964/165 flops (6910 in all),
         6 macros' A_MEN/A_BIST_EN/A_BIST_MEN sampled 9644 times
   PASS  four_state: RTL 0 unknown in 497 samples over 400 cycles, netlist 0 unknown in 497 samples
   PASS  clock_tree: insertion 2.510 ns (limit 2.7), skew 0.426 ns (limit 0.6) over 6751 sinks at slow_1p08V_125C
         typical 1.564 / 0.248 ns, fast 1.049 / 0.162 ns; macro A_CLK 2.084 to 2.197 ns at the slow corner
   PASS  gating_share: 98.4 % of 6745 core flops gated (limit 90 %), 105 free-running
   PASS  power: standard cells idle 10.9 % of full (limit 15), half 81.7 % (limit 82), full 19.10 mW
   PASS  clock_slew: no set_max_transition -clock_path in the SDC, so no clock slew is measured
   PASS  topmetal2: 0 shapes on TopMetal2 (layer 134, any datatype) in msr
   PASS  utilization: placed 57.4 %, final 61.0 %, core 2580.00 x 1614.06 um, die 2600.16 x 1636.74 um

4 Against run 010
=================

The clock tree changes of 69af6be took the extracted insertion delay from
2.723 to 2.510 ns and the skew from 0.543 to 0.426 ns, with 391 fewer delay
buffers. Setup at sign-off fell from +0.301 to +0.201 ns on the same
``read_index`` select tree, and hold from +0.082 to +0.074 ns. The flow's
own extraction after the ECO stage read setup +0.201 ns, equal to
sign-off's, and hold +0.057 ns, 0.017 ns below sign-off's.
