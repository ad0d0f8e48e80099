==========================================
Embroidery-MSR interface
==========================================

1 Ports
=======

The block ``msr`` takes raw pixels at the west edge, sends the sharpened frame
at the east edge and is configured and tested through the north edge. Every
port is listed below. Budgets are the external delays that the constraints
assume, counted from the clock's mean arrival at the port registers.

==============  =====  ===  ======  =====  ===================  ==========================================
Port            Width  Dir  Clock   Edge   Budget               Function
==============  =====  ===  ======  =====  ===================  ==========================================
``clk``         1      in   \-      north  \-                   core clock, 9.71 ns, 40 ns in shift
``pclk``        1      in   \-      north  \-                   APB and BIST clock, 40 ns
``rst_n``       1      in   async   north  18 ns                core reset, active low
``presetn``     1      in   async   north  18 ns                APB reset, active low
``in_valid``    1      in   clk     west   3.9 ns in            pixel present
``in_data``     14     in   clk     west   3.9 ns in            raw pixel x, unsigned
``in_frame``    1      in   clk     west   3.9 ns in            first pixel of a subframe
``in_line``     1      in   clk     west   3.9 ns in            first pixel of each line after the first
``in_phase``    2      in   clk     west   3.9 ns in            subframe phase, read with ``in_frame``
``out_valid``   1      out  clk     east   4.9 ns out, 50 fF    beat present
``out_frame``   1      out  clk     east   4.9 ns out, 50 fF    first beat of a frame
``out_data``    32     out  clk     east   4.9 ns out, 50 fF    two pixels, Q14.2
``psel``        1      in   pclk    north  18 ns in             APB select
``penable``     1      in   pclk    north  18 ns in             APB access phase
``pwrite``      1      in   pclk    north  18 ns in             APB direction
``paddr``       12     in   pclk    north  18 ns in             byte address
``pwdata``      32     in   pclk    north  18 ns in             write data
``pstrb``       4      in   pclk    north  18 ns in             write byte strobes
``pprot``       3      in   pclk    north  18 ns in             not used
``prdata``      32     out  pclk    north  18 ns out, 20 fF     read data
``pready``      1      out  pclk    north  18 ns out, 20 fF     transfer complete
``pslverr``     1      out  pclk    north  18 ns out, 20 fF     transfer error
``bist_en``     1      in   pclk    north  18 ns in             BIST mode
``bist_men``    6      in   pclk    north  18 ns in             macro enables, bit 0 gain, 1 offset,
                                                                2 to 5 phase bank 0 to 3
``bist_wen``    1      in   pclk    north  18 ns in             BIST write
``bist_ren``    1      in   pclk    north  18 ns in             BIST read
``bist_addr``   10     in   pclk    north  18 ns in             word address
``bist_din``    64     in   pclk    north  18 ns in             write data
``bist_bm``     64     in   pclk    north  18 ns in             write bit mask
``bist_sel``    3      in   pclk    north  18 ns in             read multiplexer select, coded as
                                                                ``bist_men``'s bit number
``bist_dout``   64     out  pclk    north  18 ns out, 20 fF     read data
``scan_en``     1      in   both    north  18 ns in             scan shift
``scan_in``     8      in   both    north  18 ns in             chain inputs, chain 7 on ``pclk``
``scan_out``    8      out  both    north  18 ns out, 20 fF     chain outputs, chain 7 on ``pclk``
==============  =====  ===  ======  =====  ===================  ==========================================

The minimum reset lengths are 8 ``clk`` cycles for ``rst_n`` and 6 ``pclk``
cycles for ``presetn``. At power-up both resets are applied, ``presetn``
falling no later than ``rst_n``, and ``rst_n`` stays low for at least 24
``clk`` cycles. Each reset pin is sampled on its own clock, and takes effect
at the second edge after the first edge that samples it low (section 6).

2 Pixel input
=============

