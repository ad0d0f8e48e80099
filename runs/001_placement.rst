========================================
Run 001: first placement of the full RTL
========================================

The flow was run through detailed placement (``make place``, 4 threads) on
the RTL as it landed, before RTL freeze. The run of section 1 used commit
01e848b with a later edit of ``msr_updater.v``, and the steps of section 2
earlier working copies. Timing is at the slow corner (1.08 V, 125 C) in
mode func, with the SDC, 5% derates, clock gates and ideal clocks. The SRAM
timing comes from the kit's slow Liberty view of the macro.

1 Results
=========

The figures of the last run, with the scripts as committed, are listed
below.

==============================  ============================================
Figure                          Value
==============================  ============================================
Cells at synthesis              47,084 (6 macros, 2 ties, 8,955 buffers)
Cells at floorplan              39,379 (ABC buffers removed, 868 ties of fanout 8)
Scan flops                      6,919 ``sg13g2_sdfrbp_1``, chains not stitched
Cells placed                    50,238 (11,243 buffers, 384 of them BIST)
Utilization                     63 % (2,584,210 um2 of cells and macros)
Global placement overflow       0.0991
WNS, all groups                 -1.462 ns (BIST read bound)
WNS, ``clk``                    +0.423 ns
TNS                             -34.605 ns, all on the BIST read bound
Worst hold (ideal clocks)       -0.599 ns
Slew over limit                 34 macro input pins (0.6 ns limit)
Run time                        40 s synthesis, 6 s floorplan and grid,
                                83 s placement
==============================  ============================================

The worst paths are these.

.. code-block:: text

   path delay  -1.462  u_offset/u_macro -> u_bist/bist_dout[60]   BIST read, 7.54 ns access + 3.25 ns
   clk         +0.423  u_deconv/tag_2[2] -> u_lane_odd/presum[106] select fanout, 16-bit pre-add
   pclk       +15.932  bist_sel[2] -> u_bist/bist_dout[23]
   hold        -0.599  bist_din[57] -> u_gain/u_macro A_BIST_DIN  macro hold at an ideal BIST clock

``signoff run --early`` on this placed database passed its sdc,
constrained and exceptions checks in both modes. It notes that ``bist_en``,
``rst_n`` and ``presetn`` are timed by set_max_delay alone.

The functional read keeps its macro delay. Every capture path starts at
A_CLK, for example:

.. code-block:: text

   0.000    0.000 ^ u_gain/u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   7.666    7.666 ^ u_gain/u_macro/A_DOUT[11] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   0.001    7.667 ^ u_gain/rdata[11]$_DFF_P_/D (sg13g2_sdfrbp_1)
            1.415   slack (MET)

2 Causes and fixes
==================

The first placement read -3.02 ns on ``clk``. Repair had built the fanout
trees of the lane and fetch selects from ``sg13g2_buf_1`` driving 0.2 pF with
1.3 ns slews, and left long single-load nets unbuffered. ``scan_en`` was not
buffered at all, because case analysis holds it, and reached the clock gates
with 6.3 ns slews. It is now released while repair runs. Splitting wires at
300 um brought ``clk`` to -0.05 ns.

The placer then left the read-capture registers and BIST buffers up to
400 um from their macro in the band, and A_DOUT drove up to 0.38 pF against
its 0.06 pF limit. The place stage now fixes them in the three rows beside
their pins before global placement. No A_DOUT limit is broken since.

Repair buffers are now taken from ``sg13g2_buf_2`` up, which brought ``clk``
from -0.94 to -0.29 ns and the BIST read from -1.81 to -1.46 ns for 3% more
area. The table gives each step. The RTL moved between its first and
second rows, the later rows share one netlist, and the run in section 1 was
made on a later netlist still.

================================  ========  ==========  =========  ===========
Step                              WNS clk   BIST read   TNS        Utilization
================================  ========  ==========  =========  ===========
Stock repair                      -3.020    -0.956      -265.8     58 %
Wires split at 300 um             -0.051    -1.178      -31.7      61 %
Capture at the pin edge           -0.939    -1.805      -79.7      61 %
No ``sg13g2_buf_1`` in repair     -0.286    -1.460      -37.5      63 %
================================  ========  ==========  =========  ===========

Timing-driven global placement (``GPL_TIMING_DRIVEN`` = 1) gave a placement
identical to the plain one on the netlist of the second row, so it is left
off.

3 Open points
=============

The BIST read bound cannot be met from A_CLK with one multiplexer for six
macros. The access takes 7.5 to 7.75 ns and leaves under 1.8 ns for up to
2 mm of wire and the multiplexer. The bound needs a startpoint at the buffer
outputs or a multiplexer split by macro row.

Hold at the BIST data inputs (0.6 ns at the macro pins) and every other
hold figure wait for the clock tree. No setup repair runs at placement, and
34 macro input pins still exceed their 0.6 ns slew limit after repair.

The ``scan_in`` budget of 18 ns on ``clk`` cannot hold in func once the
chains are stitched, and needs a decision then. Nothing was routed, so no
DRC count, congestion or extracted timing exists for this run.
