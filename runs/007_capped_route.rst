=================================================
Run 007: leaf gate copies and a capped router
=================================================

The flow was run from a clean clone of commit 6d257d8 (``make route``,
8 threads) with the changes that run 006 led to: leaf gates over 64
registers copied by position and a delay balance that never passes its aim,
a 20% slew margin in the clock tree stage's last repair, and a soft placement
blockage under the mouth of the north pin channel. The routing stage was
restarted at commit 364fdd5, which stops the router after 12 passes; the
stages up to global routing were up to date by their hashes and did not run
again.

1 Results
=========

====================================  ===============================================
Figure                                Value
====================================  ===============================================
Placement                             2,450,049 um2 of cells and macros, 59%
Leaf gate copies                      51
Insertion delay, skew (tree stage)    2.456 ns, 0.439 ns over 6,751 sinks, 1,390 delay buffers
                                      (run 006: 2.741 ns, 0.471 ns)
Hold buffers, tree stage              2,356 for 887 endpoints
Hold after the tree stage             +0.052 ns (fast corner, placement parasitics)
Global route                          0 overflow after 44 extra iterations, reserves 0.40/0.15/0.05/0
Global route usage                    Metal2 40%, Metal3 40%, Metal4 12%, Metal5 10%
Hold after global route               +0.032 ns, no repair needed
Slew after global route               4 macro input pins over their limit (run 006: 19),
                                      worst u_phase0/u_macro/A_DIN[33] 0.79 ns against 0.60 ns
Router violations by pass             33,689; 15,948; 15,338; 4,120; 3,519; 3,119; 2,976;
                                      2,802; 2,582; 2,114; 1,203; 987
====================================  ===============================================

The stages took 29 s (synthesis), 2 s, 4 s, 97 s (placement), 22 s (scan),
241 s (clock tree) and 1,071 s (global route, most of it in the extra passes
and the antenna repair's rerouting). The router's passes took 7 to 17
minutes each. A bound of 12 on ``-droute_end_iter`` let the router start a
thirteenth pass (iterations are counted from 0). The run was stopped in that
pass, after 3 hours of routing, so that the session's work could land: it
wrote no routed database, and there is no GDS and no sign-off report.

2 Diagnosis
===========

The clock tree stage met its targets with 0.24 ns to spare on the insertion
delay, before extraction. The soft blockage kept cells out from under the
channel mouth, but global routing still needed its lowest reserves and more
extra iterations than run 006 (44 against 28), and the router converged more
slowly than in run 006 (2,802 against 1,457 violations after 8 passes).
Taking the cells away did not free the mouth: the overflow there is the
wires' own (1,017 gcell edges at reserves of 0.5/0.25/0.1/0.05 with the
blockage, against 971 without it), the north pins' wires turning and the
BIST buses fanning out towards the six macros.

The router wrote each pass's violations (``6_route_drc.rpt-N.rpt``). After
the twelfth pass, 987 were left, 767 shorts and 220 spacing violations,
536 of them on Metal2, all in two spots:

.. code-block:: text

   x 1,726 to 1,788 um, y 1,125 to 1,195 um    549   below the east end of
       phase bank 0 and the 40 um gap to bank 1: lane word registers,
       u_phase0 write data
   x 720 to 800 um, y 1,160 to 1,237 um        399   below the east end of
       the gain map, west of the channel mouth: APB read data and repair
       buffers

The rest of the die was clean from the fourth pass on. Both spots lie in
the band just below the north macros' pin edges, where macro pins, the
wires that turn towards them and the cells near them meet. The next run
should lower the cell density in those two spots (a soft or partial
blockage as under the mouth, or cell padding), and be judged on the first
passes' reports rather than after three hours.
