=====================================
Run 004: global route layer reserve
=====================================

The global route stage (``flow/grt.tcl``) was first run on the clock tree
database of commit 89e2481 with the layer adjustments that the platform
notes give for blocks of this size, 0.65 on Metal2, 0.5 on Metal3 and 0.15
above. Signals and clocks route on Metal2 to Metal5, on tracks of 0.48 um
by 0.42 um.

1 Cause
=======

Global routing did not converge. After 50 congestion iterations it stopped:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 50/50
   [ERROR GRT-0116] Global routing finished with congestion.

A short run of five iterations with congestion allowed gave the map. The
whole design used 29% of the derated resources, and Metal4 and Metal5 under
22%, but all 1,160 gcells of overflow lay between x = 700 and 1,100 um and
y = 1,100 and 1,300 um, at the mouth of the north pin channel. Most are
horizontal, on Metal3 and Metal5, carrying the BIST buses (``bist_din``,
``bist_bm``, ``bist_addr``) from the channel to all six macros and the APB
and register file nets below the channel.

.. code-block:: text

   Layer     Resource   Demand   Usage   Max H / Max V / Total Overflow
   Metal2      231591   101529  43.84%    0 /  4 / 210
   Metal3      405462   192811  47.55%    6 /  0 / 366
   Metal4      570397   121677  21.33%    0 /  4 / 333
   Metal5      687409   132651  19.30%    6 /  0 / 251

2 Fix
=====

The reserve was lowered on the horizontal layers, which carry the overflow,
and less on Metal2, which carries the cells' pin access. The table gives the
overflow of each setting, each run on the same database.

=====================================  ===========  =================  ===========
Metal2, Metal3, Metal4, Metal5         Iterations   Overflow           Runtime
=====================================  ===========  =================  ===========
0.65, 0.50, 0.15, 0.15                 5            1,160              18 s
0.65, 0.50, 0.15, 0.15                 50           not converged      GRT-0116
0.50, 0.35, 0.10, 0.10                 30           53                 164 s
0.40, 0.30, 0.15, 0.15                 5            75                 
0.50, 0.25, 0.10, 0.05                 30           0                  85 s
0.45, 0.20, 0.10, 0.00                 30           0                  48 s
=====================================  ===========  =================  ===========

The stage first used 0.50, 0.25, 0.10 and 0.05, the highest reserve that
reached zero overflow. In run 005 global routing ended with no overflow, and
detailed routing reached no violation after 39 minutes on 8 threads.

The next build put about 1,400 delay buffers into the clock tree and one
more repair pass after hold repair, and the wire length grew from 4.93 to
5.68 m. With the same reserve global routing again stopped at the channel
mouth, with 636 gcells of overflow. On that database the settings below were
tried.

=====================================  ===========  =================  ===========
Metal2, Metal3, Metal4, Metal5         Iterations   Overflow           Runtime
=====================================  ===========  =================  ===========
0.50, 0.25, 0.10, 0.05                 50           636, GRT-0116
0.45, 0.20, 0.10, 0.00                 30           52                 267 s
0.40, 0.15, 0.05, 0.00                 30           0                  81 s
=====================================  ===========  =================  ===========

The stage now uses 0.40, 0.15, 0.05 and 0.00.

3 Open points
=============

With the lower reserve the detailed router starts from more violations
(35,885 after its first pass against 20,849 in run 005, and 16,254 after the
third against 5,631), and that run had not finished when this record was
written. The congestion is a property of the floorplan, where every north pin and
the BIST buses to six macros pass one channel mouth. No placement density
limit was tried there.
