==========================================
Embroidery-MSR integration notes
==========================================

1 Block
=======

``msr`` is a hard block of one flat level on IHP SG13G2. It takes raw pixels
at its west edge, sends the sharpened 128x128 frame at its east edge, and is
configured, tested and clocked through a pin channel on its north edge. The
figures in these notes come from runs 049 and 050 (release 1.5, the layout
of commit 2f99661) unless a table says otherwise. Release 1.5 is release
1.4's RTL, outline and pins, with a protection diode at every SRAM input and
at every cell input on the macros' read data (the specification, section
10.7); the ports, constraints and LEF abstract are unchanged. The ports and their protocols are given in the interface
description, and the design in the specification.

2 Abstract
==========

2.1 Outline
-----------

The block is a rectangle of 2,600.16 x 1,636.74 um (4,255,786 um2). Its core
is inset by 10.08 um on the west and east sides and 11.34 um on the south and
north sides. Six SRAM macros stand in two rows of three along the north and
south edges, with the logic in the band between them.

2.2 Signal pins
---------------

Every signal pin is a 0.20 x 0.72 um rectangle at the die edge. The pins are
grouped by edge as below, in die coordinates from the south-west corner.

==========================  =====  =======  ======================  ==================
Group                       Pins   Edge     Layer                   Span, um
==========================  =====  =======  ======================  ==================
Pixel input                 19     west     Metal3                  y 788.24 to 848.92
Output stream               34     east     Metal3                  y 763.04 to 874.12
APB4, BIST, scan, clocks    323    north    Metal2 (162), Metal4    x 810.62 to 965.38
and resets                                  (161)
==========================  =====  =======  ======================  ==================

The north pins lie in the 186.56 um channel between the gain map and phase
bank 0 at a pitch of two tracks. The chip's wires reach them from the north
on Metal2 and Metal4, and the west and east pins from the side on Metal3.

2.3 Supplies
------------

The supply pins are the block's TopMetal1 straps, 2.20 um wide and running
the full height of the die. There are 34 VDD and 34 VSS straps, alternating
at a pitch of 37.8 um, the first VSS strap at x = 22.58 um. The chip feeds
them from its own TopMetal2 straps, which run east to west across the block
and drop a via onto each TopMetal1 strap they cross. Any TopMetal2 grid whose
VDD and VSS straps cross the block serves, and the denser the crossings the
less the chip's own drop.

The block draws nothing on TopMetal2. The chip may route TopMetal2 over the
whole block, and keeps its TopMetal2 shapes at least 5 um from one another
as the kit's spacing rule for that layer requires. The abstract obstructs
Metal1 to TopMetal1 over the whole outline apart from each pin and its
layer's minimum spacing, so no chip wire enters the block below TopMetal2.

2.4 Fill
--------

The block is filled and meets the kit's density rules on every layer up to
TopMetal1 by itself, so the chip's fill must not enter its outline below
TopMetal2, as the abstract's obstructions already ensure. The rows hold
``sg13g2_decap_4`` and plain fill cells, and metal fill (datatype 22) covers
Metal1 to TopMetal1 in the core. The 10 um margin that holds the signal
pins carries no fill, and TopMetal1 fill keeps 4.9 um from the supply
straps. The densities are given in the specification, section 10.6.

TopMetal2 is left empty for the chip. The kit's global rule of at least 25%
TopMetal2 (TM2.c) is the chip's to meet over the block, with its supply
straps and its own TopMetal2 fill. The block's run of record judges the
kit's main rules; the kit's whole deck (main, extra and density rules) on
the block's GDS finds TM2.c alone, and the block lists it as open for that
reason (the specification, section 10.6). The fill's capacitance is not in the block's extracted
timing, and its cost is bounded in the specification, section 11.4.

3 Clocks
========

``clk`` is the core clock at 9.71 ns (103 MHz) in the functional mode and 40
ns in shift, and ``pclk`` the APB and BIST clock at 40 ns. The constraints
assume that each is driven by an ``sg13g2_buf_8`` at the pin. The two clocks
are asynchronous to each other, and every crossing inside the block is
synchronized.

