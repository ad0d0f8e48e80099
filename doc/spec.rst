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
Lanes (``LANES``)              1 or 2, one output pixel a cycle each
Memories                       six RM_IHPSG13_1P_1024x64_c2_bm_bist
Core clock ``clk``             9.71 ns (103 MHz)
APB clock ``pclk``             40 ns, asynchronous to ``clk``
=============================  =================================================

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
carries its phase on ``in_phase``. ``in_line`` marks the first pixel of every
other line. Pixels arrive in raster order, 64 lines of 64 pixels.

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
except for ``GAP``.

===============  ===================================================================
Bit              Cause
===============  ===================================================================
``SHORT_LINE``   ``in_line`` or ``in_frame`` before the 64th pixel of a line
``LONG_LINE``    a 65th pixel in a line, without ``in_line``
``LINE_COUNT``   ``in_frame`` after fewer than 64 complete lines, or a pixel after
                 the 64th line other than an ``in_frame``
``PHASE_ORDER``  ``in_frame`` with a phase other than the one expected next
``EARLY_FRAME``  a phase 0 subframe starts while the lanes still drain the last frame
``GAP``          ``in_frame`` while the updater still works on row 63
===============  ===================================================================

4 Output
========

The lanes sweep the frame in row pairs. Beat n of a frame carries pixel
(2i, c) in ``out_data[15:0]`` and pixel (2i+1, c) in ``out_data[31:16]``, for
row pair i = n / 128 and column c = n mod 128. ``out_frame`` is high on beat
0. With two lanes a beat can come every cycle, with one lane every second
cycle.

Row pair i starts only once row min(i+1, 63) of subframe 3 of the same frame
is in phase bank 3. The lanes hold ``out_valid`` low while they wait, so a slow
or paused input never lets them read a row before it is written.

5 Memories and port schedule
============================

5.1 Macros
----------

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
arrives, 62.5% in all. Port C is left at least one cycle in four on every
macro.

5.3 Frame abort
---------------

A tag error, ``CTRL.EN`` falling, BIST entry and a core reset abort the
current frame. The lanes stop at once, drop the beats that remain, clear the
row interlock and restart at row pair 0 with the next frame, whose first beat
carries ``out_frame``. A frame that ends early is therefore shorter than 8,192
beats, and the formatter discards it.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

=======  =======  ===================  ===========================================
Clock    Port     Period               Domain
=======  =======  ===================  ===========================================
clk      clk      9.71 ns (func)       datapath, register file, macros' A_CLK
                  40 ns (shift)
pclk     pclk     40 ns                APB slave, BIST access (A_BIST_CLK)
=======  =======  ===================  ===========================================

6.2 Resets
----------

``rst_n`` and ``presetn`` are active low. Each is asserted asynchronously at
a two-flop synchronizer and released on its own clock. The logic behind it
uses the synchronized reset synchronously, and every clock gate is enabled
while its reset is active.

A core reset (``rst_n``) clears the input, the pipeline, the lanes, the
register file and the BIST sequencer, and leaves the maps as they are. Pixels
are dropped during it. An APB reset (``presetn``) clears the APB slave and the
``pclk`` side of BIST.

The minimum length of ``rst_n`` is 8 ``clk`` cycles, and of ``presetn`` 4
``pclk`` cycles.

7 APB and register file
=======================

Every register lives in the ``clk`` domain. The APB slave passes each
transfer to the register file by a four-phase handshake and holds PREADY low
until the result is back, so a transfer takes about six ``pclk`` cycles.

7.1 Register map
----------------

The registers are 32 bits wide at word addresses. A transfer to any other
address completes with PSLVERR and has no effect. PPROT is not used.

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
update reads the word or wholly after it writes it back. A window access with
MAP 6 or 7, and any window access while BIST is active or being entered,
completes with PSLVERR and has no effect on any memory.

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

The register file also sends a ready level. Ready is low while the core is in
reset and after it until the register file has seen the request low. When
the slave sees ready low, it waits one more ``pclk`` cycle and samples the
acknowledge again. If it is still low, the transfer completes with PSLVERR
and no effect. A transfer that the core acknowledged always returns what the
core captured, because a core reset clears neither the acknowledge nor the
held read data. Only the fall of the synchronized request clears them.

8 BIST
======

The BIST bus is shared by the six macros. A write goes to every macro whose
``bist_men`` bit is set, and ``bist_sel`` picks the macro whose read data
drives ``bist_dout`` (0 gain, 1 offset, 2 to 5 phase bank 0 to 3). Read data
appears on ``bist_dout`` after the second ``pclk`` edge from the read request
and is low while BIST is off.

The macro allows no access in the cycle before and after A_BIST_EN changes.
Entry runs as follows. The register file synchronizes ``bist_en`` into the
``clk`` domain, aborts the frame, waits until the pipeline has no memory
access left, holds every A_MEN low for one cycle, sets A_BIST_EN from a
``clk`` register, waits one more cycle and raises its ready level. The
``pclk`` side synchronizes ready and enables A_BIST_MEN from a ``pclk``
register. Accesses are taken from the eighth ``pclk`` rising edge after the
first one at which ``bist_en`` is sampled high. An access presented earlier is
ignored. Exit starts when ``pclk`` samples ``bist_en`` low. A_BIST_MEN is off
from that edge, and the sequencer clears A_BIST_EN only after it has seen the
``pclk`` side's enable fall, then holds A_MEN low for one more cycle.

While ``scan_en`` is high every A_MEN, A_BIST_EN and A_BIST_MEN is held low.

9 Units
=======

Each unit's interface is given by the top level. The timing contracts
between units are these.

- ``pix_*`` from ``msr_input`` is one accepted pixel a cycle at most, with its
  row and column, after the tag check. ``frame_start`` is high with the first
  pixel of a phase 0 subframe. ``frame_abort`` is a one-cycle pulse that
  clears the frame in every unit. ``tag_error`` bits are one-cycle pulses in
  the bit order of ERRORS.
- ``msr_corrector`` raises ``map_read`` with ``map_addr`` in the cycle in which
  a pixel with column mod 4 = 0 is taken. Port A is always granted, and the
  gain and offset words are in ``gain_rdata`` and ``offset_rdata`` two cycles
  later. ``cor_*`` carries each corrected pixel once, in order.
- ``msr_updater`` computes the update of pixel (r, c) when pixel (r+1, c)
  arrives and writes each offset word by read-modify-write on port B. It holds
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
  that frame has been sent, and ``frame_done`` pulses with that beat.
- Port C requests from ``msr_regfile`` are held until ``win_gnt``, and the
  read word is valid in ``map_rdata`` when ``win_rvalid`` is high.
- Every ``wake`` output is high in each cycle in which a register of that unit
  may change, the cycle of a synchronous reset included. The front-end root
  clock gate runs while any of them or ``pix_valid`` is high.
