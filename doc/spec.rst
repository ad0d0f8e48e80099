==========================================
Embroidery-MSR microscan assembler
==========================================

1 Design
========

Embroidery-MSR builds one super-resolved 128x128 frame from four 64x64
detector subframes taken at half-pixel microscan offsets. Each raw pixel is
corrected with a per-pixel gain and offset, the offset map is refined from the
scene, the four corrected subframes are interleaved into one frame, and the
frame is sharpened with a 5x5 Wiener kernel. The block sits between the
detector readout (west edge) and the downlink formatter (east edge) and is
configured over APB4 (north edge). It is one flat level, ``msr`` (top module
``msr``), on IHP SG13G2 at 103 MHz. With one level there is no hierarchy, so
flat timing across levels does not apply.

The figures that set the design are listed below.

=============================  =================================================
Figure                         Value
=============================  =================================================
Subframe                       4,096 pixels, at most one a cycle
Settle gap at full load        8,704 cycles between subframes
Frame at full load             4 x 12,800 = 51,200 cycles
Output frame                   16,384 pixels in 8,192 beats of two pixels
Drain bound                    4,608 cycles (12,800 with one lane)
Lanes (``LANES``)              1 (2 supported), one output pixel a cycle each
Memories                       six RM_IHPSG13_1P_1024x64_c2_bm_bist
Core clock ``clk``             9.71 ns (103 MHz)
APB clock ``pclk``             40 ns, asynchronous to ``clk``
Planned size                   31,000 placed cells, which sets ``LANES``
=============================  =================================================

The ports, the registers and every outcome that a testbench can observe are
given in the interface specification. This document gives the function, the
structure and the physical plan.

2 Arithmetic
============

All arithmetic is exact integer arithmetic on the codes. The formats are
given as Qm.n with n fraction bits.

2.1 Corrector
-------------