A pixel is taken in every ``clk`` cycle with ``in_valid`` high, and the other
inputs are read only then. There is no back-pressure. A subframe is 64 lines
of 64 pixels in raster order. Its first pixel carries ``in_frame`` and the
phase on ``in_phase``, and the first pixel of each later line carries
``in_line``. ``in_line`` is ignored on a pixel with ``in_frame``. The arithmetic
and the tag errors are those of the specification, sections 2 and 3.

The input must meet the timing below. A shorter gap raises the error named,
unless the design has already finished the work that the gap covers.

=================================================  ===================  ===============
Rule                                               Minimum              Otherwise
=================================================  ===================  ===============
Last pixel of a subframe to the next ``in_frame``  96 cycles            ``GAP``
Last pixel of subframe 3 to the next phase 0       6,272 beats of that  ``EARLY_FRAME``
``in_frame``                                       frame sent
=================================================  ===================  ===============

The second rule counts the beats of the frame on the output, up to and
including the cycle in which the phase 0 ``in_frame`` is on the input. With
one lane at full rate it is met from 8,598 idle cycles after the last pixel of
subframe 3, and the settle gap of 8,704 cycles meets it. A start within two
cycles of the boundary may or may not raise ``EARLY_FRAME``, which is free.
The rule applies only while the lanes send a frame whose subframe 3 is
complete. A start that raises ``EARLY_FRAME`` still starts the new frame,
unless it also raises ``GAP``. After an ``in_frame`` that raised ``GAP``, an
``in_frame`` in the next cycle may raise ``GAP`` again, which is free.

A frame is accepted only from a phase 0 subframe, and only while ``CTRL.EN``
is high. Pixels are dropped without an error while ``CTRL.EN`` is low, during
a core reset, during BIST and while the input waits for phase 0
(``STATUS.WAIT_P0``).

3 Output stream
===============

The lanes send one frame of 8,192 beats after each complete set of four
subframes. ``out_valid`` is high for one cycle per beat, and ``out_frame`` is
high only with the first beat of a frame. Beat n carries pixel (2i, c) in
``out_data[15:0]`` and pixel (2i+1, c) in ``out_data[31:16]``, with row pair
i = n / 128 and column c = n mod 128.

The block is built with one lane (``LANES`` = 1), so two beats are never in
consecutive cycles. ``out_valid`` is also low while the row interlock waits
for subframe 3. ``out_data`` holds the last beat while ``out_valid`` is low
and is zero after a core reset. ``out_frame`` is low whenever ``out_valid`` is
low.

The last beat of a full-rate frame comes at most 12,800 cycles after the last
pixel of subframe 3. This is longer than the settle gap, so the next frame's
subframe 0 arrives while the lanes still send. A frame whose subframe 3 is
complete is sent in full whatever happens to the frame being received, except
on ``EARLY_FRAME``, BIST entry and a core reset. Within 16 cycles of the last
pixel of subframe 3, whether an abort stops the frame is free. The next frame
is sent only after its last beat.

A frame whose subframe 3 is not yet complete stops at once on any abort, and
a complete one on the three exceptions above. A frame that stops at once
sends no beat later than two cycles after the pixel that stops it, and none
after the CTRL write that clears EN completes. A frame stopped this way is
shorter than 8,192 beats and is not counted in FRAMES, and the next frame
starts with ``out_frame``.

A build with ``LANES`` = 2 can send beats in consecutive cycles, and its last
beat comes at most 4,608 cycles after the last pixel of subframe 3.

4 Registers
===========

The registers are 32 bits wide at word addresses in the ``clk`` domain. Bits
not listed read as zero and ignore writes. An address not listed, or one with
PADDR[1:0] not zero, completes with PSLVERR and has no effect. A write to a
read-only register completes normally and has no effect. PSTRB masks
each byte of every write, and a byte not strobed keeps its value. PPROT is
not used. The access phase takes at most 6 ``pclk`` cycles for a register
and 9 for a window access, the wait behind an offset update in flight
included, when one idle ``pclk`` cycle precedes the transfer, and one cycle
more when its setup phase follows the previous PREADY cycle at once.