The insertion delay and skew of ``clk`` at the block's registers and macro
clock pins are given below from the final layout with extracted wires,
together with the mean arrival at the block's port registers, from which
the port budgets count. The chip's own port registers at the readout and the
formatter should be clocked at about that mean arrival at the same corner.

======================  =========  ========  ================  ===================
Corner                  Insertion  Skew      Macro ``A_CLK``   Port registers,
                                                               ``clk`` / ``pclk``
======================  =========  ========  ================  ===================
Slow, 1.08 V, 125 C     2.449 ns   0.259 ns  2.206 to 2.359    2.200 / 1.569 ns
Typical, 1.20 V, 25 C   1.538 ns   0.175 ns  1.398 to 1.497    1.386 / 0.974 ns
Fast, 1.32 V, -40 C     1.042 ns   0.141 ns  0.949 to 1.018    0.923 / 0.642 ns
======================  =========  ========  ================  ===================

The limits are 2.7 ns of insertion and 0.6 ns of skew at the slow corner. The
macros' clock pins are scheduled about 0.05 ns ahead of the registers that
capture their data. Release 1.4 had 2.433 ns of insertion and 0.265 ns of
skew at the slow corner, with the port registers at 2.187 / 1.622 ns, so a
chip that balanced its port registers to release 1.4 must clock its ``clk``
port registers about 0.01 ns later at the slow corner and its ``pclk``
port registers about 0.05 ns earlier.

4 Port budgets
==============

The constraints give the chip the external delays below, counted from the
mean clock arrival at the block's port registers. Each input is driven by an
``sg13g2_buf_4``.

======================  =====  ======  ==================  ==================  ===========
Interface               Mode   Clock   Input delay, max    Output delay, max   Output load
======================  =====  ======  ==================  ==================  ===========
Pixel input             func   clk     3.9 ns              \-                  \-
Output stream           func   clk     \-                  4.9 ns              50 fF
APB4                    both   pclk    18 ns               18 ns               20 fF
BIST, ``bist_en``       both   pclk    18 ns               18 ns               20 fF
Scan chains 0 to 6      shift  clk     18 ns               18 ns               20 fF
Scan chain 7            shift  pclk    18 ns               18 ns               20 fF
======================  =====  ======  ==================  ==================  ===========

Every minimum input and output delay is 0 ns. The scan budgets apply in
shift. In the functional mode ``scan_en`` is held at 0, ``scan_in`` is
ignored and ``scan_out`` is 0. ``rst_n`` and ``presetn`` are sampled by the
block's own two-flop synchronizers on ``clk`` and ``pclk``, so the chip
times neither. ``bist_en`` acts directly on ``pclk`` flops of the BIST
sequencer and on the BIST clock gate's enable, so the chip times it against
``pclk`` with the BIST budget, setup and hold. On ``clk`` it passes a
two-flop synchronizer. The block's own constraints bound it more tightly,
to one ``clk`` period from the pin.

5 Resets
========

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``presetn`` for at
least 6 ``pclk`` cycles, with both clocks running. Either may come at any
time, alone or together. Each is sampled on its own clock and takes effect
at the second edge after the first edge that samples it low, which is the
first or the second edge after the fall. From the core reset's edge
``out_valid`` is low and APB transfers that the core has not acknowledged
end with PSLVERR, and from the APB reset's edge PREADY is low. Until then
the block runs as before. Both resets are released as the interface
description gives (section 6). At power-up both resets must be applied,
``presetn`` falling no later than ``rst_n``, and ``rst_n`` must stay low for
at least 24 ``clk`` cycles, so that the core reset still holds the BIST
sequencer when the APB reset's clear of ``bist_go`` reaches it. A core reset clears the input, the pipeline, the
lanes and the register file and keeps the maps. During BIST it lets the
session run on and takes effect on the BIST sequencer only at the normal
exit, so no macro access is cut. An APB reset clears the APB slave and the
``pclk`` side of BIST and leaves the core running.

