==========================================
Embroidery-MSR design review
==========================================

1 First review
==============

The plan was checked against the requirements by working concrete cases
through it: ordinary operation, limits, errors and mode changes, and the
budgets. Every finding is listed below with its failing case, its fix and
the test or run that covers it. Section numbers refer to the specification.
Testbench runs are named by their ``+test`` argument, and all twelve runs pass
in the sign-off bench check. A status of "passing" means that the covering
runs pass, "to be run" that the check exists but has no result yet, and
"planned" that its script is still being written. Placement figures come from
run 001 of the run records, made at ``LANES`` = 2 with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 24 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With one pixel every third cycle the lanes start at about cycle 390 of
       subframe 3 and, at row pair 2, column 102, fetch word 13 of row 3 three
       cycles before it is written. A pause of 1,000 cycles after row 1 does
       the same, and so did 33 of 200 random half-rate inputs.
     - serious
     - Row pair i starts only once row min(i+1, 63) of subframe 3 is in bank 3,
       with ``out_valid`` low while waiting (section 4.2).
     - ``+test=slow``, ``+test=pause``, ``+test=random``, output checked
       against the model
     - passing
   * - DR-2
     - BIST entry or exit during traffic puts an offset access (three cycles
       in four) or a BIST write into the cycle next to an A_BIST_EN change,
       and an updater write is lost.
     - serious
     - A ``clk`` sequencer holds every A_MEN low for a cycle, switches
       A_BIST_EN from a ``clk`` register, waits a cycle, then releases
       A_BIST_MEN. Pixels are dropped during BIST and the input waits for
       phase 0 after it (section 8.2).
     - ``+test=bist`` with ``bist_en`` toggled in mid-frame, and the macro
       rule asserted in the RTL at every macro
     - passing
   * - DR-3
     - A core reset between the core's read acknowledge and the slave's
       sampling edge clears the held data, so a kernel register holding
       0x1F3 reads 0x000 with PSLVERR low.
     - serious
     - The acknowledge and the read data are cleared only by the fall of the
       synchronized request, never by ``rst_n`` (section 7.2).
     - ``+test=reset`` (two seeds), a reset in every ``clk`` cycle of a
       register read and of a map write
     - passing
   * - DR-4
     - Four codes of 32,768 sum to 131,072, which an 18-bit signed operand
       reads as -131,072, so a flat scene at half scale is off by thousands
       of codes.
     - serious
     - 18-bit unsigned pre-sum times 10-bit signed coefficient, 28-bit
       products and a 31-bit sum (section 2.4).
     - ``+test=limits``, full and half scale with negative coefficients
     - passing
   * - DR-5
     - 323 north pins on Metal2 alone at two tracks need 310 um, against a
       150 um channel, and the row leaves only 64 um to spare.
     - serious
     - Pins on Metal2 and Metal4, all spare row width to the channel (170 um,
       354 slots) and a minimum core width of 2,563.4 um, redone at RTL
       freeze (section 10.3).
     - floorplan check of pin sides and layers, placement run
     - floorplan check passing in CI; 323 pins in 388 slots at the frozen outline
   * - DR-6
     - Pre-add, 18 x 10 multiply and final add come to about 8.2 ns against
       8.6 ns available before 0.4 ns of OCV, so the lane binds the clock.
     - serious
     - The pre-add has its own register stage, and the multiplier uses Booth
       recoding, about 7.4 ns (section 11.2).
     - placement run, slow corner within 5% of the period
     - met in run 002 at ``LANES`` = 1, ``clk`` WNS +1.425 ns
   * - DR-7
     - 620 free-running flops and the tree down to every leaf gate cost about
       2 mW in idle, 27 to 42% of full load, which also makes half rate miss
       82%.
     - serious
     - Root gates for the front end, the deconvolution group and the
       register file, and about 100 free-running flops (sections 6.4
       and 13.1).
     - power script at idle, half and full load from ``+test=idle``,
       ``+test=half`` and ``+test=workload``. Clock tree script for the extra
       gate level
     - passing on run 005: idle 8.3% and half rate 80.2% of full load. Clock tree script misses (3.100 ns)
   * - DR-8
     - Holding an APB offset write off while any read-modify-write is in
       flight starves it for a whole subframe (40 us) at full rate and
       stretches the reset that a handshake must survive.
     - minor
     - Hold off only on a matching word address, and latch the request in
       the core (section 7.1).
     - ``+test=random`` and ``+test=apb``, offset window writes during
       subframes, the word being updated included
     - passing
   * - DR-9
     - ``scan_en`` runs every gate, and A_BIST_EN or A_BIST_MEN taken from a
       chained register would follow shift data and start BIST writes.
     - minor
     - Every A_MEN, A_BIST_EN and A_BIST_MEN is held low while ``scan_en`` is
       high, and the BIST clock gate has no test enable (sections 6.4
       and 8.1).
     - scan shift simulation with an assertion on every macro's enables
     - passing on run 005, all eight chains, enables low in every sample
   * - DR-10
     - The Liberty has no arc from A_BIST_CLK to A_DOUT, so the 18 ns budget
       on ``bist_dout`` is never measured.
     - minor
     - During BIST each capture register is clocked in every cycle and
       feeds a ``pclk`` register, with a BIST read latency of two ``pclk``
       edges and a bound from the capture registers with its reason
       (sections 5.4 and 6.6).
     - ``+test=bist`` reads at that latency, constraints and placement run
     - bist run passing, bound met in run 002 (+7.2 ns)
   * - DR-11
     - Every flop's RESET_B is tied high, which adds 800 to 6,200 cells that
       the estimate left out.
     - minor
     - Cells are counted with ties at the first synthesis before ``LANES``
       is set (section 12).
     - placement run, cell count after synthesis
     - ``LANES`` = 1 by the rule, counts kept in the run records
   * - DR-12
     - The read path budget counted the early macro clock as a cost.
     - minor
     - The budget adds it (section 11.1).
     - placement run, timing report of the capture paths
     - capture paths start at A_CLK in run 002; macro pins early in the tree of run 005

