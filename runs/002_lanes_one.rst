=====================================
Run 002: placement at LANES = 1
=====================================

The flow was run through detailed placement (``make place``, 4 threads) on
commit 5f3463d, with the floorplan, grid and placement scripts of run 001
and the BIST read exception moved to the capture registers. Timing is at the
slow corner (1.08 V, 125 C) in mode func, with the SDC, 5% derates, clock
gates and ideal clocks.

1 Choice of LANES
=================

The size rule sets ``LANES`` to the value whose placed cell count comes
nearest the planned 31,000 cells, tie cells included. The counts of the two
placements are given below.

=================  ================  ================  ============
``LANES``          Synthesis cells   Placed cells      Run
=================  ================  ================  ============
2                  47,084            50,238            001
1                  34,703            38,141            002
=================  ================  ================  ============

``LANES`` = 1 is nearer, so it is the design's value. Both counts include the
six macros and about 870 ties of fanout 8. The synthesis count of run 001
also holds the 384 BIST buffers that were removed since. With one lane the
drain is 12,440 cycles after subframe 3's last pixel (testbench run
``+test=workload``), against the bound of 12,800.

2 Results
=========

The placed figures are listed below.

==============================  ============================================
Figure                          Value
==============================  ============================================
Cells placed                    38,141 (8,877 buffers, 872 ties, 6,910 flops)
Utilization                     60% (2,447,057 um2 of cells and macros)
WNS, ``clk``                    +1.425 ns (macro read, A_CLK to capture)
WNS, BIST read bound            +7.221 ns (capture register to ``bist_dout``)
WNS, ``pclk``                   +17.3 ns
TNS                             0
Worst hold (ideal clocks)       -0.625 ns (updater to ``u_offset`` A_DIN)
Slew over limit                 33 macro input pins of ``u_offset``
Run time                        about 40 s synthesis, 75 s placement
==============================  ============================================

The worst ``clk`` path is now the macro read itself, with the macro's access
time counted:

.. code-block:: text

   0.000    0.000 ^ u_gain/u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   7.659    7.659 ^ u_gain/u_macro/A_DOUT[11] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   0.000    7.659 ^ u_gain/bist_dout[11]$_DFF_P_/D (sg13g2_sdfrbp_1)
            1.425   slack (MET)

The capture register carries the name of the wrapper's ``bist_dout`` output,
because synthesis names the flop after the port it drives.

3 Cause and fix
===============

The first placement at ``LANES`` = 1 (commit 25a9b62) read -0.581 ns on
``clk``. The one-lane row select drove a 400-bit multiplexer in front of the
lane's pre-add, and its fanout tree took 2.9 ns before an 18-bit adder of
6 ns:

.. code-block:: text

   0.317    0.317 ^ u_deconv/second$_SDFF_PP0_/Q (sg13g2_sdfrbp_1)
   ...      2.901 v fanout3619/X (sg13g2_buf_2)          select tree
   ...      9.665 ^ u_deconv/g_one_lane.u_lane/presum[87]$_DFF_P_/D
           -0.581   slack (VIOLATED)

The selected window is now registered before the lane (commit 5f3463d), so
the tree and the adder sit in separate cycles, for 400 more flops and one
cycle of latency.

=================  ===========  ============
Figure             25a9b62      5f3463d
=================  ===========  ============
WNS ``clk``        -0.581 ns    +1.425 ns
TNS ``clk``        -2.536 ns    0
Placed cells       37,521 (gp)  38,141
Drain (cycles)     12,439       12,440
=================  ===========  ============

4 Not checked
=============

Hold waits for the clock tree. The 33 slew misses at the offset map's A_BM
and A_DIN pins are left to the repair after the tree. No routing was run.
The picture, ``002_lanes_one.png``, shows the placed layout (north row gain
map, phase banks 0 and 1; south row offset map, phase banks 2 and 3).