6 Scan and BIST
===============

6.1 Scan
--------

The block holds full scan in eight chains, stitched by placement. Chains 0 to
6 hold the ``clk`` flops and chain 7 the ``pclk`` flops. The chain lengths of
the final layout are given below.

=========  =================  ======
Chain      Clock              Flops
=========  =================  ======
0          clk                995
1          clk                996
2          clk                996
3          clk                996
4          clk                996
5          clk                996
6          clk                996
7          pclk               165
=========  =================  ======

In shift both clocks run at 40 ns with ``scan_en`` high. Chain i shifts in at
``scan_in[i]`` and out at ``scan_out[i]`` on the rising edge of its clock.
``scan_out`` is 0 while ``scan_en`` is low. During shift every macro enable
is held low and the BIST clock runs only while ``bist_en`` is high, so shift
never writes a macro. The functional mode holds ``scan_en`` at 0 and the
shift mode at 1. No capture mode is constrained, and the chip's test program
must allow for that.

6.2 BIST
--------

The BIST pins reach the macros' own BIST ports through a multiplexer on
``pclk``. The chip's BIST controller raises ``bist_en`` and may present
accesses from the eighth ``pclk`` edge after the first edge that samples it
high. A write goes to every macro whose ``bist_men`` bit is set, and a read
returns the data of the macro named by ``bist_sel`` on ``bist_dout`` after
the second ``pclk`` edge. ``clk`` must run at 9.71 ns during BIST, because
read data passes through the wrappers' capture registers on ``clk``.
``bist_en`` must stay low for at least two ``pclk`` cycles between sessions.

7 Power
=======

The power figures below come from the testbench's activity on the final
netlist with extracted parasitics. Full load is one pixel a cycle with the
8,704-cycle settle gap between frames, half load one pixel every second cycle
with the same gap, both over one frame, and idle is both clocks running with
no pixels over 20,000 cycles.

======  =========  ====================  ============  ==========  ===========
Load    Corner     Standard cells, mW    Macros, mW    Total, mW   Cells/full
======  =========  ====================  ============  ==========  ===========
Idle    slow       1.654                 0.031         1.685       12.1%
Half    slow       10.967                0.689         11.656      80.2%
Full    slow       13.674                0.719         14.394      100.0%
Idle    typical    2.030                 0.005         2.035       12.3%
Half    typical    13.207                0.901         14.108      80.2%
Full    typical    16.461                0.934         17.395      100.0%
======  =========  ====================  ============  ==========  ===========

The limits apply to standard cells at the slow corner: idle at most 15% and
half load at most 82% of full load. The six macros take 5.0% of the block's
power at full load at the slow corner and 5.4% at the typical corner. The
filler cells, with the ties and diodes, add 0.019 mW of leakage at the slow
corner (0.08 mW at the typical corner by the kit's figures for
``sg13g2_decap_4``). Release 1.4 (run 043) took 13.65 mW at full load at
the slow corner, with idle at 12.1% and half load at 80.2%, release 1.3
(run 036) 13.75 mW, 12.1% and 80.2%, and release 1.2 (run 034) 13.73 mW,
12.0% and 80.2%.
Release 1.1 took 14.36 mW of standard-cell power at full load at the slow
corner (17.24 mW typical), with idle at 12.1% and half load at 80.4%, and
release 1.0 18.87 mW (23.13 mW typical), 9.3% and 81.5%.

Static IR drop at full load is at most 0.044% (0.47 mV) of the
1.08 V slow-corner supply per rail, with the block's grid fed at every TopMetal1 pin shape. It
excludes the chip's own grid above the block, and the chip's budget of 3% per
rail must cover both.

8 Restrictions
==============

- ``clk`` must run during any reset, and at 9.71 ns during BIST.
- ``pclk`` may stop between APB transfers, outside BIST and resets.
- ``scan_en`` must not rise while BIST is active.
- ``bist_en`` must stay low for at least two ``pclk`` cycles between
  sessions.