4.1 ID (0x000)
--------------

The block identifier is fixed.

=====  ====  ======  ==========  =====================
Bits   Name  Access  Reset       Function
=====  ====  ======  ==========  =====================
31:0   ID    RO      0x4D535201  block identifier
=====  ====  ======  ==========  =====================

4.2 CTRL (0x004)
----------------

CTRL enables the input and the offset update.

=====  ====  ======  =====  ===================================================
Bits   Name  Access  Reset  Function
=====  ====  ======  =====  ===================================================
0      EN    RW      0      accept pixels. Falling aborts the frame, rising
                            makes the input wait for phase 0
1      UPD   RW      0      update the offset map, taken at each frame's first
                            pixel
=====  ====  ======  =====  ===================================================

4.3 STEP (0x008)
----------------

STEP holds the update's shift k.

=====  ====  ======  =====  ===================================================
Bits   Name  Access  Reset  Function
=====  ====  ======  =====  ===================================================
3:0    K     RW      4      shift k, 2 to 8, taken at each frame's first pixel
=====  ====  ======  =====  ===================================================

A write that would leave K outside 2 to 8 completes with PSLVERR and leaves
STEP as it was. A write with PSTRB[0] low changes nothing and completes
normally.

4.4 KCOMMIT (0x00C)
-------------------

KCOMMIT hands the kernel registers to the lanes.

=====  =======  ======  =====  ================================================
Bits   Name     Access  Reset  Function
=====  =======  ======  =====  ================================================
0      COMMIT   RW      0      write 1 to commit, reads 1 while the commit is
                               pending. Writing 0 has no effect
=====  =======  ======  =====  ================================================

At the first pixel of the first frame after a commit, the lanes load all nine
coefficients from KERNEL0 to KERNEL2 as they are at that moment, and the
pending bit clears. A second commit while one is pending changes nothing.
After a core reset the lanes use a kernel of zeros until the first commit.

4.5 STATUS (0x010)
------------------

STATUS shows the state of the input, the lanes, BIST and the kernel commit.

=====  ===========  ======  =====  ============================================
Bits   Name         Access  Reset  Function
=====  ===========  ======  =====  ============================================
0      WAIT_P0      RO      1      the input drops pixels until a phase 0
                                   subframe starts (after a reset, BIST,
                                   CTRL.EN low or a tag error)
1      DRAIN_BUSY   RO      0      the lanes are sending a frame, from the
                                   first row of subframe 3 in phase bank 3
                                   until the frame's last beat or its stop
2      BIST_ACTIVE  RO      0      BIST is being entered, active or being left
3      KPEND        RO      0      a kernel commit is pending
=====  ===========  ======  =====  ============================================

4.6 ERRORS (0x014)
------------------

ERRORS holds the sticky tag errors. A bit is set by its error and cleared by
writing 1 to it. An error in the same cycle as the write that clears its bit
leaves the bit set.

=====  ============  ======  =====  ==============================================
Bits   Name          Access  Reset  Function
=====  ============  ======  =====  ==============================================
0      SHORT_LINE    W1C     0      a line ended before its 64th pixel
1      LONG_LINE     W1C     0      a line had a 65th pixel
2      LINE_COUNT    W1C     0      a subframe had other than 64 lines
3      PHASE_ORDER   W1C     0      a subframe came with an unexpected phase
4      EARLY_FRAME   W1C     0      a phase 0 subframe started too early after
                                    the last frame (section 2)
5      GAP           W1C     0      a subframe started during the row 63 update
=====  ============  ======  =====  ==============================================

4.7 FRAMES (0x018)
------------------

FRAMES counts the frames sent complete. Aborted frames are not counted.