The review also checked and found sound the number formats, rounding and
saturation, the interleave and bank addressing, edge replication, the port
loads, the drain at full and half rate, the core size, the macro
orientations, the read path slack, the insertion delay estimate and the
static IR drop from the TopMetal1 straps.

2 Second review
===============

The fixed plan was read a second time against the requirements, with nothing
run. The cases found are listed below with the fix as built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A BIST read bound starting at the macros' A_DOUT pins makes A_DOUT a
       startpoint, which cuts the functional read path there and hides the
       7.3 to 7.6 ns access time from placement, clock scheduling, repair and
       sign-off.
     - serious
     - During BIST the capture registers take A_DOUT in every cycle, and
       the bound runs from them to ``bist_dout``. No exception touches
       A_DOUT, so the capture paths start at A_CLK and include the macro
       delay (sections 5.4 and 6.6).
     - constraints, ``+test=bist``, placement run timing report
     - fixed differently, bist run passing, bound met in run 002
   * - 2
     - A frame cut short in subframe 3 (readout restarting after row 30 at
       half rate) leaves the lanes waiting, then mixes 30 row pairs of the
       old frame with 34 of the new one. BIST entry in subframe 3 does the
       same.
     - serious
     - An abort stops the lanes while their frame is not completely
       written, and always on ``EARLY_FRAME``, BIST entry or a core reset.
       They restart at row pair 0, and ``out_frame`` marks the new frame, so
       the formatter discards the short one. A sealed frame is otherwise
       finished (sections 4.4 and 5.3).
     - ``+test=tags``, ``+test=bist``, and ``+test=workload`` for a sealed
       frame finished while the next one arrives
     - passing
   * - 3
     - A_BIST_MEN released from ``clk`` but sampled on ``pclk`` can change
       inside the macro's setup and hold window, and the tester cannot know
       which access is the first one taken.
     - serious
     - Ready is synchronized into ``pclk``, A_BIST_MEN is enabled from a
       ``pclk`` register, and the first access is taken at the eighth
       ``pclk`` edge after ``bist_en`` is sampled high (section 8.2).
     - ``+test=bist`` with the macro rule assertions
     - passing
   * - 4
     - An APB map access during BIST is never acknowledged and can hang the
       system bus.
     - serious
     - It completes with PSLVERR and no memory effect, and the other
       registers stay accessible (section 7.1).
     - ``+test=bist``
     - passing
   * - 5
     - An acknowledged APB transfer can return PSLVERR when a core reset
       follows, because the acknowledge and the reset status cross
       separately.
     - serious
     - Ready falls with the reset and rises only after the request has been
       seen low. The slave waits one more ``pclk`` cycle after seeing ready
       low and samples the acknowledge again before it returns PSLVERR
       (section 7.2).
     - ``+test=reset``, a reset in every cycle of a transfer
     - passing
   * - 6
     - A kernel update during operation filters a frame with a mixture of
       two kernels.
     - serious
     - A commit bit, and the nine coefficients copied together at the first
       frame start after the commit (section 7.1).
     - ``+test=apb`` on the kernel case
     - passing