- Pixels are dropped during a core reset, during BIST and until the next
  phase 0 subframe after either.
- Each macro's ``A_DLY`` is tied high inside the block.

9 Views
=======

``make views`` writes the views below from the final layout. The LEF abstract
and the Liberty models are committed in ``views/`` and are generated files.
Sign-off rebuilds them and holds the committed ones to the rebuilt.

================================================  ==================================================
View                                              Content
================================================  ==================================================
``views/msr.lef``                                 abstract: pins, supply straps, obstructions
``views/msr_slow_1p08V_125C.lib``                 timing model, functional mode, slow corner,
                                                  1.08 V, 125 C
``views/msr_typ_1p20V_25C.lib``                   timing model, functional mode, typical corner,
                                                  1.20 V, 25 C
``views/msr_fast_1p32V_m40C.lib``                 timing model, functional mode, fast corner,
                                                  1.32 V, -40 C
``views/msr_shift_slow_1p08V_125C.lib``,          timing models, shift mode, at the same three
``msr_shift_typ_1p20V_25C.lib``,                  corners
``msr_shift_fast_1p32V_m40C.lib``
``msr.v``, ``msr_func.sdc``, ``msr_shift.sdc``    final netlist without filler cells, constraints
                                                  of both modes
``msr_slow.spef``, ``msr_typ.spef``,              parasitics at each corner
``msr_fast.spef``
``6_final.gds``                                   layout
================================================  ==================================================

The netlist, constraints, parasitics and GDS are written into the build
folder (``build/msr/views/`` and ``build/msr/``) and are not committed.

9.1 Timing models
-----------------

Each timing model is written in a session of its own with one corner
loaded, so that its clock-to-output delays are that corner's. The models
time propagated clocks over extracted wires. Inputs have setup and hold arcs
and outputs clock-to-output arcs against the clock of their external delay,
and ``clk`` and ``pclk`` carry the tree's insertion delay. A chip loads the
functional models in its functional mode and the shift models while
``scan_en`` is high.

The functional models leave the scan ports free, so they also hold each
chain's arcs and an arc from ``scan_en`` to ``scan_out``. The shift models
are written from the shift constraints, both clocks at 40 ns and
``scan_en`` held at 1, and give each chain's ``scan_in`` setup and hold and
``scan_out`` clock-to-output against the chain's clock. In shift the flops'
data pins are deselected, so the BIST request inputs have no arc there.

The reset pins and ``bist_en`` carry the arcs that the netlist calls for.
Each views session traces the three pins to every flop that they reach and
constrains them for the model alone, after the mode's constraints.

===============  ==============================  =====================================================
Pin              Arcs                            Reason
===============  ==============================  =====================================================
``rst_n``        none                            reaches only the first stage of ``u_core_reset``,
                                                 a two-flop synchronizer on ``clk``
``presetn``      none                            reaches only the first stage of ``u_apb_reset``,
                                                 a two-flop synchronizer on ``pclk``
``bist_en``      setup and hold against          acts directly on the BIST sequencer's ``pclk`` flops
                 ``pclk``, 18 ns budget          and the BIST clock gate's enable; on ``clk`` it
                                                 reaches only a two-flop synchronizer
===============  ==============================  =====================================================

No pin acts on a flop's asynchronous reset, so the models carry no recovery
or removal arc.

9.2 Power data
--------------

Each model gives the block's leakage at its corner as
``cell_leakage_power``. On ``clk`` and ``pclk`` it gives an
``internal_power`` group whose ``rise_power`` is the energy that the
clock's domain takes per cycle, with ``fall_power`` at 0. The units are 1 pW
for leakage and 1 pJ for energy (1 V x 1 pF), so the energy in pJ over the
clock period in ns is the domain's power in mW.