=====  ======  ======  =====  ================================================
Bits   Name    Access  Reset  Function
=====  ======  ======  =====  ================================================
15:0   COUNT   RO      0      incremented with the last beat of a frame, wraps
=====  ======  ======  =====  ================================================

ERRORS, WAIT_P0 and KPEND show a pixel's event within three ``clk`` cycles,
and DRAIN_BUSY and FRAMES the last beat within one.

4.8 KERNEL0 to KERNEL2 (0x020, 0x024, 0x028)
--------------------------------------------

KERNELu holds the three coefficients of row distance u. Each is signed Q1.9.

=====  =======  ======  =====  ================================================
Bits   Name     Access  Reset  Function
=====  =======  ======  =====  ================================================
9:0    W(u,0)   RW      0      coefficient at column distance 0
19:10  W(u,1)   RW      0      coefficient at column distance 1
29:20  W(u,2)   RW      0      coefficient at column distance 2
=====  =======  ======  =====  ================================================

A write changes the register at once and the lanes only at the next commit.

4.9 MAP_PAGE (0x030)
--------------------

MAP_PAGE selects the macro and the quarter of it that the window shows.

=====  ======  ======  =====  ================================================
Bits   Name    Access  Reset  Function
=====  ======  ======  =====  ================================================
2:0    MAP     RW      0      0 gain, 1 offset, 2 to 5 phase bank 0 to 3
5:4    PAGE    RW      0      word address bits 9:8
=====  ======  ======  =====  ================================================

4.10 MAP_WINDOW (0x800 to 0xFFF)
--------------------------------

The window reaches 256 words of the selected macro. The word address is
{PAGE, PADDR[10:3]}, and PADDR[2] picks bits 31:0 (0) or 63:32 (1) of the
64-bit word.

=====  ======  ======  =====  ================================================
Bits   Name    Access  Reset  Function
=====  ======  ======  =====  ================================================
31:0   DATA    RW      \-     half of the macro word. A write masks the other
                              half and every byte not strobed
=====  ======  ======  =====  ================================================

A window access with MAP 6 or 7 completes with PSLVERR and has no effect. The
two halves of a word are read by two transfers, so the pipeline can change
the word between them.

5 Requests that meet
====================

Where two requests can reach one address or resource, the outcome is given
below. "Free" means that either order can occur and the testbench must accept
both.

==================================  ===================================================================
Case                                Outcome
==================================  ===================================================================
APB window and pipeline on the      The corrector's read goes first. The APB access takes the next free
gain map                            slot. Which pixel group first sees a written gain word is free.
APB window and pipeline on the      Corrector and updater go first. A write to a word whose update is
offset map                          in flight waits until the update has written it back, so it lands
                                    wholly before the update's read or wholly after its write, and an
                                    APB write that lands after an update's read is never lost. Which
                                    of the two happens is free. Writes to other words and all reads
                                    wait at most one pixel group for a slot.
APB window and pipeline on a        Interleaver and lanes go first. A read returns the bank as it is at
phase bank                          its slot. A write during a frame changes the output if it lands
                                    before the lanes fetch the word, which is free. A group of four
                                    pixels is in its bank once five more pixels have been taken after
                                    its last pixel, or about 22 cycles after the last pixel before a
                                    pause.
KERNEL writes during a frame        Read back at once. The lanes change only at the first pixel of the
                                    first frame after a commit. Whether a write or commit that
                                    completes within a few cycles of that pixel is included is free.
STEP and CTRL.UPD writes during     Read back at once, used from the next frame's first pixel.
a frame
CTRL.EN cleared during a frame      The frame being received is aborted and later pixels are dropped.
Tag error or CTRL.EN cleared while  The frame being received is aborted. A previous frame whose
the lanes send the previous frame   subframe 3 is complete is sent in full and counted in FRAMES.
                                    Within 16 cycles of the last pixel of subframe 3, whether an
                                    abort stops the frame is free.