Case 1 was fixed differently from the fix first planned, which started the
bound at kept buffers on A_DOUT. OpenSTA does not accept the output of a
buffer inside the block as a ``-from`` point (STA-1554, "not a valid start
point"), so the bound now starts at the capture registers. A BIST read still
reaches ``bist_dout`` after the second ``pclk`` edge from the request.

3 Changes after the reviews
===========================

Two changes to the architecture were made after the second review. The lanes
finish a sealed frame while the next frame's subframe 0 arrives, with
``EARLY_FRAME`` limited to starts while more than 15 row pairs remain
(section 4.4), and the BIST read leaves through the capture registers
(section 6.6). Both are covered by the runs above, but neither has yet had a
review of its own.

4 Findings on the first signed-off layout
=========================================

Run 011 ended in SIGNOFF PASS, but a reading of its layout, constraints,
flow and records found cases 1 to 5 below, and the first full run with
their fixes (run 014) found case 6. Each is fixed at its cause, and the runs
named are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A core reset in the middle of a BIST write cleared the BIST
       sequencer at once. A_BIST_EN fell inside the ``pclk`` cycle of the
       access, against the macro's rule, so the word could be corrupted,
       and the functional ports came back while the BIST pins still drove.
       The specification forbade the reset, but a watchdog or supply
       monitor can reset the core at any time.
     - serious
     - The sequencer is cleared by ``rst_n`` only once the condition of
       the normal exit holds, so BIST leaves only by its exit sequence and
       the functional ports stay off until then (section 8.3). The RTL
       wrapper asserts in addition that A_BIST_EN never changes in the
       BIST cycle after an access.
     - ``+test=bist_reset``: a minimum core reset at every ``clk`` edge
       across BIST writes (25 cases), reads (29), after ``bist_en`` falls
       (18) and after it rises (16); fault
       ``tests/faults/bist_reset_cut.patch``
     - passing
   * - 2
     - The own clock-slew script passed while measuring nothing, because
       the constraints set no clock-path transition limit.
     - minor
     - The script is removed. The specification states that no clock-path
       limit is set and that the sign-off's clock check holds every
       register clock pin to 150 ps at the typical corner (section 6.5).
     - sign-off ``clocks``, run 016
     - passing
   * - 3
     - The own scripts' bad inputs were applied by hand, so no run showed
       that each check still fails on them.
     - minor
     - Each bad input is a fault of the sign-off configuration, judged by
       the ``faults`` check: RTL faults in every run, layout faults in a
       release run.
     - sign-off ``faults``, run 016 (RTL faults) and run 017 (layout
       faults)
     - passing
   * - 4
     - Hold repair added 2,322 ``sg13g2_buf_2`` for 740 endpoints, 93% of
       them on macro input pins, where the SRAM's hold time is up to
       0.96 ns, and half-rate power passed by 0.3 points.
     - minor
     - Hold repair alone may use the kit's delay cells, and the free-running
       clock taps take their balance delay once (run 012). Hold buffers
       fell from 2,322 to 745, but half-rate power moved only from 81.7%
       to 81.5%, because the excess lies in the RTL's clock-gate enables.
     - run 012 at the clock tree and global route, run 016
     - passing, power margin still thin
   * - 5
     - The grid had no Metal5 over the band, and PDN-0179 had never been
       diagnosed.
     - minor
     - pdngen builds no rail via stack through a Metal5 strap, so the band
       straps are centred between rails and joined to TopMetal1 alone. They
       take 6.4% of the band's Metal5 tracks (section 10.4, run 013).
     - run 013 at global route and detailed route, run 016
     - passing
   * - 6
     - In run 014 one macro input (``u_gain`` A_DIN[52]) was left over the
       Metal2 antenna ratio (209 against 200), because a diode cannot stand
       within the macro halo and each repair round added one that did not
       protect the wire.
     - serious
     - Up to four repair rounds, then a buffer outside the halo for any
       macro pin still over the ratio (run 014).
     - sign-off ``antenna``, run 016
     - passing

5 Review of the release 1.1 change
==================================

The change of release 1.1 (the stepped front end, the addressed line
buffer and the gates of section 9.1) was written into the specification
first and reviewed against the requirements and the specification alone,
with no RTL. The review worked the cases below through the new line buffer
and gates cycle by cycle: row 0 and the column edges, the phantom row, a
frame abort and a core reset mid-row, back-to-back subframes, half rate
with one-cycle gaps, the offset map's port schedule, scan shift, and the
read taps' timing at 9.71 ns. The scan shift case had no finding. Every
other finding is listed below with its fix and the test or run that covers
it. Testbench runs are those of the locked testbench, which all pass in the
sign-off bench check of run 023.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - The port root's enable named states, not the cycles that start
       them. A root built from that list stays closed in the cycle of an
       isolated group's map read at half rate, so the read-in-flight bit
       is never set and the group is corrected with old words.
     - serious
     - The roots' enables are the OR of the units' ``step_wake`` and
       ``port_wake`` outputs, which are also high in the cycle that starts
       a sequence (section 6.4).
     - ``+test=half``, ``+test=slow``, ``+test=random``, frames checked
       against the model
     - passing
   * - 2
     - "Exactly the cycles" was claimed of every gate, which the
       deconvolution root and the BIST clock do not meet.
     - minor
     - Every enable covers each cycle with new data, and only the step
       root, its leaf gates and the port gate cover no other (section 6.4).
     - text
     - closed
   * - 3
     - ``busy`` read literally includes the line buffer, which always
       holds pixels, so BIST entry would never see the front end idle.
     - serious
     - ``busy`` covers only valid pixels and deltas in stages and unfinished
       reads, updates and writes (section 9).
     - ``+test=bist``, ``+test=bist_reset``
     - passing
   * - 4
     - The read-modify-write and the flight register were not specified.
       The updater's word is in the capture register in one cycle only, and
       a window read one cycle later replaces it.
     - minor
     - The sequence is tabled, and the flight register takes the new word in
       exactly the cycle two after the read grant (section 9.1). The RTL is
       unchanged from release 1.0 there.
     - ``+test=apb``, offset map checked against the model
     - passing
   * - 5
     - What a frame abort clears was not listed. If the updater's sums or
       group slot outlived an abort, an old delta would enter the new
       frame.
     - serious
     - The abort clears every valid flag, the flush, the wait flag and the
       sequence, and keeps only data that no later step reads before it is
       written (section 9.1).
     - ``+test=tags``, ``+test=limits``, ``+test=reset``, offset map
       checked against the model
     - passing
   * - 6
     - Registers without reset were not listed, and an unreset write
       pointer would drive X onto every word gate enable.
     - minor
     - The pointers are reset, and the data registers without reset are
       listed (section 6.2).
     - sign-off ``gatesim``, own four-state check
     - passing
   * - 7
     - The write pointer convention, where the edge rules apply and what a
       phantom shift writes were not stated. Applied to a tap, the column
       63 rule would corrupt the next row's centre.
     - minor
     - W, the read addresses W + 66 and W + 1 and their reset values are
       given, the edge rules select sum operands and never change a tap, and
       a phantom shift writes a word that no update reads (section 9.1).
     - ``+test=workload``, offset map checked against the model
     - passing
   * - 8
     - The flush length of 78 cycles was not derived.
     - minor
     - The row 63 timeline is given: ``flush_busy`` falls 76 cycles after
       the last pixel, 20 inside the ``GAP`` rule (section 9.1).
     - ``+test=tags`` (``GAP`` predicted at 96 cycles)
     - passing
   * - 9
     - The current-word bypass was tied to one pixel a cycle, but it is
       needed whenever the two steps after a read fall in consecutive
       cycles.
     - serious
     - The bypass is taken whenever the load falls in the cycle of arrival,
       at any rate (section 9.1).
     - ``+test=random``, ``+test=slow``, ``+test=pause``
     - passing
   * - 10
     - ``CTRL.UPD`` = 0 was not covered by the flush text.
     - minor
     - With ``CTRL.UPD`` low there are no phantom or push steps and the flush
       ends 7 cycles after the last pixel (section 9.1).
     - ``+test=apb`` (its case's third configuration has the update off)
     - passing
   * - 11
     - Equal edges per pixel were claimed for every gate, where the port
       root passes about twice as many edges per pixel at half rate.
     - minor
     - The rule is stated for the step root and its gates, and the port
       gate's edges and its 16 flops are given (sections 9.1 and 13.1).
     - ``scripts/gate_edges.py`` on the power check of run 023
     - passing
   * - 12
     - Two limits for half rate (82% and 80%), and no floor on full load
       for the idle share.
     - minor
     - 82% stays the sign-off limit and 80% the release's own target, and
       the floor is given (section 13.1).
     - sign-off ``power``, run 023
     - passing
   * - 13
     - The tap read path and the word gate enables had no budget rows, and
       the new gates' effect on the insertion delay was not stated.
     - minor
     - Budget rows are added (section 11.2). The insertion delay is reported
       in the run records.
     - sign-off ``slack``, own clock tree check, run 023
     - passing
   * - 14
     - The size, floorplan and full-load estimates were not updated for the
       read ports' multiplexers.
     - minor
     - The outline is kept, and the size and power figures of the final
       layout are given (sections 12 and 13.1).
     - ``scripts/cell_count.tcl`` and the power check, run 023
     - passing

6 Review of the release 1.4 reset change
========================================

The change of release 1.4 samples each reset pin with a plain two-flop
synchronizer, so that both resets are asserted at a timed edge (section 6.2
of the specification). The specification's reset sections and the
interface description's reset timing were reviewed against the requirements
and the two documents, with the RTL read only to see what the design does.
The review worked the cases below cycle by cycle: a pin falling just before
and just after an edge, fall and rise with different delays inside the
9.71 ns bound, each reset at its minimum length, both together, each reset
in every phase of an APB transfer and during BIST entry and exit, and power-up
with every flop unknown. It found no serious fault. The derivations of the
reset edges C2 and P2, the first active edge L + 3, the APB reset's L = 6 and
the core reset's hold through edge 10 were recomputed and found correct.
The own four-state check found case 11 afterwards on the synthesized netlist.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - An APB reset during BIST clears ``bist_go`` at P2, but the macro
       samples the old A_BIST_MEN at that edge, so the access presented
       at P2 is taken, and reads presented at P1 and P2 return zero.
     - moderate
     - The interface description (section 6.2) and the specification
       (section 8.3) give the last access taken and the zero reads.
     - text
     - closed
   * - 2
     - A pin held low for L cycles was said to be taken by at least L - 1
       edges and one fewer in the worst case. It is taken by L - 1 to
       L + 1 edges.
     - minor
     - Corrected in section 6.2. The needs tables were already counted
       with L - 1.
     - text
     - closed
   * - 3
     - A BIST session whose ``bist_en`` falls before it is active lets a
       core reset clear the sequencer one edge before the normal exit.
       No access is taken in such a session.
     - minor
     - Stated in section 8.3 and the interface description, section 6.1.
     - text
     - closed
   * - 4
     - The interface description used C1 without defining it, and the
       specification gave the acknowledge cut-off in other words.
     - minor
     - C1 and P1 are defined in sections 6.1 and 6.2 of the interface
       description, and section 6.2 of the specification names the same
       edge.
     - text
     - closed
   * - 5
     - The APB reset's needs table named a clock gate in front of the APB
       slave, which has none.
     - minor
     - The row reads "slave cleared, request low".
     - text
     - closed
   * - 6
     - The APB reset's release was given as PREADY low for two to three
       edges after the rise, which understates how long the slave stays
       in reset.
     - minor
     - The interface description, section 6.2, gives the slave's first
       active edge.
     - text
     - closed
   * - 7
     - The port table gives the reset pins the 18 ns budget of the north
       edge, while the constraints bound them to 9.71 ns into their
       synchronizers.
     - minor
     - None. The table gives the limits' budget of the pins and marks them
       asynchronous, and the integration notes (section 4) say that the
       chip times neither.
     - text
     - open
   * - 8
     - A KCOMMIT write carried out again after an APB reset can leave KPEND
       set, which the text on repeated writes left out.
     - minor
     - Stated in the interface description, section 6.2.
     - text
     - closed
   * - 9
     - At power-up a core reset alone can leave the APB handshake hung with
       the request and the acknowledge both high.
     - minor
     - The integration notes (section 5) require both resets at power-up.
     - text
     - closed
   * - 10
     - At BIST exit the read presented at the edge before X0 is due into
       ``bist_dout`` at X0, where ``bist_dout`` is cleared, so the last
       read taken cannot be returned. The interface description's BIST
       table does not say so.
     - minor
     - None in this change, which changes no BIST timing.
     - none
     - open
   * - 11
     - At power-up the BIST sequencer is cleared only once the APB reset
       has cleared ``bist_go`` at its P2 and the ``clk`` side has taken
       the level, about 200 ns after both resets fall. A core reset of 8
       cycles ends first, and the sequencer keeps its power-up state. The
       review had taken ``bist_go`` as known at the first ``pclk`` edge, as
       with the former asynchronous clear. The own four-state check found
       it on the synthesized netlist (8,946 unknown control samples, the
       RTL none).
     - serious
     - At power-up ``presetn`` falls no later than ``rst_n`` and ``rst_n``
       stays low for at least 24 cycles (sections 6.2 and 8.3, the
       integration notes, section 5).
     - ``scripts/four_state.py`` at the power-up length, run 043
     - passing