Before the models are written, ``make views`` simulates the final netlist.
The functional models take the full-load window of the power check, one
pixel a cycle over one frame at 9.71 ns. The shift models take 2,000 cycles
of random bits shifting through all eight chains, with both clocks at 40 ns
and ``scan_en`` high, after 1,200 cycles of flush. Each corner's session
annotates every net's toggle rate from that window, with that corner's
cells, SRAM view and extracted wires, and reads each instance's internal,
switching and leakage power. A clock's domain is its tree and clock gates,
the flops and macros it clocks, and the logic that they launch into. Logic
launched from both clocks is counted on ``clk``, and logic driven from ports
alone goes to the clock of the flops that it feeds. The figures hold at full
load only, since idle and half load draw less, and the shift figures apply
only while ``scan_en`` is high.

The figures of the committed models of run 049 are given below, energy per
cycle with the power it gives at the mode's period.

==========  ========  ======================  ======================  ==========
Mode        Corner    ``clk``                 ``pclk``                Leakage
==========  ========  ======================  ======================  ==========
func        slow      135.93 pJ (14.00 mW)    11.172 pJ (0.28 mW)     115.0 uW
func        typical   164.62 pJ (16.95 mW)    13.920 pJ (0.35 mW)     93.4 uW
func        fast      206.64 pJ (21.28 mW)    16.932 pJ (0.42 mW)     317.7 uW
shift       slow      1,138.9 pJ (28.47 mW)   29.784 pJ (0.74 mW)     115.0 uW
shift       typical   1,412.5 pJ (35.31 mW)   36.189 pJ (0.90 mW)     93.4 uW
shift       fast      1,766.4 pJ (44.16 mW)   42.958 pJ (1.07 mW)     317.8 uW
==========  ========  ======================  ======================  ==========

The 188,387 ``sg13g2_decap_4`` filler cells take 19 uW of the leakage at
the slow corner, 75 uW at the typical corner and 277 uW at the fast corner,
by the kit's figures for the cell.

9.3 Abstract trial
------------------

``make abstract-trial`` reads the committed LEF and Liberty models alone, as
the chip's owner would. It places the block in a larger die, routes a
top-level port to every signal pin, joins a TopMetal2 grid to the supply
straps, and times both modes at each corner from the models with the
budgets of section 4. It passes when every net routes without a marker,
every supply strap receives TopVia2 cuts, and every pin is timed apart from
those below, which the block leaves untimed on purpose.

===============================================  ============  =====================================================
Pins                                             Modes         Reason
===============================================  ============  =====================================================
``pprot``                                        both          APB4 protection, read by no cell
``rst_n``, ``presetn``                           both          sampled by the block's two-flop reset
                                                               synchronizers
``scan_en``                                      both          held by the mode, 0 in func and 1 in shift
``scan_in``, ``scan_out``                        func          held by ``scan_en`` = 0, timed in shift
Pixel input and output stream                    shift         budgeted in the functional mode only
``bist_men``, ``bist_wen``, ``bist_ren``,        shift         taken at flop data pins that ``scan_en``
``bist_addr``, ``bist_din``, ``bist_bm``                       deselects
===============================================  ============  =====================================================

Of the 376 signal pins, 330 lie off the kit's default routing tracks of the
trial's die, since the block's own tracks are 0.48 um apart in x and 0.42 um
in y. The router reached every one of them. Each TopMetal1 supply strap is
three pin shapes in the abstract, the full strap and two short stubs at the
block's edges, which are too short for a TopVia2 of their own.

9.4 Known limits
----------------

- The fast corner's SRAM model is the kit's -55 C view, as the kit has no
  SRAM view at -40 C. Fast-corner figures that involve the macros are
  estimates.
- Wires are extracted with the kit's one nominal model, its capacitance
  scaled by 1.12 at the slow corner and 0.88 at the fast one. Slow and fast
  figures are estimates on that account. The extraction leaves the metal
  fill out (section 2.4).
- The written SDCs carry the block's own constraints, not the view-only
  constraints of the reset pins and ``bist_en``.
- ``pprot`` has no arc, because no cell reads it.
- The power data hold at full load (functional) and in shift only. The
  fast corner's leakage is above the typical one's, as the kit's fast cell
  views give it for the decap cells.