Phase 0 ``in_frame`` before 6,272   ``EARLY_FRAME``. The previous frame stops at once, short and not
beats of the previous frame are     counted, and the pixel starts the new frame.
sent (section 2)
Phase 0 ``in_frame`` that raises    ``GAP``, and the subframe is not taken. The previous frame stops or
``GAP`` after subframe 3            is sent in full by the rule for ``EARLY_FRAME`` above, and whether
                                    ``EARLY_FRAME`` is also set is free. Within 16 cycles of the last
                                    pixel whether the previous frame stops is free.
STEP write with K outside 2 to 8    PSLVERR, STEP unchanged.
ERRORS clear and a new error        The bit stays set if the error comes in or after the cycle in which
                                    the clear takes effect. For an error during the clearing transfer,
                                    which of the two happens is free.
BIST entry during traffic           The frame being received is aborted and the frame on the output
                                    stops at once, even if its subframe 3 is complete (short frame).
                                    Pixels are dropped during BIST, and after exit the input waits
                                    for phase 0.
APB window access during BIST       PSLVERR and no memory effect, from the cycle in which the core sees
                                    ``bist_en`` high until the exit is complete. A window access that
                                    the core started earlier completes normally before the macros
                                    switch. Every other register stays accessible.
Core reset during an APB transfer   A transfer that the core acknowledged at C1 or earlier (section
                                    6.1) returns what it captured. One that it had not acknowledged
                                    completes with PSLVERR and has had no effect.
APB reset during an APB transfer    The slave is cleared and drops the request. The access takes
                                    effect if the core saw the request before it fell, which is free.
                                    The core drops its acknowledge when it sees the request fall, and
                                    the next transfer waits with PREADY low until it has.
==================================  ===================================================================

6 Resets
========

6.1 Core reset
--------------

``rst_n`` clears the input, the pipeline, the lanes, the register file and the
BIST sequencer. It takes effect at C2, the second ``clk`` edge after C0, the
first edge that samples ``rst_n`` low, with C1 between them, and C0 is the
first or the second edge after the fall. Until C2 the block runs as before. At
C2 it aborts the frame being received and stops the frame on the output, and
the maps and phase banks keep their content. ``out_valid`` and ``out_frame``
are low after C2 until the logic leaves reset. Pixels are dropped from C2 on,
during the reset and afterwards, because CTRL.EN is then low.

APB transfers during a core reset complete with PSLVERR and no effect, unless
the core acknowledged them at C1 or earlier (section 5). A transfer whose
access phase starts at least one ``pclk`` period after ``rst_n`` rises
completes normally. One that starts earlier completes either normally or with
PSLVERR and no effect, which is free.

A core reset during BIST does not end the session. The BIST sequencer keeps
its state while ``bist_en`` is high and until the normal exit has switched
the macros back (section 7), and is cleared only then if ``rst_n`` is still
low. BIST accesses carry on through the reset, A_BIST_EN falls only at the
normal exit, and the pixel input, the output stream and the APB window stay
off as in any BIST session until that exit. The rest of the core is reset at
C2, so after the exit the registers read their reset values and the input
waits for phase 0. A session whose ``bist_en`` falls before it is active takes
no BIST access, and a core reset may clear its sequencer before the normal
exit. ``rst_n`` may be asserted at any time, for at least its minimum length.

6.2 APB reset
-------------

``presetn`` clears the APB slave and the ``pclk`` side of BIST. It takes
effect at P2, the second ``pclk`` edge after P0, the first edge that samples
``presetn`` low, with P1 between them, and P0 is the first or the second edge
after the fall. The core and its registers keep running, and pixels and beats
flow as before. PREADY is low after P2. The slave is held in reset through the
second or third ``pclk`` edge after ``presetn`` rises, and takes a transfer
from the third or fourth edge on. PREADY stays low until that transfer
completes.
A transfer presented then waits, and completes normally once the slave is out
of reset and the core has dropped any earlier acknowledge. If the master keeps
presenting a transfer across the reset, the slave carries it out again, so a
write can take effect twice. That changes no register except that an ERRORS
bit set between the two writes is cleared, and a KCOMMIT write can leave
KPEND set again.