The raw pixel x is a 14-bit unsigned integer. The gain g is unsigned Q2.14
(16 bits) and the offset o is signed Q12.4 (16 bits, two's complement). The
corrected pixel y is unsigned Q14.2 (16 bits).

.. code-block:: text

   p = g * x                      30 bits, Q16.14
   s = p + (o << 10) + 2048       signed 32 bits, Q16.14 plus one half LSB of y
   y = sat(s >>> 12, 0, 65535)    floor shift, then clamp

2.2 Scene-based offset update
-----------------------------

For pixel (r, c) of a subframe, Y is its corrected code and S is the sum of
the codes of its four neighbours (r-1, c), (r+1, c), (r, c-1) and (r, c+1).
A neighbour outside the 64x64 subframe is replaced by the pixel on the edge
(row -1 reads row 0, row 64 reads row 63, and the same for columns).

.. code-block:: text

   e  = 4*Y - S                   signed 19 bits, y - m in Q.4
   d  = e >>> k                   arithmetic shift, floor, k = 2 to 8
   o' = sat(o - d, -32768, 32767)

The update of row r uses row r+1, so row r is updated while row r+1 arrives,
and row 63 is updated after the subframe's last pixel. Every pixel of a
subframe is corrected with the offset left by the previous subframe. The
update can be turned off (``CTRL.UPD`` = 0), and the offset map is then left
as it is.

2.3 Interleave
--------------

The interleaved frame F is made from the four corrected subframes Y0 to Y3:

.. code-block:: text

   F(2i + a, 2j + b) = Yp(i, j)
   (a, b) = (0,0), (0,1), (1,1), (1,0) for phases p = 0, 1, 2, 3

Phase bank p holds subframe p. Pixel (i, j) is at word address 16*i + j/4, in
bits 16*(j mod 4) + 15 down to 16*(j mod 4). The gain and offset maps use the
same layout for detector pixel (i, j).

2.4 Deconvolution kernel
------------------------

The 5x5 kernel is quadrant-symmetric. Its nine coefficients W(u, v), for
u, v = 0, 1, 2, are signed Q1.9 (10 bits) and weight the pixels at row
distance u and column distance v. A pixel outside the 128x128 frame is replaced
by the pixel on the edge.

.. code-block:: text

   P(u, v) = sum of F(R +- u, C +- v), each distinct position once
             (1 pixel for (0,0), 2 for (0,v) and (u,0), 4 otherwise)
   K       = sum over u, v of W(u, v) * P(u, v)     signed 31 bits, Q.11
   out     = sat((K + 256) >>> 9, 0, 65535)          Q14.2

P(u, v) is an unsigned sum of up to four 16-bit codes, which needs 18 bits.
Each product is 18-bit unsigned by 10-bit signed, 28 bits signed. A signed
18-bit operand would read four codes of 32,768 as -131,072, so the pre-sum is
kept unsigned.

3 Input and tags
================

3.1 Pixel stream
----------------

A pixel is taken in every ``clk`` cycle in which ``in_valid`` is high. There
is no back-pressure. ``in_frame`` marks the first pixel of a subframe and
carries its phase on ``in_phase``. ``in_line`` marks the first pixel of each
line after the first, since the first line starts with ``in_frame``.
``in_line`` is not looked at on a pixel that carries ``in_frame``. Pixels
arrive in raster order, 64 lines of 64 pixels.

3.2 Frame sequence
------------------

A frame is four subframes with phases 0, 1, 2 and 3 in that order. After a
reset, after BIST, while ``CTRL.EN`` is low and after any tag error the input
waits for a subframe with phase 0 and drops every other pixel. A subframe may
start only once the updater has finished the previous subframe's row 63, which
takes at most 96 cycles after its last pixel.

3.3 Tag errors
--------------

Each error sets a sticky bit in ``ERRORS``, aborts the current frame
(section 5.3) and makes the input wait for phase 0. A pixel that raises an
error and carries ``in_frame`` with phase 0 starts the new frame at once,
except for ``GAP``. The errors and their causes are listed below.

===============  ===================================================================
Bit              Cause
===============  ===================================================================
``SHORT_LINE``   ``in_line`` or ``in_frame`` before the 64th pixel of a line
``LONG_LINE``    a 65th pixel in a line, without ``in_line``
``LINE_COUNT``   ``in_frame`` after fewer than 64 complete lines, or a pixel after
                 the 64th line other than an ``in_frame``
``PHASE_ORDER``  ``in_frame`` with a phase other than the one expected next
``EARLY_FRAME``  a phase 0 subframe starts after a complete subframe 3 while more than
                 15 row pairs of that frame remain to be sent (section 4.4)
``GAP``          ``in_frame`` while the updater still works on row 63
===============  ===================================================================

4 Output
========

4.1 Beat order
--------------

The lanes sweep the frame in row pairs. Beat n of a frame carries pixel
(2i, c) in ``out_data[15:0]`` and pixel (2i+1, c) in ``out_data[31:16]``, for
row pair i = n / 128 and column c = n mod 128. ``out_frame`` is high on beat
0. With two lanes a beat can come every cycle, with one lane every second
cycle.

For each column the window needs frame rows 2i-2 to 2i+3, which are subframe
rows i-1, i and i+1 of all four banks. A 64-bit word covers four columns of
one parity, so each bank gives three words per eight columns, 37.5% of its
port. The row pair order keeps that load equal on every bank. A raster order
with the two lanes side by side was rejected because it needs three reads in
four cycles from one bank on every other row, which with the interleaver's
writes fills the port of bank 3 and stalls the lanes.

4.2 Row interlock
-----------------

Row pair i starts only once row min(i+1, 63) of subframe 3 of the same frame
is in phase bank 3. The lanes hold ``out_valid`` low while they wait, so a slow
or paused input never lets them read a row before it is written.

4.3 Drain
---------

At full load the interlock first releases about 130 cycles into subframe 3,
once row 1 of subframe 3 is written. The input delivers a subframe row every
64 cycles, so the lanes fall behind the writer and the interlock does not
engage again. The sweep then runs without a gap between row pairs, at 128
cycles a row pair with two lanes and 256 with one, and its first beat leaves
about 150 cycles after the first pixel of subframe 3. With a slower input the
interlock engages on every row pair, but once the last pixel has arrived at
most two row pairs remain.

The drain is counted from the last pixel of subframe 3 to the last beat of
the frame. The testbench run ``+test=workload`` measures it as
``drain_cycles``, and the figures are listed below.

==============================  ======================  ======================
Quantity                        Two lanes               One lane
==============================  ======================  ======================
Sweep of 64 row pairs           64 x 128 = 8,192        64 x 256 = 16,384
First beat after first pixel    about 150               about 150
Drain, 150 + sweep - 4,095      about 4,250             about 12,440
Measured ``drain_cycles``       4,247                   12,439
Bound                           4,608                   12,800
==============================  ======================  ======================

Both lane counts keep 361 cycles to the bound. The sweep holds its rate while
the interleaver writes bank 3, so the window fetch absorbs a bank read delayed
behind an interleaver write without losing a beat.

4.4 Overlap with the next frame
-------------------------------

With one lane the drain is longer than the 8,704-cycle settle gap, so the
lanes are still sweeping a frame when the next frame's subframe 0 arrives and
overwrites phase bank 0. Once all 64 rows of subframe 3 are written, the frame
is sealed. The sweep then no longer depends on ``rows3``, which the next
``frame_start`` clears, and it finishes its remaining row pairs. The next
sweep starts only after its last beat.

The last row pair reads bank 0 row 62, and the writer at one pixel a cycle
overwrites the last words of that row about 4,040 cycles after the first pixel
of subframe 0. Fifteen row pairs take 15 x 256 = 3,840 cycles with one lane.
``EARLY_FRAME`` is therefore raised when a phase 0 subframe
starts after a complete subframe 3 while more than 15 row pairs of that frame
remain, that is while fewer than 49 row pairs (6,272 beats) have been sent.
The sweep of that frame is then stopped (section 5.3). The margins that
follow from this rule at one lane are listed below.

=======================================================  ============
Quantity                                                 Cycles
=======================================================  ============
Earliest phase 0 start without ``EARLY_FRAME``, idle     8,598
cycles after the last pixel (12,439 - 3,840 - 1)
Settle gap at full load                                  8,704
Last lane read of bank 0 row 62 ahead of its             241
overwrite, earliest start
Same at full load                                        347
=======================================================  ============

Full load therefore clears the ``EARLY_FRAME`` window by 106 cycles. With two
lanes the drain of 4,247 cycles ends within the settle gap, so the frames do
not overlap at full load.

5 Memories and port schedule
============================

5.1 Macros
----------

Every memory is one RM_IHPSG13_1P_1024x64_c2_bm_bist macro. The table gives
each instance and its users.

========  =================  ==================================================
Instance  Content            Accesses
========  =================  ==================================================
u_gain    gain map           corrector read, APB window
u_offset  offset map         corrector read, updater read and write, APB window
u_phase0  phase bank 0       interleaver write, lane reads, APB window
u_phase1  phase bank 1       same
u_phase2  phase bank 2       same
u_phase3  phase bank 3       same
========  =================  ==================================================

Each macro sits in an ``msr_sram`` wrapper with three request ports in fixed
priority. Port A (corrector read, interleaver write) is always granted.
Port B (updater, lane fetch) is granted when A is idle. Port C (APB window) is
granted when A and B are idle. A read granted in cycle t has its data in the
capture register in cycle t+2. The capture register takes ``A_DOUT`` at the
next ``clk`` edge with no logic between them.

5.2 Port load
-------------

At one pixel a cycle the gain map is busy 25% of the time and the offset map
75%. A phase bank is read for three words in every eight lane cycles (37.5%),
and bank 3 also takes one interleaver write in four cycles while subframe 3
arrives, 62.5% in all. Port C is left one cycle in four on every macro on
average, and a phase bank can hold it off for up to 8 cycles in a row (5 at
full rate).

The schedule of every port at full rate is given below. A pixel group is the
four cycles in which pixels with columns 4j to 4j+3 arrive.

====================  ==========================  ==========================  ===========  ==============================
Macro                 Port A                      Port B                      Port C       Load at full rate
====================  ==========================  ==========================  ===========  ==============================
u_gain                corrector read, 1 a group   unused                      APB window   25% while a subframe arrives
u_offset              corrector read, 1 a group   updater read and write,     APB window   75% while a subframe arrives
                                                  1 each a group, one row
                                                  behind
u_phase0 to u_phase3  interleaver write while     lane fetch during the       APB window   25% while subframe p arrives,
                      subframe p arrives,         drain, 3 words per 8                     37.5% during the drain,
                      1 a group                   beats                                    62.5% on bank 3 while both run
====================  ==========================  ==========================  ===========  ==============================

The gain and offset reads of a
group go out together on port A in the cycle in which the group's first
pixel is taken.

5.3 Frame abort
---------------

A tag error, ``CTRL.EN`` falling, BIST entry and a core reset abort the frame
being received. The corrector, updater and interleaver drop the pixels in
flight, and an interleaver write already issued still lands in its bank. The
updater drops every offset update not yet written, those of row 63 included,
so no write of the old frame can land after the new frame has read the word.
An offset word is therefore either updated or left as it was, never half
written.

The lanes stop at once only if the frame they sweep is not yet sealed
(section 4.4), or on ``EARLY_FRAME``, BIST entry or a core reset. They then
drop the beats that remain, clear the row interlock and restart at row pair 0
with the next frame, whose first beat carries ``out_frame``. A frame that ends
early is shorter than 8,192 beats, and the formatter discards it. The effect
of each abort on the frame being sent is given below.

==================================  ====================  ====================
Cause                               Frame not sealed      Sealed frame
==================================  ====================  ====================
Tag error other than EARLY_FRAME    stopped               sent in full
``EARLY_FRAME``                     cannot occur          stopped
``CTRL.EN`` falling                 stopped               sent in full
BIST entry                          stopped               stopped
Core reset                          stopped               stopped
==================================  ====================  ====================

5.4 Read capture and BIST branch
--------------------------------

Macro read data (clock to ``A_DOUT`` is 7.3 to 7.6 ns at the slow corner) is
captured at the macro's pin edge and moves across the block in the next
cycle. The capture register is the only load of ``A_DOUT``. During BIST its
clock gate is enabled in every ``clk`` cycle, because the enable includes
A_BIST_EN, and the register feeds the ``pclk`` read multiplexer in
``msr_bist``. The BIST read crossing therefore starts at a register
(section 6.6). ``A_DLY`` is tied high.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The block has two clock ports, both at the north edge. The macros' BIST clock
is ``pclk`` behind a gate.

==============  =======  ===================  ===========================================
Clock           Port     Period               Domain
==============  =======  ===================  ===========================================
clk             clk      9.71 ns (func)       datapath, register file, macros' A_CLK
                         40 ns (shift)
pclk            pclk     40 ns                APB slave, BIST access
A_BIST_CLK      pclk     40 ns                macros' BIST port, gated by ``bist_en``
==============  =======  ===================  ===========================================

The clocks are asynchronous. Setup uncertainty is 0.29 ns and hold
uncertainty 0.05 ns in both modes.

6.2 Resets
----------

``rst_n`` and ``presetn`` are active low. Each is sampled by a two-flop
synchronizer (``msr_sync``) on its own clock, so it is both asserted and
released at a clock edge. The synchronizer has no asynchronous clear, because
the synchronized reset reaches the macros' enables, the clock-gate enables
and the APB acknowledge, which must change only at a timed edge. The logic
behind it uses the synchronized reset synchronously, and every clock gate in
front of flops with a reset is enabled while that reset is active. Pure data
registers that are always loaded before a reset valid flag lets them be used
(the capture registers, the held APB request, the lane data pipeline, and the
front end's pixel stages, line buffer words, taps and map word registers) may
go without reset. The line buffer's pointers are reset.

A core reset (``rst_n``) clears the input, the pipeline, the lanes and the
register file, and leaves the maps as they are. Pixels are dropped during it.
It clears the BIST sequencer only outside a BIST session (section 8.3). An APB
reset (``presetn``) clears the APB slave and the ``pclk`` side of BIST.

The minimum length of ``rst_n`` is 8 ``clk`` cycles, and of ``presetn`` 6
``pclk`` cycles. At power-up ``presetn`` must fall no later than ``rst_n``,
and ``rst_n`` must stay low for at least 24 ``clk`` cycles (section 8.3).

The effect of each reset alone is summarized below.

===================  =========================================  =========================================
Part                 ``rst_n`` alone                            ``presetn`` alone
===================  =========================================  =========================================
Pipeline, lanes      cleared, frame aborted, then wait for       keep running
                     phase 0
Registers            reset values                               unchanged
Maps, phase banks    unchanged                                  unchanged
APB slave            keeps running, sees ready low              cleared, request dropped, PREADY low
Core acknowledge     kept until the request falls               dropped when the request falls
BIST sequencer       cleared once a BIST session has ended      unchanged
                     (section 8.3)
``pclk`` BIST side   unchanged                                  cleared, ``A_BIST_MEN`` off
===================  =========================================  =========================================

A reset pin reaches its synchronizer within the 9.71 ns bound, so its fall is
taken by the first or the second edge after it, and the logic behind is
cleared at the second edge after the one that took it. A pin held low for L
cycles is taken low by L - 1 to L + 1 consecutive edges, L - 1 where the fall
arrives late and the rise early, and the logic is held in reset for as many
edges. The release follows the same path, so the logic's first active
edge is edge L + 3 or later, counting from the fall.

The core's needs are counted in ``clk`` edges from the fall of ``rst_n``.

=============================================================  ==========
Need of ``rst_n``                                              Edge
=============================================================  ==========
Fall taken by the synchronizer's first stage                   2
Synchronized reset low                                         3
Gate latches take the reset enable in the low phase, and the   4
next edge through root and leaf gates clears every flop
Request raised before the fall seen by the register file       4
BIST sequencer cleared at power-up, after the APB reset's      22
clear of ``bist_go`` (about 200 ns, section 8.3)
=============================================================  ==========

A request raised before the fall arrives within the 9.71 ns bound and two
synchronizer edges, so it is always seen during the reset. Ready then stays
low after the reset until the core sees the request low, and the transfer
completes with PSLVERR unless the core acknowledged it at the edge before the
reset takes effect or earlier. A core reset of 8 cycles holds the logic
through edge 10, 87 to 97 ns after the fall, six edges beyond the other
needs. The power-up clear of the BIST sequencer needs the logic held through
edge 22, so at power-up the reset is 24 cycles long and holds it through
edge 26, at least 243 ns after the fall.

The APB reset's needs are counted in ``pclk`` edges from the fall of
``presetn``.

=============================================================  ==========
Need of ``presetn``                                            Edge
=============================================================  ==========
Fall taken by the synchronizer's first stage                   2
Synchronized reset low                                         3
Slave cleared, request low                                     4
Core sees the request fall and drops its acknowledge           5
Fall of the acknowledge through the ``pclk`` synchronizer      7
=============================================================  ==========

The acknowledge of the old transfer is therefore low at the slave by edge 7.
With a length of L cycles the slave's first active edge is edge L + 3 or
later. The slave must not see an old acknowledge as the answer to a new
request, which needs L + 3 > 7. L = 6 leaves one edge of margin.

6.3 Modes and scan
------------------

The two modes are fixed names used by the limits and the constraints.

========  ===========  ========  ===============
Mode      ``clk``      ``pclk``  Held
========  ===========  ========  ===============
func      9.71 ns      40 ns     ``scan_en`` = 0
shift     40 ns        40 ns     ``scan_en`` = 1
========  ===========  ========  ===============

Scan is full scan with ``sg13g2_sdfrbp_1``, eight chains (``scan_in[7:0]``,
``scan_out[7:0]``), chain 7 for the ``pclk`` domain, stitched by placement.
Scan outputs are forced low while ``scan_en`` is low. No chain ends on the
first stage of a synchronizer.

6.4 Clock gating
----------------

Clock gating has two levels, and every gate is an ``msr_clock_gate`` whose
test enable is ``scan_en`` unless stated. The gates are listed below.

=====================  ================================  ===========================================
Gate                   Clock and place                   Enable
=====================  ================================  ===========================================
Front-end step root    ``clk``, ``u_front_gate`` in      a front-end step (section 9.1), a frame
                       the top level                     abort, the end of the row 63 flush, reset
Front-end port gate    ``clk``, ``u_port_gate`` in the   a map read in flight, an offset update
                       top level                         queued or in its read-modify-write, a
                                                         phase bank write, a frame start or abort,
                                                         reset
Next words, flight     ``clk``, in the corrector and     the arrival of a map read, an offset
                       the updater                       read grant and its read 2 cycle, reset
Deconvolution root     ``clk``, at the input of          drain busy, a stop of the lanes, the clear
                       ``msr_deconv``                    of a finished sweep, reset
Register file root     ``clk``, at the input of          an APB access, a window access, an
                       ``msr_regfile``                   acknowledge to clear, a status event, reset
Leaf gates             below a root gate, one per        the group's own load enable, or reset
                       register group with an enable
Line buffer words      below the step root, one per      the write pointer at that word
                       word of the updater's line
                       buffer (128)
Macro clock            ``clk``, one per ``msr_sram``     a request on any port of that macro
Capture clock          ``clk``, one per ``msr_sram``     a read started in the previous cycle,
                                                         or A_BIST_EN
BIST clock             ``pclk``, in ``msr_bist``         ``bist_en``, test enable tied low
=====================  ================================  ===========================================

Every enable is high in each cycle in which a register behind the gate
takes new data. The step root, its leaf gates and the port gate are high in
no other cycle, apart from reset. The step root's enable is the OR of the
three units' ``step_wake`` outputs, and the port gate's the OR of their
``port_wake`` outputs, which are also high in the cycle that starts a
sequence (a map read, a group entering the wait register, a phase bank word
completed). A line buffer word's gate is enabled while the write pointer is
at that word, and passes the step root's edges. The word at the pointer has
already been read into the upper tap, so a step without a shift (a push or
a corrector flush step) may write it, and the step signal's fan-out then
switches no enable between pixels. The line buffer words have no reset and
so no reset term. The port gate and the next-word and flight gates hang from
``clk`` directly, so that their registers are no later in the tree than the
rest. A root gate runs only while its group has work and stands where a
distribution buffer would be. At least 90% of core flops are gated. The
free-running ones are kept to about 100, namely the input register, the
synchronizers, the BIST sequencer and the root gates' enable logic. Operand
isolation is done only by register enables, never by gates on the multiplier
paths. The BIST clock gate has no test enable, so that scan shift never clocks
the macros' BIST ports.

6.5 Clock tree
--------------

The clock enters in the north pin channel (section 10.3) and is carried by a
built trunk to the central band, where the root gates feed the leaf gates and
their trees. Insertion delay must stay at or below 2.7 ns and skew at or below
0.6 ns at the slow corner, over every flop and macro clock pin. The budget
below is split along that path.

===============================  =============
Segment                          Slow corner
===============================  =============
Pin and trunk to the band        0.6 to 0.8 ns
Root gate                        0.3 to 0.4 ns
Leaf gate                        0.3 to 0.4 ns
Leaf tree                        0.65 to 0.95 ns
Total                            1.85 to 2.55 ns
===============================  =============

In layout each gate stage costs more than this budget: the kit's only clock
gate with a test enable, ``sg13g2_slgcp_1``, has a single drive strength and
takes about 0.5 ns, and the root gates' trees to the leaf gates take about
0.65 ns (run 006, at the clock tree stage). A leaf gate with more than 64
registers would need three buffer levels below it, and those gates came
last. The clock tree stage therefore copies every such leaf gate: each copy
is the same cell on the same clock, enable and test enable, and takes the
registers of one part of the gate's area, halved along the longer side until
no copy has more than 64, and a copied gate gets at least one part for every
600 um of its registers' box (28 copies in run 043). Every register keeps the gated
clock of its own enable. Delay buffers then balance the groups up to 0.05 ns
below the latest group's latest register, never past it. The stage times
the clock wires with the fitted clock estimate of section 11.3, so no
branch carries a fixed correction.

A leaf buffer whose registers lie more than 300 um from it gets a copy at
each group of the far registers, on the same input net, so that those
registers stay at the same tree level. Without it the interleaver's field
registers hung 760 um from their leaf buffer, whose net carried 173 fF, and
had the worst clock slew of release 1.1.

The ECO stage balances the groups again on the routed extraction. A group
whose earliest sink arrives more than 0.39 ns before the latest sink of the
design gets delay buffers at its point, one a round, while its own latest
sink stays 0.02 ns below that latest sink. Delays are only added there, so
the insertion delay stays where the routed tree put it. The goal sits
0.06 ns inside the skew of release 1.2's target, because the sign-off
extraction read run 023's skew 0.035 ns above the ECO stage's own.

The tree builder stops splitting a net once it has no more loads than its
cluster size, however far apart they are. Where a tree buffer's loads lie
more than 800 um from it (below the leaf tap and on the BIST clock), each
group of them gets a chain of repeaters, one every 400 um or less, fed from
the buffer's input net.

At the hub the trunk feeds the root gates and two taps. The leaf tap feeds
the leaf gates at the port (the macros' gates, the port gate and the front
end's step gates) and the macro wrappers' free-running registers that
stand nearer their own macro's clock pin than the hub; each of those
registers takes its delay at its own clock pin. The free tap feeds every
other free-running register, with their shared delay ahead of its tree.
The pclk registers have a tap of their own beside the BIST clock gate on
the port, with their shared delay ahead of their tree. These taps, their
trees and the gates' clock pins run whenever the clocks run, and set the
idle power (section 13). Release 1.2's first layout (run 030) also had a
tap for every free-running register nearer any macro's clock pin than the
hub, whose tree ran to all six macros beside the leaf tap's and took input
registers from the west end of the band, and its pclk registers took their
delay in each of their 13 leaf groups (run 032).

The macros' ``A_CLK`` pins are scheduled about 0.05 ns before the capture
registers, within the skew limit, because the memory read path is the
tightest (section 11.1). Release 1.0 scheduled them 0.15 ns early, and with
the lower insertion delay of release 1.1 that took the skew to 0.597 ns at
global route (run 020), while the read kept 1.39 ns of slack (run 016). The port registers are kept near the tree's mean
arrival, so the insertion delay drops out of the port budgets.

The constraints set no transition limit on the clock paths, so the flow and
the timer hold clock nets to the cells' own Liberty limits. The slew at
every register clock pin is held to 150 ps at the typical corner by the
sign-off's clock check, which is the only clock-slew figure reported.

6.6 Crossings
-------------

Every crossing between ``clk`` and ``pclk`` and every asynchronous input is
bounded by ``set_max_delay`` 9.71 ns with ``-ignore_clock_latency``, and its
hold check is cut. The crossings are listed below.

============================  ===========  ===========================================
Signal                        Direction    Scheme
============================  ===========  ===========================================
``apb_req``                   pclk to clk  two-flop synchronizer
``apb_addr``, ``apb_write``,  pclk to clk  held stable while the request is high
``apb_wdata``, ``apb_strb``
``core_ack``                  clk to pclk  two-flop synchronizer
``core_rdata``,               clk to pclk  held stable while the acknowledge is high
``core_slverr``
``core_ready``                clk to pclk  two-flop synchronizer
``bist_en``                   pin to clk   two-flop synchronizer
``bist_ready``                clk to pclk  two-flop synchronizer
``bist_go``                   pclk to clk  two-flop synchronizer
BIST read                     clk to pclk  six capture registers, clocked in every
                                           cycle during BIST, into ``u_bist/bist_dout``
``rst_n``, ``presetn``        pin          two-flop synchronizer
============================  ===========  ===========================================

The kit's Liberty has no arc from ``A_BIST_CLK`` to ``A_DOUT``. During BIST
each capture register samples ``A_DOUT`` in every ``clk`` cycle, and the BIST
read bound runs from the six capture registers to ``u_bist/bist_dout``. No
exception touches ``A_DOUT``, so the functional read path from ``A_CLK``
through ``A_DOUT`` to the capture register keeps the macro's access time
(7.7 ns at the slow corner, section 11.1) in placement, clock scheduling,
repair and sign-off.

A BIST read is taken at the ``pclk`` edge E. Its timing is derived below.

=================================================  ==============
Step                                               Time after E
=================================================  ==============
``A_DOUT`` valid                                   about 7.6 ns
Taken by the next ``clk`` edge                     by 17.3 ns
Taken by a second edge, if the first caught it     by 27.0 ns
changing
Through the crossing, at most 9.71 ns              by 36.7 ns
Sampled into ``bist_dout`` at the next ``pclk``    40.0 ns
edge
=================================================  ==============

Read data therefore appears on ``bist_dout`` after the second ``pclk`` edge
from the request (section 8.1), with 3.3 ns to spare. The read depends on
``clk`` running at its functional period during BIST.

``A_BIST_EN`` has no timing check in the kit's Liberty. Its timing is set by
the sequencer's idle cycles around every change (section 8).

7 APB and register file
=======================

Every register lives in the ``clk`` domain. The APB slave passes each
transfer to the register file by a four-phase handshake and holds PREADY low
until the result is back. The access phase takes at most 6 ``pclk`` cycles
for a register and 9 for a window access, the wait behind an offset update in
flight included, when one idle ``pclk`` cycle precedes the transfer, and one
cycle more when its setup phase follows the previous PREADY cycle at once.

7.1 Register map
----------------

The registers are 32 bits wide at word addresses. A transfer to any other
address completes with PSLVERR and has no effect. PPROT is not used. The map
is given below, and each register's bits in the interface specification.

==========  ===========  ======  ==========  ==============================================
Address     Name         Access  Reset       Content
==========  ===========  ======  ==========  ==============================================
0x000       ID           RO      0x4D535201  block identifier
0x004       CTRL         RW      0x0         [0] EN accept pixels, [1] UPD update offsets
0x008       STEP         RW      0x4         [3:0] K, 2 to 8
0x00C       KCOMMIT      RW      0x0         write [0] = 1 to commit the kernel, reads [0] pending
0x010       STATUS       RO      \-          [0] WAIT_P0, [1] DRAIN_BUSY, [2] BIST_ACTIVE, [3] KPEND
0x014       ERRORS       W1C     0x0         [0] SHORT_LINE, [1] LONG_LINE, [2] LINE_COUNT,
                                             [3] PHASE_ORDER, [4] EARLY_FRAME, [5] GAP
0x018       FRAMES       RO      0x0         [15:0] frames sent complete, wraps
0x020       KERNEL0      RW      0x0         [9:0] W(0,0), [19:10] W(0,1), [29:20] W(0,2)
0x024       KERNEL1      RW      0x0         [9:0] W(1,0), [19:10] W(1,1), [29:20] W(1,2)
0x028       KERNEL2      RW      0x0         [9:0] W(2,0), [19:10] W(2,1), [29:20] W(2,2)
0x030       MAP_PAGE     RW      0x0         [2:0] MAP (0 gain, 1 offset, 2 to 5 phase bank 0 to 3),
                                             [5:4] PAGE, word address bits 9:8
0x800-FFF   MAP_WINDOW   RW      \-          word {PAGE, PADDR[10:3]}, half PADDR[2]
                                             (0 for bits 31:0, 1 for bits 63:32)
==========  ===========  ======  ==========  ==============================================

A write to STEP with K outside 2 to 8 completes with PSLVERR and leaves STEP
as it was. PSTRB applies to every register (a byte not strobed keeps its
value) and to the map window, where it masks the write into the macro word.
STEP, CTRL.UPD and the kernel used by the pipeline are working copies. The
working STEP and CTRL.UPD are loaded from the registers at the first pixel of
every frame. The working kernel is loaded at the first pixel of the first
frame after a commit, all nine coefficients together, and KPEND then clears.
The kernel used by the lanes for a frame is therefore always the one that was
committed before that frame's first pixel.

A map window access waits for a free slot of the addressed macro (port C).
A window write to the offset map also waits while the updater holds a
read-modify-write of the same word, so an APB write lands wholly before the
update reads the word or wholly after it writes it back. A write to any other
offset word waits only for a free slot, so the wait is bounded by one pixel
group. The register file latches the address, data and direction of a
request when it first sees it. A window access with MAP 6 or 7, and any window
access while BIST is active or being entered, completes with PSLVERR and has
no effect on any memory. The other registers stay accessible during BIST.

7.2 APB handshake
-----------------

The APB slave registers a transfer in its access phase, raises a request
level and holds address, data, strobes and direction stable. The register
file synchronizes the request, performs the access once, and raises an
acknowledge with the read data and the error flag held beside it. The slave
synchronizes the acknowledge, returns the result with PREADY and drops the
request, and the register file drops the acknowledge when it sees the
request fall. The slave starts no new request until the acknowledge has
fallen.

The acknowledge is set at the clock edge at which the access takes effect
(the register update, or the port C grant of a window write), and never
without it. A transfer that completes with PSLVERR because of a core reset
has therefore had no effect.

The register file also sends a ready level. Ready is low while the core is in
reset and after it until the register file has seen the request low. While
ready is low the register file performs no access. When the slave sees ready
low, it waits one more ``pclk`` cycle and samples the acknowledge again. If it
is still low, the transfer completes with PSLVERR and no effect. A transfer
that the core acknowledged always returns what the core captured, because a
core reset clears neither the acknowledge nor the held read data. Only the
fall of the synchronized request clears them.

The slave judges ready only from the third ``pclk`` edge after it raised the
request. Its synchronized copy of ready is two edges old, and only from that
edge does it show the core's state after the request arrived. A transfer that
the core takes just after a reset would otherwise see the stale low level and
complete with PSLVERR although the access was done.

8 BIST
======

8.1 Bus
-------

The BIST bus is shared by the six macros. A write goes to every macro whose
``bist_men`` bit is set, and ``bist_sel`` picks the macro whose read data
drives ``bist_dout`` (0 gain, 1 offset, 2 to 5 phase bank 0 to 3). Read data
passes through the wrappers' capture registers (section 6.6), appears on
``bist_dout`` after the second ``pclk`` edge from the read request and is low
while BIST is off.

While ``scan_en`` is high every A_MEN, A_BIST_EN and A_BIST_MEN is held low.

8.2 Entry and exit
------------------

The macro allows no access in the cycle before and after A_BIST_EN changes.
Entry runs as follows. The register file synchronizes ``bist_en`` into the
``clk`` domain, and the frame is aborted and the lanes stop, even on a sealed
frame. The sequencer waits for two consecutive cycles in which
``front_busy``, ``drain_busy`` and the map window are all low, holds every
A_MEN low for one cycle, sets A_BIST_EN from a ``clk`` register, waits one
more cycle and raises its ready level. The ``pclk`` side synchronizes ready
and sets ``bist_go``, which enables A_BIST_MEN, so that the first access is
taken at edge E8, counting the first edge that samples ``bist_en`` high as
E0. An access presented earlier is ignored.

Exit starts when ``pclk`` samples ``bist_en`` low. ``bist_go`` and with it
A_BIST_MEN are off from that edge. The sequencer trusts its synchronized
``bist_go`` only once its synchronized ``bist_en`` has been low for three
cycles, because a ``bist_go`` set just before the pin fell can reach the core
a cycle after the pin's own synchronizer. It then clears A_BIST_EN and holds
A_MEN low for one more cycle.

The entry is timed below from E0, the first ``pclk`` edge at which
``bist_en`` is sampled high, and from s0, the ``clk`` edge at which the
sequencer leaves idle.

================================================  ========================  ====================
Step                                              Time                      Count
================================================  ========================  ====================
``bist_en`` through the ``clk`` synchronizer      s0 at most E0 + 29.1 ns   3 ``clk``
Frame aborted, lanes stopped, pixels and window   from s0
access refused
Front end, lanes and window idle two cycles       s0 + 2 or later           2 ``clk`` or more
Every A_MEN held low                              one cycle                 1 ``clk``
A_BIST_EN set from a ``clk`` register             next edge                 1 ``clk``
Idle cycle, then ready raised                     next edge                 1 ``clk``
Ready through the ``pclk`` synchronizer           two edges                 2 ``pclk``
A_BIST_MEN enabled                                at E7                     \-
First access taken                                at E8                     \-
================================================  ========================  ====================

The ``pclk`` side reads ready at E7 from a value that entered its
synchronizer at E5. Ready must therefore be raised by E5 less the 9.71 ns
bound, at most E0 + 190 ns, which leaves 16 ``clk`` cycles from s0. The
sequence takes 4 cycles when the pipeline is already idle, which leaves 12
cycles for the front end, the lanes and the window to go idle after the
abort.

The exit is timed from X0, the first ``pclk`` edge at which ``bist_en`` is
sampled low.

================================================  ========================  ====================
Step                                              Time                      Count
================================================  ========================  ====================
A_BIST_MEN enable and ``bist_dout`` cleared       at X0                     \-
``A_BIST_CLK`` stops                              no pulse at X0            \-
``bist_en`` seen low in ``clk``                   at most 3 ``clk``         3 ``clk``
``bist_en`` low three cycles, ``bist_go`` low     then                      3 ``clk``
A_BIST_EN and ready cleared                       next edge                 1 ``clk``
Every A_MEN held low                              one cycle                 1 ``clk``
Input waits for phase 0                           from then                 \-
================================================  ========================  ====================

A_BIST_EN therefore falls about 7 ``clk`` cycles (68 ns) after X0, with no
BIST access after X0 and no functional access until one cycle after the
change. The BIST clock gives no pulse at X0 because ``bist_en`` arrives within
18 ns of the previous edge, before the gate's latch opens in the low phase.

8.3 Resets and restrictions
---------------------------

A core reset can come at any time, from a watchdog or a supply monitor, so it
must not cut a BIST session. The sequencer is cleared by ``rst_n`` only in a
cycle in which its synchronized ``bist_en`` has been low for that cycle and
the three before it and its synchronized ``bist_go`` is low. This is the
condition on which the exit clears A_BIST_EN (section 8.2), so a core reset
takes effect on the sequencer at the normal exit's edge or later, and BIST
accesses carry on through it. Until then ``bist_active`` and ``func_hold``
stay high, and the pixel input, the output stream and the APB window stay off
as in any BIST session. The rest of the core is reset as in section 6.2. A
session entered while ``rst_n`` is low runs in the same way. The three-cycle history
of ``bist_en`` has no reset and is flushed by ``clk`` three cycles after the
synchronizer's output is known. At power-up, with ``bist_en`` low, the history
is known within four ``clk`` edges, but ``bist_go`` only once the APB reset
has cleared it. That is at the APB reset's P2, at most four ``pclk`` edges
(160 ns) after ``presetn`` falls, and the ``clk`` synchronizer takes the
cleared level within the 9.71 ns bound and two more edges, so the sequencer
is cleared by about 200 ns. The core reset must still hold the sequencer
then, so at power-up ``presetn`` must fall no later than ``rst_n``, and
``rst_n`` must stay low for at least 24 cycles, which holds the logic through
edge 26, at least 243 ns after the fall (section 6.2). If ``bist_en`` falls before the session is active, a core reset
clears the sequencer three cycles after the synchronized ``bist_en`` falls,
which can be before the normal exit. No BIST access is taken in such a
session.

``scan_en`` must not rise while BIST is active, because shift forces
A_BIST_EN low at once. ``bist_en`` must stay low for at least two ``pclk``
cycles between two BIST sessions, so that the ``clk`` side sees the fall.

An APB reset during BIST turns A_BIST_MEN off at the second ``pclk`` edge
after the first that samples ``presetn`` low, and leaves A_BIST_EN set. The
access presented at that edge is the last one taken, and ``bist_dout`` is
cleared there and held at zero until the slave's first active edge. After the
reset, accesses are taken again from the eighth ``pclk`` edge after the first
edge, from the third that samples ``presetn`` high on, at which ``bist_en`` is
sampled high.

9 Units
=======

Each unit's interface is given by the top level. The timing contracts
between units are these.

- ``pix_*`` from ``msr_input`` is one accepted pixel a cycle at most, with its
  row and column, after the tag check. ``frame_start`` is high with the first
  pixel of a phase 0 subframe. ``frame_abort`` is a one-cycle pulse that
  clears the frame being received in every unit, and stops the lanes only
  while their frame is not sealed. ``sweep_abort`` is a one-cycle pulse on
  ``EARLY_FRAME`` or BIST entry that stops the lanes in any case.
  ``tag_error`` bits are one-cycle pulses in the bit order of ERRORS.
- ``msr_corrector`` raises ``map_read`` with ``map_addr`` in the cycle in which
  a pixel with column mod 4 = 0 is taken. Port A is always granted, and the
  gain and offset words are in ``gain_rdata`` and ``offset_rdata`` two cycles
  later. ``cor_*`` carries each corrected pixel once, in order, in a step of
  the front end (section 9.1).
- ``msr_updater`` computes the update of pixel (r, c) when pixel (r+1, c)
  arrives, forms the delta in its next step, and writes each offset word by
  read-modify-write on port B. It holds
  ``hold_valid`` with ``hold_addr`` from the cycle after its read is granted
  through the cycle in which its write is granted. ``flush_busy`` is high
  while row 63 is still to be updated.
- ``msr_interleaver`` writes a phase bank word on port A when its fourth
  pixel arrives. ``rows3`` counts the rows of subframe 3 of the current frame
  that are complete in bank 3, from 0 to 64, and is cleared by ``frame_start``
  and ``frame_abort``.
- ``msr_deconv`` reads the phase banks on port B. A read granted in cycle t
  (``bank_gnt``) has its word in ``bank_rdata`` in cycle t+2. ``drain_busy``
  is high from the cycle in which ``rows3`` leaves 0 until the last beat of
  that frame has been sent, and ``frame_done`` pulses with that beat. The
  frame is sealed once ``rows3`` reaches 64. ``early_window`` is high while
  ``drain_busy`` is high, subframe 3 is completely written and fewer than 49
  row pairs have been sent. ``msr_input`` raises ``EARLY_FRAME`` from it.
- Port C requests from ``msr_regfile`` are held until ``win_gnt``, and the
  read word is valid in ``map_rdata`` when ``win_rvalid`` is high.
- Each front-end unit has a ``step_wake`` and a ``port_wake`` output. Each is
  high in every cycle in which a register of that unit behind the step root
  or the port gate takes new data, the cycle of a synchronous reset
  included. ``step_wake`` is high in no other cycle, and ``port_wake`` also
  while an offset update waits for its read grant. ``busy`` is high while a stage of the unit holds a valid
  pixel or delta, or a map read, an offset update or a phase bank write is
  unfinished. The line buffer, the taps and the map word registers do not
  set it. ``front_busy``, the OR of the three, is the front end's part of the
  BIST entry's idle test (section 8.2).

9.1 Front-end pipeline
----------------------

The corrector, the updater and the interleaver move in steps rather than in
cycles, so that a pixel costs the same clock edges at half rate as at full
load. A step is a cycle with ``pix_valid`` high (an accepted pixel), or one
of the flush, phantom and push steps below. In a step every stage that holds
a pixel hands it to the next one, and the pixel leaving the corrector's
fifth stage goes to the updater and the interleaver in the same cycle
(``cor_valid``). Outside steps the registers behind the step root change
only on a frame abort, at the end of the row 63 flush and in reset. The
registers of the port sequences below are the exception.

The steps of a subframe are counted below.

==================================  ==========================================
Steps                               Cause
==================================  ==========================================
4,096                               pixels taken
5                                   corrector flush after the last pixel
64                                  updater phantom row 64 (section 2.2)
1                                   updater push of the last delta
==================================  ==========================================

The flush, phantom and push steps follow the last pixel in consecutive
cycles. With the last pixel in cycle L (``pix_valid``), it leaves the
corrector in L+5, the phantom steps take L+6 to L+69, and the push in L+70
puts the last group (row 63, columns 60 to 63) into the wait register. Its
read is granted in L+71, its word is taken in L+73 and its write is granted
in L+74, since port A is idle after the subframe. ``flush_busy`` falls in
L+76, the cycle after the sequence has returned to idle. A monitor on
``flush_busy`` bound into the RTL simulation of the workload, half-rate,
slow and tags runs, which is not kept in the project, saw it fall at most 76
cycles after the last pixel of a subframe. That is 20 cycles inside the 96
of the ``GAP`` rule. With ``CTRL.UPD`` low there are no phantom or push steps
and ``flush_busy`` falls in L+7.

A pause in the pixel stream holds the pixels in flight for 16 cycles. The
input unit then raises ``stream_idle``, and the corrector and the updater
take steps until they hold no pixel or delta, so that an offset update is
written once ten more pixels have been taken after the one that completes
it, or about 26 cycles after the last pixel before a pause of 16 cycles or
more. At half rate the one-cycle gaps never reach 16 cycles.

A frame abort clears, in its own cycle, the corrector's valid flags, its
flush flag and its second read-in-flight bit, the updater's sum and group
valid flags, its wait flag, its read-modify-write sequence and its flush,
and the interleaver's subframe 3 row count. A phase bank write already
issued still lands (section 5.3). The pixel data, the line buffer, its pointers and taps and the
map word registers are kept, and no later step uses them before they are
written again. A pixel taken in the abort cycle enters the first stage as the
first pixel of the next frame.

Corrector
~~~~~~~~~

The corrector's five stages are input, two delay stages, multiply, and
add with rounding. The gain and offset words of a group are read on port A
when the group's first pixel is taken, as before, and arrive two cycles later
at any rate. They are loaded into the next-word registers in that cycle. The
current-word registers take them when the group's first pixel steps from the
second stage into the third, which is two steps after the read. When that
step falls in the cycle in which the words arrive (two steps in consecutive
cycles after the read), the current words are loaded from the read data
directly, and otherwise from the next-word registers. The multiply stage picks the
pixel's 16-bit fields from the current words by the two low column bits.

The read-to-use timing is therefore met at every rate. The next group's read
comes four steps after this one, after the current words have been loaded.
The previous group's last pixel is multiplied in the step in which the
current words are loaded, and uses the old ones.

Updater line buffer
~~~~~~~~~~~~~~~~~~~

The line buffer is an addressed store of 128 words of 16 bits, the last 128
pixels shifted in. A shift is a step with a pixel for the updater (a
corrected pixel with ``CTRL.UPD`` set, or a phantom pixel). Each shift writes
the corrector's output into the word at the write pointer W and advances W,
and only that word's gate opens. A phantom shift writes a word too, which no
update reads. Reset sets W to 0 and the read pointers to 66 and 1. With pixel (r+1, c) at the input, the
neighbours of (r, c) are the pixels taken 63 (right), 64 (centre), 65 (left)
and 128 (above) shifts earlier, which is what the earlier shift register held
in its entries 62, 63, 64 and 127. Pixel (r+1, c) itself is the one below.

Two read ports fetch the right and the above neighbour for the next shift,
at W + 66 and W + 1 modulo 128, and load them into tap registers at the
shift. The centre and left taps are the right tap delayed by one and two
shifts. A read port therefore has a whole cycle from the pointer registers
through its 128-to-1 multiplexer to its tap register, and never reads the
word being written. The edge rules of section 2.2 select the operands of the
neighbour sums and never change a tap. Row 0 takes the centre for the pixel
above, column 0 for the left pixel, column 63 for the right one, and the
phantom row for the pixel below.

The neighbour sums are registered in the shift that takes pixel (r+1, c). The
delta is formed and put into its group slot in the updater's next step, which
is the next shift or a push step. A group of four deltas waits in the wait
register until its read is granted on port B.

The read-modify-write on port B is unchanged from the cycle-timed design and
is given below. The capture register holds the word only in the cycle two
after the read grant, so the flight register takes the new word in exactly
that cycle, before a window read on port C can replace it.

=====  =========  =====================================================
Cycle  State      Action
=====  =========  =====================================================
g      idle       read requested and granted, deltas into the flight
                  register
g+1    read 1     macro read
g+2    read 2     word in the capture register, new word into the
                  flight register
g+3    write      write requested, granted when port A is idle
=====  =========  =====================================================

Port sequences
~~~~~~~~~~~~~~

Some registers change at fixed cycles after a step, set by the macros and by
port B's grants, and are clocked from the port gate or from gates of their
own on ``clk``. They are listed below.

==========================================  =====  ==========================
Registers                                   Flops  Clock
==========================================  =====  ==========================
Corrector reads in flight                   2      port gate
Corrector next-word registers               128    own gate, at the arrival
Updater sequence state and wait flag        3      port gate
Updater flight register and address         78     own gate, grant and read 2
Interleaver write requests                  4      port gate
Subframe 3 row count                        7      port gate
==========================================  =====  ==========================

At one pixel a cycle these cycles fall on steps, and the port gate passes
about one edge a pixel. At half rate they also fall between steps, and it
passes about 1.75, seven of the eight cycles of a group. Such an edge clocks
only the port gate's 16 flops, so the port gate is left out of the
equal-cost rule. The next-word and flight gates pass the same edges per
pixel at both rates.

10 Floorplan
============

10.1 Outline
------------

The outline is a rectangle 1.6 times wider than tall, set at RTL freeze from a
starting utilization of 53%, counted as the synthesized cells and the macros
over the core area. With A_cells the synthesized cell area and A_macros the
six macros' area, the core is:

.. code-block:: text

   A_macros = 6 x 784.48 x 336.46 um     = 1.584 mm2
   A_core   = (A_cells + A_macros) / 0.53
   W        = sqrt(1.6 x A_core),  H = W / 1.6
   W       >= 2,563.4 um (section 10.3)

W is rounded up to the 0.48 um site and H to the 3.78 um row. The width
bound corresponds to 0.593 mm2 of cells, against the estimate of about
0.6 mm2, so the core is about 2,563 x 1,602 um. If the cells come out smaller,
the outline still follows the formula and the pin pitch is narrowed
(section 10.3), which holds down to a width of 2,471.2 um.

At RTL freeze the synthesized netlist of the RTL of commit 5f3463d (``make synth``,
Yosys statistics of ``build/msr/1_synth_stat.txt``) holds 34,945 cells with
the six macros, 2,204,148 um2 in all. The outline follows from it as below.

.. code-block:: text

   A_core = 2,204,148 / 0.53               = 4,158,770 um2
   W      = sqrt(1.6 x 4,158,770)          = 2,579.54 um -> 2,580.00 um (5,375 sites)
   H      = 2,579.54 / 1.6                 = 1,612.21 um -> 1,614.06 um (427 rows)
   core   = 2,580.00 x 1,614.06 um         = 4,164,275 um2, 52.9% start
   die    = (2,580.00 + 2 x 10.08) x (1,614.06 + 2 x 11.34)
          = 2,600.16 x 1,636.74 um         = 4,255,786 um2

The frozen RTL of release 1.1 synthesizes to 45,616 cells with the six
macros, 2,305,961 um2 in all, which is a 55.4% start on the same core. The
outline is kept: the die area is a locked limit of the block (4,255,786
um2), the chip's floorplan holds the block's abstract, and the repair,
clock and hold cells of release 1.2 bring the final utilization back to
about that of release 1.0 (section 12).

The core is wider than the 2,563.4 um that the north row needs, so the pins
keep the two-track pitch. The channel is 2,580.00 - 3 x 784.48 - 40 =
186.56 um wide and gives 194 slots on each of Metal2 and Metal4, 388 in all
for the 323 north pins. The flow's settings (``flow/config.mk``) carry this
outline. The runs before freeze used a core of 2,563.68 x 1,602.72 um, a
53.6% start on the same netlist.

10.2 Macro placement
--------------------

The macros sit in two rows of three along the north and south edges, with
their pin edges facing a central band of logic. The placement is given below
in core coordinates, origin at the south-west corner, for the minimum core.

========  ==========  ===========  ================  ==========================
Instance  Row         Orientation  Lower-left x, um  Neighbour to the east
========  ==========  ===========  ================  ==========================
u_gain    north       R0           0                 pin channel, 170.0 um
u_phase0  north       R0           954.04            gap, 40 um
u_phase1  north       R0           1,778.52          east edge, flush
u_offset  south       MX           0                 logic, 170.0 um
u_phase2  south       MX           954.04            gap, 40 um
u_phase3  south       MX           1,778.52          east edge, flush
========  ==========  ===========  ================  ==========================

The north row lies flush with the north edge and the south row with the south
edge. The macro's signal pins are on its south edge in R0, so the north row
faces down and the mirrored south row faces up. The band between them is
1,602.1 - 2 x 336.46 = 929 um high. The corrector and updater lie at the west
end of the band between the gain and offset maps, beside the pixel input pins.
The lanes lie at the east end between the four phase banks, beside the output
pins. The register file, the APB slave and the BIST multiplexer lie in the
band below the pin channel.

10.3 Pins
---------

The pins of each edge are counted below from the top level's port list.

=========================  ======  ====================================
Group                      Pins    Edge
=========================  ======  ====================================
Pixel input                19      west, within the band
Output stream              34      east, within the band
APB4                       88      north, pin channel
BIST                       214     north, pin channel
Scan                       17      north, pin channel
Clocks and resets          4       north, pin channel
=========================  ======  ====================================

The 323 north pins go in the channel between the gain map and phase bank 0,
which takes all the spare width of the north row. Metal2 and Metal4 are the
vertical layers of the technology LEF, both at a 0.48 um pitch. At a spacing
of two tracks (0.96 um) the 170.0 um channel gives 177 slots on each layer,
354 in all, 31 more than needed. The north row needs
3 x 784.48 + 40 + 170.0 = 2,563.4 um, which is the minimum core width. If the
outline comes out narrower, the pin pitch is narrowed to one track, which
needs 162 slots on each layer in 77.8 um. The channel carries the pins' wires
on the same layers down to the band past the macros, which block Metal1 to
Metal4. The west and east pins go on Metal3 within the band.

At the mouth of the channel every north pin's wire turns towards the APB
logic or the macro pin edges, and the BIST buses turn towards all six
macros. Global routing at reserves of 0.5, 0.25, 0.1 and 0.05 on Metal2 to
Metal5 overflowed there and nowhere else (x 700 to 1,050 um, y 1,150 to
1,300 um, on the clock tree database of run 006). The floorplan therefore
puts a soft placement blockage over the band under the mouth: 150 um deep,
from 100 um west of the channel to 100 um east of it. The global placer
keeps cells out of it; the read-capture registers at the macro pin edges and
legalized repair cells may still stand there. The channel itself is closed
to the global placer in the same way. Every north pin is more than 300 um
from the band, farther than the repair's wire-length limit, so the first
repeater and the hold buffers of each pin's wire are legalized into the
channel; while the channel was closed to the detailed placer too, repair
stacked them at the mouth (892 wire buffers in the 200 x 170 um under it
after the clock tree stage of run 007).

10.4 Power grid
---------------

The standard cells are fed by Metal1 rails along the rows. The block's
supply pins are TopMetal1 straps, 2.20 um wide at a 75.60 um pitch, which
run north to south to the die edge. Each rail is joined to every TopMetal1
strap of its net by a via stack. Metal5 straps run east to west. Over every
macro they are 2.20 um wide at a 20.16 um pitch and cross the macro's Metal4
supply pins (VSS! over the full height, VDD! in the 38.8 um next to the pin
edge and VDDARRAY! over the array), so that both VDD! and VDDARRAY! are tied
to VDD. Over the band between the macro rows, Metal5 straps join the
TopMetal1 straps to each other, as given below.

========================  ==================================================
Band straps               Value
========================  ==================================================
Width                     2.20 um
Pitch                     75.60 um, one VDD and one VSS strap each
Position                  halfway between two rails, 12 pairs centred in
                          the band
Connection                TopMetal1 only
Metal5 tracks             6 a strap, 144 of the 2,240 over the band (6.4%)
========================  ==================================================

No Metal5 strap lies over a rail, because pdngen builds no via stack from a
rail to TopMetal1 through a Metal5 strap and stops with PDN-0179 (run 013).
No shape is drawn on TopMetal2, which belongs to the chip. Signals route on
Metal1 to Metal5.

10.5 Line buffer fence
----------------------

The updater's line buffer (2,048 flops and 128 word gates), its two
128-to-1 read ports with the pointers, and the tap registers are placed in
one fence for global placement. The fence's members are found from the
netlist: every register of the line buffer, the pointers and the taps, and
every logic cell in the fan-in of the tap registers back to a register
(9,453 cells, 210,830 um2 on the netlist of release 1.1). The fence lies
over the offset map, from 20 um inside its west edge to 65 um short of its
east edge, and starts six rows above the map's halo, which are left to the
capture registers and the macro gate. Its height holds the members at 55%
(30 to 730 um by 389 to 937 um). The sums, the tap shift registers and the
corrector lie north and east of it.

The fence guides global placement only. It is taken off before repair and
legalization, so repair, hold and clock buffers may stand among its cells,
and later stages treat them like any other. Left free, the placer spread
these cells over 1,600 x 440 um at about 30% density, and the read ports'
data nets ran 170 to 240 um on Metal5 (run 025).

The BIST read path, the north pins' wires and the empty east of the band
are left to the placer. Their repeaters fell with the repeater spacing of
600 um (from 2,024, 2,436 and 7,754 long-wire buffers in run 023 to 861,
1,786 and 3,192 on candidate 027e's global routes).

10.6 Fill and density
---------------------

The block meets the kit's density rules on its own, because its abstract
obstructs Metal1 to TopMetal1 over the whole outline and the chip's fill
cannot enter it. The fill stage follows the ECO stage and changes no wire.
Every gap of four sites or more in the rows takes an ``sg13g2_decap_4``,
which carries the most Activ of the kit's fillers, and the remaining gaps
take ``sg13g2_fill_2`` and ``sg13g2_fill_1``. ``sg13g2_decap_8`` is not used,
since its Metal1 comes within 0.165 um of its edge. Metal fill is then drawn
by ``density_fill`` with the platform's rules on Metal1 to TopMetal1, in the
core only, so the 10 um margin with the pins stays clear.

The platform's 2 x 5 um shapes at 1.0 um from wires left Metal2 to Metal5
at 26 to 33% of the block, against a minimum of 35%, and the band's 800 um
windows at 14 to 25% (run 036b). Metal2 to Metal5 therefore take square
shapes of 5, 2 and 1 um, as below. Fill enters the macros only on Metal5
and TopMetal1, which their obstructions leave open.

=========  ==================  ============  =============
Layer      Shapes, um          To fill, um   To wires, um
=========  ==================  ============  =============
Metal1     2 x 5               1.2           1.0
Metal2     5, 2, 1 square      0.6           0.42
Metal3     5, 2, 1 square      0.6           0.42
Metal4     5, 2, 1 square      0.8           0.6
Metal5     5, 2, 1 square      0.8           0.6
TopMetal1  10 x 5              3.0           4.9
TopMetal2  none                \-            \-
=========  ==================  ============  =============

The nets of every setup path with less than 1.0 ns of slack before fill
(218 nets on 11 paths in run 049) keep fill 2.0 um away on their own layer, and keep
it off the layers next to theirs over the wire and 0.5 um beside it
(section 11.4).

The densities of the final layout are given below, over the whole block and
over the lowest and highest of the 24 windows of 800 x 800 um that the
kit's rules step at 400 um (``scripts/density.py``, run 049). The kit's
limits over the whole layout are given in the table. In every window Activ
must lie between 25 and 65% and each of Metal1 to Metal5 between 25 and
75%.

=========  =====  =============  ==============  ============  =========
Layer      Whole  Lowest window  Highest window  Limit         Fill, mm2
=========  =====  =============  ==============  ============  =========
Activ      36.2%  35.6%          41.7%           35 to 55%     \-
GatPoly    23.1%  20.3%          29.4%           15% at least  \-
Metal1     40.8%  39.4%          44.3%           35 to 60%     0.070
Metal2     36.0%  28.1%          42.0%           35 to 60%     0.710
Metal3     36.7%  27.6%          39.4%           35 to 60%     0.547
Metal4     40.2%  25.1%          49.3%           35 to 60%     0.707
Metal5     44.2%  31.2%          49.3%           35 to 60%     1.181
TopMetal1  34.7%  32.4%          35.8%           25 to 70%     1.233
TopMetal2  0%     0%             0%              25 to 70%     none
=========  =====  =============  ==============  ============  =========

The lowest windows of Metal2 to Metal4 lie over the band at x = 800 to
1,600 um, y = 400 to 1,200 um, where the routing leaves the least room (run
049).

TopMetal2 belongs to the chip, which routes its supply straps over the
block, so the block draws nothing on it. The kit's rule of at least 25%
TopMetal2 over the whole layout (TM2.c) is therefore the chip's rule, met
only by the chip's straps and fill over the block. The block's run of record
judges the kit's main rules, as sign-off applies them to a block; the kit's
whole deck, the main, extra and density rules (``make drc-deck``), runs on
the same GDS for a release, finds TM2.c alone (run 052), and lists it as the
block's one open item, with ``scripts/topmetal2.py`` holding the block free
of TopMetal2 in its place.

10.7 Antenna protection
-----------------------

The kit's antenna rules bound the metal joined to a gate while each layer is
etched: the cumulative metal area from Metal1 up to that layer may be at
most 200 times the gate area where no protection diode is joined to the
gate, and the via rules bound the cut area likewise. A diode of over
0.16 um2 raises the limit far beyond any wire of the block, but it protects
the gate only from the layer on which the route first joins it, since the
layers above do not yet exist while the lower ones are etched. A driver's
diffusion protects in the same way.

Each SRAM input's gate lies inside the macro, behind the macro's own wire,
which its LEF gives as up to 70 of the 200 (ANTENNAMAXAREACAR, A_ADDR[5]),
and behind the Metal2 that crosses the 20 um halo, where no cell can stand.
The block therefore gives each of the 286 inputs of every macro (1,716 in
all) an ``sg13g2_antennanp`` of its own, placed in the first rows in front
of its pin, and gives each of the 384 cell inputs that the macros' read
data drive one beside it. The global-route stage places these 2,100 diodes
before routing, and legalization moved none of them more than 30.9 um from
its point (run 049). The stages that move loads to new nets after it (the
timing repair on the global routes, the buffers that the routing stage puts
at macro pins still over the ratio, and the ECO stage) add one wherever a
target has none on its net within 40 um. ``repair_antennas`` then adds
diodes where ``check_antennas`` still finds a violation on the routed wires.

The final layout's ratios are judged by ``scripts/antenna_joined.py``: the
kit's antenna deck on the final GDS, with the metal and gates of the
macros, each layer's ratio counted until a diffusion joins the gate through
it, and every gate held to the limits without diode. Run 049 has no
marker. The layout of release 1.4, whose 364 diodes were all added by
``repair_antennas``, fails it on 16 SRAM inputs at ratios of 201 to 249,
one hold buffer at 200 and one flop at 202 (run 048).

11 Timing budgets
=================

Wires are timed at each corner with the kit's nominal extraction model, its
capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one,
with the same resistance. Every flow stage estimates and extracts that way,
as sign-off does; with nominal wires the flow read a path 0.494 ns better
than sign-off (run 009).

11.1 Memory read path
---------------------

The read from a macro into its capture register is the tightest path. Its
budget at the slow corner with 5% OCV is derived below.

=======================================  ===========
Item                                     ns
=======================================  ===========
Period                                   9.71
Setup uncertainty                        \-0.29
``A_CLK`` to ``A_DOUT``, 7.3 derated     \-7.7
Setup and wire into the capture flop     \-0.4
Remaining                                1.3
Early macro clock                        \+0.05
Slack planned                            1.35
=======================================  ===========

The address and enables into the macro lose the same 0.05 ns. Their setup
is at most 0.4 ns, so they keep more than 8 ns.

11.2 Lanes and other paths
--------------------------

The lane stages and the remaining path classes are budgeted below. A cycle
leaves about 8.6 ns for logic, which is 9.71 ns less 0.29 ns of uncertainty,
about 0.45 ns of OCV and about 0.4 ns of clock-to-output and setup.

==========================================  ==============================================
Path                                        Budget
==========================================  ==============================================
Lane pre-add, four 16-bit codes to 18 bits  own register stage, about 3 ns
Lane multiply, 18-bit unsigned by 10-bit    one register stage with Booth recoding,
signed, with the reduction                  about 7.4 ns against 8.6 ns
Line buffer read port, pointer to tap       one cycle, registered pointers, about 4.5 ns
                                            of fan-out and 7 multiplexer levels
Line buffer word gate enables               step condition and pointer decode, about
                                            2.5 ns, against a gate clock about 0.7 ns
                                            ahead of the flops
Every other register-to-register path       9.71 - 0.29 ns, scan mux included, within 5%
                                            at placement
Crossings, BIST read included               ``set_max_delay`` 9.71 ns (section 6.6)
Pixel input                                 3.9 ns input delay, 5.5 ns left inside
Output stream                               4.9 ns output delay, 4.5 ns left inside
APB, BIST, scan                             18 ns in and out, 21.7 ns left inside
==========================================  ==============================================

Pre-add, multiply and final add in one stage would take about 8.2 ns before
OCV, so the pre-add has its own stage.

The first placement, at ``LANES`` = 2 with ideal clocks, met ``clk`` with
0.42 ns of slack on the path from the window's edge selects into the pre-add.
With one lane a 2:1 multiplexer, which picks the even or the odd window rows
and whose select drives 400 bits, sits on the same path, so that path must be
checked again at the first placement with ``LANES`` = 1.

11.3 Wire estimates
-------------------

The placement estimate and the global-route estimate are fitted to the
routed extraction of run 023, where the platform's values read the read
ports 1.5 ns fast and the deconvolution's clock branch 0.19 ns slow
(runs 025 and 027). The global route takes each layer's capacitance from
the fit over single-layer nets, and the clock wires of both estimates take
the resistance and capacitance whose arrivals came nearest the routed clock.
Both are given below.

==============================  ==================  ==================
Estimate                        Platform            Fitted
==============================  ==================  ==================
Metal2, fF/um                   0.169               0.068
Metal3, fF/um                   0.183               0.134
Metal4, fF/um                   0.166               0.157
Metal5, fF/um                   0.086               0.183
Clock wire, ohm/um              2.49                0.746
Clock wire, fF/um               0.145               0.174
==============================  ==================  ==================

Metal5 lies under the TopMetal1 straps, which cover the core, and carries
the most capacitance a micron. The values are typical and scale by corner
as above. Signal wires at placement keep the platform's estimate.

The global-route stage repairs setup up to 0.9 ns, the gap that remained
between its estimate and the routed wires in run 028. The ECO stage
extracts the routed wires, repairs setup up to 0.35 ns and hold up to
0.10 ns on them, and mends each slew miss at its driver: a buffer that
drives the pin becomes an ``sg13g2_buf_8`` in its place, and any other
driver gets one beside it for that pin. Run 033's routed database had one
such miss, a macro data pin 415 um from an ``sg13g2_buf_2`` that the
global-route stage's repair had put in (0.779 ns against 0.595 ns).
Capacitance misses are reported and left.

11.4 Fill capacitance
---------------------

The extraction skips fill shapes, so sign-off's timing leaves the fill out.
Its cost is measured instead by ``scripts/fill_cost.tcl``, which extracts
the final layout once as it is and once with every fill shape as a grounded
wire, the upper bound of floating fill, and times both at the slow and fast
corners. With the fill of section 10.6 but no keep-out, grounded fill cost
up to 0.47 ns on the lane's pre-add paths, whose weak drivers see long nets,
and left 0.141 ns of setup (run 036e). The keep-out around the nets of the
paths under 1.0 ns (18,315 fill shapes cleared in run 049) bounds the cost
as below, on the layout of run 049.

====================================  ============  ==================  ========
Figure                                Without fill  With grounded fill  Target
====================================  ============  ==================  ========
Setup, func, slow corner              +0.381 ns     +0.355 ns           0.170 ns
Hold, func, fast corner               +0.101 ns     +0.099 ns           0.082 ns
Hold, shift, fast corner              +0.101 ns     +0.099 ns           0.082 ns
``clk`` insertion delay, slow corner  2.449 ns      2.477 ns            2.650 ns
``clk`` skew, slow corner             0.259 ns      0.269 ns            0.454 ns
====================================  ============  ==================  ========

The largest cost among the 20 worst setup endpoints, 0.161 ns, is on the
lane's products (0.347 ns in release 1.4, 0.209 ns on the register file's
read data in release 1.3). The keep-out guards only the worst path to each
endpoint, and the cause of that cost was not traced further. The targets
are release 1.3's own and are held by the check.

12 Size
=======

The size estimate below was made for two lanes. The limits cap synthesis at
twice the planned total.

================================================  ======  ======
Part                                              Flops   Cells
================================================  ======  ======
Updater line buffer and datapath                  2,400   4,000
Corrector, interleaver, input                     600     2,500
Deconvolution fetch and window                    1,200   2,500
Two lanes (18 multipliers, adder trees)           1,200   15,000
Capture registers, BIST mux, register file, APB   800     3,500
Clock gates, buffers, repair                      \-      3,500
Total                                             6,200   31,000
================================================  ======  ======

Every flop's ``RESET_B`` is tied high. Shared tie cells of fanout 8 add about
800 cells, and one tie a flop would add 6,200. ``LANES`` takes the value whose
placed cell count, ties included, is nearest 31,000. By this rule
``LANES`` = 1, the default of ``msr``. The counts for both values are kept in
the run records.

The final layout at ``LANES`` = 1 holds the placed cells below, counted by
``scripts/cell_count.tcl`` on the final database of run 049 (release 1.5).
Fill cells and the six macros are not counted. The counts of release 1.4
(run 043), release 1.2 (run 034, which release 1.3 keeps), release 1.1 (run
023) and release 1.0 (run 016) are given beside them.

================================================  ======  ============  ======  ======  ======  ======
Part                                              Cells   Area, um2     1.4     1.2     1.1     1.0
================================================  ======  ============  ======  ======  ======  ======
Logic from synthesis, 7,136 flops included        36,067  752,472       36,067  36,158  36,158  28,424
Repair buffers (wires, fanout, ports)             9,917   115,358       9,917   9,851   17,506  14,429
Hold buffers (delay cells)                        607     9,912         591     615     716     745
Clock tree buffers                                3,787   66,509        3,787   3,928   3,929   3,406
Clock gates                                       231     7,125         231     232     233     131
Tie cells                                         899     6,525         899     899     899     871
Antenna diodes                                    2,396   13,042        364     431     110     75
Total                                             53,904  970,942       51,856  52,114  59,551  48,081
================================================  ======  ============  ======  ======  ======  ======

The logic alone is 36,067 cells against the estimate of 31,000. Release 1.1
added about 7,700 logic cells, most of them the line buffer's two read
ports (128-to-1 multiplexers of 16 bits). Most of the excess over the
estimate is buffers: the die is 2.6 mm wide, the north pins' wires and the
BIST buses run more than 600 um to the band and across it, and the kit's
fanout limit of 8 binds every net. In release 1.2 the repair buffers fell
from 17,506 to 9,851, since each repair stage no longer splits wires at
300 um and the line buffer is placed compact (runs 025 and 027). Release
1.5 gives every SRAM input and every cell input on the macros' read data a
diode of its own (section 10.7): 2,107 of the 2,396 diodes, the rest added
by ``repair_antennas`` on the routed wires. The estimate allowed 3,500
cells for clock gates, buffers and repair, where the layout holds 17,837,
the diodes among them. The outline of release 1.0 is kept,
and the final utilization, cells and macros over the core, is 61.3%
(61.1% in release 1.4, 63.8% in release 1.1, 60.8% in release 1.0).

13 Power
========

13.1 Targets
------------

Idle standard-cell power must be at most 15% of full load, and half pixel
rate, averaged over a frame, at most 82% of full load, at the slow corner.
Full load is one pixel a cycle with the 8,704-cycle settle gap, and idle is
clocks running with no pixels.

Half pixel rate keeps the settle gap, so a frame takes
4 x (8,192 + 8,704) = 67,584 cycles against 51,200. The work per frame is the
same, so with the idle share r of full-load power:

.. code-block:: text

   P_half / P_full = r + (1 - r) x 51,200 / 67,584 = r + 0.758 x (1 - r)
   P_half / P_full <= 0.82   when   r <= 0.257

Half rate therefore passes whenever idle is at most about 25%, provided that a
pixel costs the same at both rates. In release 1.0 it did not: the half-rate
ratio was 81.5% against the 78.0% that its idle share of 9.3% gives, because
the front-end root gate passed 1.98 times as many clock edges per pixel at
half rate as at full load, and the corrector's word gate 1.25 times (run 012).
The corrector's pipeline moved in every cycle, so at half rate a pixel was
somewhere in flight in every cycle and the root gate stayed open. The
stepped front end (section 9.1) opens the step root only in steps, and
leaves to the port gate the cycle-timed registers, whose clock load is small.

At full load the updater's line buffer took most of the front end's power in
release 1.0. It was a shift register of 2,048 flops behind eight gates (32
with their copies), all of which were clocked and most of which toggled at every pixel,
where one 16-bit word is new. Its registers were 6.05 of 19.1 mW in run 012,
and the clock buffers below its gates a large share of the 5.6 mW of clock
network. The addressed store clocks 16 flops and 4 tap registers of 16 bits a
pixel, and the corrector's word registers are loaded once a group instead of
shifted at every pixel.

Release 1.1 sets its own targets below, at the slow corner, measured by the
power check on the final layout with the testbench's idle, half-rate and
full-load runs.

==========================================  ============  ============
Figure                                      Release 1.0   Release 1.1
==========================================  ============  ============
Standard cells at full load                 18.87 mW      15.0 mW or less
Half rate against full load                 81.5%         80% or less
Idle against full load                      9.3%          15% or less
==========================================  ============  ============

With idle unchanged at about 1.75 mW, a full load of 13 mW puts idle at 13.5%
of it, and half rate at 79.1% if a pixel costs the same at both rates. The
80% target then leaves about one point for the port gate and for the data
and control nets, which switch twice per pixel at half rate. The idle limit
of 15% also sets a floor on full load: at 1.75 mW of idle it fails below
11.7 mW, so idle power must fall with any further saving at full load. The
specification's limits of 15% and 82% stay the sign-off limits, and the
release targets are judged on the same power check's figures.

Release 1.1's final layout (run 023) gives 14.36 mW of standard-cell power
at full load, idle at 12.1% and half rate at 80.4% of it, at the slow
corner. Full load and idle meet the release's targets, and half rate misses
80% by 0.4 points. With idle at 12.1%, equal cost per pixel would give
78.7%. The step root and its gates pass the same clock edges per pixel at
both rates, and the rest lies in the port gate's clock, the pixel valid
nets, which switch in every cycle at half rate, and the offset map's port
logic, whose accesses run back to back at full load and stand apart at half
rate (runs 018 to 021).

Release 1.2's first layout (run 030) gave 14.00 mW at full load, idle at
13.7% and half rate at 80.6%. Full load fell by 0.36 mW, most of it in the
repair buffers (2.21 to 1.47 mW), while idle rose by 0.18 mW to 1.91 mW,
so the idle share grew and half rate rose by 0.2 points. The rise lay in
the clock network that runs in idle: a tree for the free-running
registers near the macros that reached all six macros beside the leaf
tap's and took input registers from the west end of the band, and far-load
chains below the leaf tap (run 032). With the taps of section 6.5, release
1.2's layout of record (run 034) gives 13.73 mW at full load, idle at 12.0%
(1.65 mW) and half rate at 80.2%; that network draws 1.08 mW in idle
against 1.35 mW in run 030. With idle at 12.0%, equal cost per pixel would
give 78.7%. Release 1.3's fill added leakage alone (13.75 mW, run 036), and
release 1.4's layout (run 043) gives 13.65 mW at full load, idle at 12.1%
and half rate at 80.2%. Release 1.5's layout (run 050), with its diodes,
gives 13.67 mW at full load, idle at 12.1% and half rate at 80.2%.

13.2 IR drop
------------

Static IR drop must stay at or below 3% per rail with the full-load workload's
power, which is 32 mV at the slow corner's 1.08 V. The estimate below takes
TopMetal1 straps of 2.2 um at a 75.6 um pitch, fed at both ends.

========================================================  ===========
Item                                                      Estimate
========================================================  ===========
Macro power over a frame, 24,576 reads of 68 pJ and       4.8 mW
8,192 writes of 86 pJ in 497 us
Standard cells at full load                               3.6 to 5.7 mW
Current at 1.08 V                                         about 10 mA
One TopMetal1 strap, 1,602 um, 0.021 ohm per square       15.3 ohm
Drop in a strap carrying 1/33 of the current              about 0.6 mV
========================================================  ===========

The rails and via stacks between straps add far less. Peak load (subframe 3
with the drain, about 30 mW) gives under 5 mV, so the grid keeps a wide
margin. These figures were estimates. On the final layout of release 1.1
(run 023) the standard cells take 14.4 mW and the macros 0.72 mW at full
load at the slow corner, about 14 mA at 1.08 V, and sign-off measures a
static drop of 0.060% on VSS (0.65 mV) and 0.065% on VDD (0.71 mV), with the
grid fed at every TopMetal1 pin shape.
