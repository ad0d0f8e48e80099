=====================================
Run 014: full run with the new grid
=====================================

Run 014 is ``make signoff THREADS=8`` from a clean clone of commit 84d18cc.
It carries every change since run 011: the BIST sequencer that a core reset
no longer cuts, the bench run ``bist_reset``, hold repair with the kit's
delay cells and shared balance delay at the free-running taps (run 012),
the Metal5 straps over the band (run 013), the checked hand-off views and
the own checks' faults. The clone had no locked copy beside it, so ``lock``
read N/A. The run took 64 minutes.

.. image:: 014_full_run.png

1 Result
========

Sign-off ended in SIGNOFF FAIL with 29 checks passed and two failed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 155 s
   FAIL  rebuilt      1 of 4 items passed, 0 s
   SIGNOFF FAIL msr (not signed off): 29 passed; failed: antenna, rebuilt; not applicable: lock, frozen, levels

``rebuilt`` failed as expected: the committed Liberty models were still the
ones rebuilt from run 011, and 1,686 to 1,716 entries of each differ from
this layout's. The LEF abstract was equal, since the pins did not move.

The antenna failure is one macro input:

.. code-block:: text

   nets: 1 nets break an antenna rule: net1074 on Metal2 at u_gain/u_macro/A_DIN[52]
         (ratio 209.42, at most 200.00)

The routing stage's own check had found it too. Its two repair rounds each
inserted one diode, and each round's reroute left the same violation:

.. code-block:: text

   [INFO ANT-0002] Found 11 net violations.
   [INFO GRT-0015] Inserted 11 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.

2 Diagnosis and fix
===================

The pin is on Metal2 with a gate area of 0.20 um2, and about 200 um of
Metal2 reach it before the net climbs to Metal3. A diode must stand outside
the 20 um macro halo, so the diodes that repair added joined the net away
from that Metal2 segment and did not protect it. On a copy of run 014's
routed database, four rounds of one repair iteration each left the same
violation. The routing stage now gives every macro pin that stays over the
ratio a buffer 24 um outside the halo (``flow/route.tcl``). The buffer
drives only the pin's last wire, and its output diffusion protects the long
part. On the same copy this removed the violation, and the reroute of the
two nets ended with no router violation. The antenna rounds now also run
one iteration each, as the router advises for detailed routes (GRT-0121),
and up to four rounds.

3 Figures
=========

The figures against run 011 are given below, at the slow corner unless
stated.

===============================================  ==============  ==============
Figure                                           Run 011         Run 014
===============================================  ==============  ==============
Setup slack (func)                               +0.201 ns       +0.099 ns
Hold slack (fast corner)                         +0.074 ns       +0.064 ns
Clock insertion, own check                       2.510 ns        2.656 ns
Clock skew, own check                            0.426 ns        0.454 ns
Clock slew at register pins, typical corner      132.9 ps        105.5 ps
Placed cells (sign-off)                          49,611          48,079
Hold buffers                                     2,322           745
Cell area                                        957,487 um2     948,998 um2
Wire length                                      4,198,050 um    4,219,784 um
Idle / half rate of full load, standard cells    10.9% / 81.7%   9.3% / 81.5%
Full load, standard cells                        19.10 mW        18.87 mW
Static IR drop, worst rail                       0.054%          0.071%
DRC markers, router violations                   0, 0            0, 0
===============================================  ==============  ==============

Two margins moved. Setup is now limited by the enable of the register
file's response clock gate, from ``u_input/pix_valid`` on the free-running
tree (launched at 2.588 ns) to a gate that sits high in its tree (clocked at
0.936 ns). The launch is that late because every register branch is
balanced up to the latest one, and the clock insertion delay rose with it:
the latest branch is now a leaf of the ``u_presum_gate`` group whose 53
registers spread from 2.583 to 2.713 ns at the clock tree stage, against a
spread of 0.024 ns in run 011. A test with leaf-gate copies every 400 um in
place of 600 um lowered that latest branch by 0.022 ns only and was not
taken. Both margins stand as known weaknesses.

4 Not run
=========

The release faults, which run only at a release, were not planted. The
power check of sign-off and the own scripts ran in full and passed.