During BIST an APB reset turns A_BIST_MEN off at P2. The access presented at
P2 is the last one taken, and ``bist_dout`` is cleared at P2 and held at zero
until the slave's first active edge, so reads presented at P1 and P2 return
zero. Accesses are taken again from the eighth ``pclk`` edge after the first edge, from the third that
samples ``presetn`` high on, at which ``bist_en`` is sampled high.

7 BIST bus
==========

The BIST bus reaches the macros' own BIST ports on ``pclk``. The timing is
counted in ``pclk`` rising edges from E0, the first edge at which ``bist_en``
is sampled high, and from X0, the first edge at which it is sampled low.

=======================================================  ================================
Event                                                    Edge
=======================================================  ================================
Frame aborted, output frame stopped, pixels dropped,     within 40 ns of E0
window access refused
Accesses presented and ignored                           E0 to E7
First access taken                                       E8
Read presented at edge n, data on ``bist_dout``          after n + 1, until n + 2
``bist_sel`` sampled for the read of edge n              n + 1
Last access taken                                        the edge before X0
``bist_dout`` cleared                                    X0
Functional access resumes, input waits for phase 0       at most 8 ``clk`` cycles after X0
=======================================================  ================================

A write goes to every macro whose ``bist_men`` bit is set, with ``bist_bm``
as a bit mask. Read data passes from the macro through its wrapper's capture
register on ``clk`` and is registered into ``bist_dout`` at edge n + 1, so
``clk`` must run at its 9.71 ns period during BIST. A read needs the
``bist_men`` bit of the macro that ``bist_sel`` picks. A phase 0 start before
functional access resumes may be dropped, which is free. A read can be presented at
every edge. ``bist_dout`` is zero while ``bist_en`` is low. ``bist_en``
must stay low for at least two ``pclk`` cycles between BIST sessions. The
macros' rule of no access in the cycle before and after A_BIST_EN changes is
kept by the design for any input that follows this section.

8 Scan
======

Scan is full scan in eight chains, stitched by placement. Chains 0 to 6 hold
the ``clk`` flops and chain 7 the ``pclk`` flops. In the ``shift`` mode both
clocks run at 40 ns with ``scan_en`` high. ``scan_out`` is zero while
``scan_en`` is low. While ``scan_en`` is high every macro enable (A_MEN,
A_BIST_EN, A_BIST_MEN) is held low, and the BIST clock runs only while
``bist_en`` is high, so shift never writes a macro. ``scan_en`` must not rise
while BIST is active.

9 Integration notes
===================

The abstract, the clocks' insertion delay at each corner, power and the
hand-off views are given in the integration notes. The constraints assume
the drivers and loads listed below.

============================  ======================  =================
Ports                         Driver                  Load
============================  ======================  =================
``clk``, ``pclk``             ``sg13g2_buf_8``        \-
Every other input             ``sg13g2_buf_4``        \-
``out_*``                     \-                      50 fF
North outputs                 \-                      20 fF
============================  ======================  =================

The pixel input comes from the readout's port registers at the west edge and
the output goes to the formatter across a channel at the east edge. The
budgets count from the mean clock arrival at the block's port registers,
which the insertion delay limit of 2.7 ns keeps in line with the readout's
and the formatter's own port registers. The APB, BIST, scan, clock and reset pins lie in one
channel on the north edge between the gain map and phase bank 0. ``A_DLY`` of
every macro is tied high inside the block. The block's supply pins are its
TopMetal1 straps, and TopMetal2 is left free for the chip.
