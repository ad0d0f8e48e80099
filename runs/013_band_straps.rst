======================================
Run 013: Metal5 straps over the band
======================================

The power grid of run 011 has no Metal5 over the band between the macro
rows, which is 941.14 um high (y 347.80 to 1,288.94 um) and the full core
width. This run adds Metal5 straps there, joined to TopMetal1 alone, and
measures their cost in routing. Both builds started from run 011's
synthesis and floorplan databases (commit 69af6be) and ran ``make pdn``,
then ``make place scan cts grt`` and ``make route eco``, at ``THREADS=4``,
one with the grid of run 011 and one with the band straps. The synthesis
and floorplan stages were held back with ``make -o synth -o floorplan``,
because the register file RTL has changed since run 011 and its hash would
have started a new synthesis.

1 Cause of PDN-0179
===================

Run 011's power grid log holds no PDN-0179, because its grid has no straps
over the band. The message was brought back by putting the macro grid's
Metal5 stripe (2.20 um at a 20.16 um pitch) into the core grid with a
Metal5 to TopMetal1 connection:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 366.4400) - (2590.0800, 1270.3000) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (814.5600, 14.9000) - (960.9600, 366.4400) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (814.5600, 1270.3000) - (960.9600, 1625.6200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

A channel is pdngen's name for an area where a rail or strap has no
connection to the layer above, and PDN-0179 means that no repair strap could
give it one. The rails run east to west on Metal1 like the Metal5 straps,
and each rail reaches TopMetal1 only through the via stacks where it crosses
a TopMetal1 strap of its net. pdngen puts no such stack through a Metal5
strap, so a rail lying under a strap loses every stack along its whole
length. The channels around those rails merge into one area over the whole
band. The placements below, each with one strap pair per TopMetal1 pitch
(75.60 um), show that the net of the strap does not matter.

==========================================  ===============================================
Strap centres                               Result
==========================================  ===============================================
Over VSS rails, for both nets' straps       PDN-0179, channels around the VSS rails only
On rails of their own net                   PDN-0179, channels around the VSS and VDD rails
                                            under the straps
Halfway between two rails                   no channel; all shapes of VDD and VSS connected
==========================================  ===============================================

With a Metal1 to Metal5 connection added, pdngen also accepted straps over
rails of their own net. That joins Metal5 to the rails, which this grid does
not intend, and it was not taken further.

2 Change
========

``flow/pdn.tcl`` adds the straps below to the core grid with
``add_pdn_connect -layers {Metal5 TopMetal1}``. The band and the number of
pairs are taken from the macro positions and the macro halo of the
floorplan.

==========================  ===================================================
Setting                     Value
==========================  ===================================================
Width                       2.20 um, as the TopMetal1 and macro straps
Pitch                       75.60 um, one VDD and one VSS strap per TopMetal1
                            pitch, each crossing every TopMetal1 strap of
                            its net
Centres                     halfway between two rails, VSS from 383.67 um,
                            VDD 37.80 um above each VSS strap
Pairs                       12, centred in the band, 34.77 um clear of either
                            macro row
Length                      2,497 um, from the first to the last TopMetal1
                            strap of the net
Vias                        408 a net, TopVia1 of 2 x 2 cuts, the same as the
                            macro grid's
==========================  ===================================================

A centre halfway between two rails (y = 11.34 + 3.78 k + 1.89 um) is also
halfway between two Metal5 tracks (0.42 um pitch). A 2.20 um strap then
takes six tracks, where one centred on a track would take seven with the
0.24 um spacing of wide Metal5. No strap is drawn over a macro, in the pin
channel or on TopMetal2, and the rails keep their via stacks (4,236 a net,
as in run 011). The stage log reads:

.. code-block:: text

   [INFO FLW-0012] band 347.80 to 1288.94 um: 12 Metal5 strap pairs from 383.67 um
   [INFO FLW-0013] 24 Metal5 straps over the band, 816 vias from them to TopMetal1
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The new count fails the stage when a strap asked for is missing. With one
VSS strap removed after ``pdngen`` it stopped with ``[ERROR FLW-0014] 24
Metal5 straps over the band asked for, 23 built``.

3 Cost at global routing
========================

Placement, scan and the clock tree logs are the same in both builds, so the
difference lies in routing alone. The build without band straps at
``THREADS=4`` gave the same power grid database as run 011 (same sha256) and
the same global route figures as run 011's at ``THREADS=8``. The straps take
144 of the 2,240 Metal5 tracks over the band (6.4%). The router's resource
table agrees, at 49,968 track-gcells less, which is six tracks for each
strap over its 347 gcells.

The two builds are compared below.

=====================================  ===================  ===================
Global route stage                     Run 011 grid         Band straps
=====================================  ===================  ===================
Metal5 resources, original             855,814              805,846
Metal5 resources, derated              702,442              661,204
Metal5 demand and usage                121,740, 17.33%      122,514, 18.53%
Metal2, Metal3, Metal4 usage, %        51.25, 52.75, 19.52  51.08, 52.59, 19.76
Overflow                               0                    0
Extra iterations                       7                    5
Wire length                            5,202,511 um         5,213,174 um
Setup, hold on the global routes       +0.024, +0.051 ns    \-0.065, +0.006 ns
Repair                                 none                 1 buffer removed,
                                                            1 pin swap, 2 hold
                                                            buffers
Setup, hold after the stage            +0.024, +0.051 ns    +0.101, +0.087 ns
Stage time                             72 s                 96 s
=====================================  ===================  ===================

The setup miss before repair was on ``u_deconv/window[415]``, the
``read_index`` select tree that holds run 011's worst sign-off paths. Its
slack moved by 0.089 ns with a 0.2% change in wire length, so the figure
tells more about how thin that margin is than about the straps. The stage's
own repair cleared it. The stage times were taken with both builds running
at once on a shared machine.

4 Detailed routing and ECO
==========================

Both builds were then taken through ``make route eco THREADS=4``. The build
without band straps again matched run 011, violation for violation, and its
ECO stage read the same slack.

=====================================  ===================  ===================
Routing and ECO stages                 Run 011 grid         Band straps
=====================================  ===================  ===================
Violations after each pass             13,922; 1,885;       14,389; 1,950;
                                       1,506; 19; 0         1,426; 9; 0
Antenna nets, diodes                   11, 13               2, 2
Violations in the antenna round        239; 12; 4; 0        15; 0
Wire length                            4,198,046 um         4,210,342 um
Vias                                   353,004              354,349
Setup, hold on the extracted wires     +0.201, +0.057 ns    +0.267, +0.074 ns
Routing stage time                     1,842 s              1,821 s
=====================================  ===================  ===================

Neither ECO stage found a slew, capacitance, setup or hold miss, and both
databases passed unchanged. The two routing stages ran at the same time.

5 Not run
=========

Fill, GDS, the hand-off views and sign-off were not run with the straps, so
there is no DRC, LVS or IR drop figure with them. Run 011's static drop was
0.054% (VSS) and 0.041% (VDD) against a 3% limit, with the grid fed over
every TopMetal1 pin shape. The band straps join TopMetal1 straps to each
other and feed no rail, so they can lower that figure only where TopMetal1
straps are fed unevenly, which sign-off's feed does not model.
