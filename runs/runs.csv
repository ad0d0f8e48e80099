run,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area
001_placement,01e848b with msr_updater.v edited,detailed placement,-1.462,-34.605,-0.599,0.0991,not routed,2584210
002_lanes_one,5f3463d,detailed placement,1.425,0.000,-0.625,not routed,not routed,2447057
003_clock_tree,89e2481 with working-copy flow,clock tree,met,0.000,0.082,not routed,not routed,2625875
004_global_route,89e2481 with working-copy flow,global route,met,0.000,0.032,0 (was 1160 and GRT-0116),not routed,2607902
005_first_route,89e2481 with working-copy flow,GDS and sign-off,1.194,0.000,0.019,0,0,2607902
006_frozen_outline,d478ef5,detailed route (stopped after 16 passes),met,0.000,-0.053,0,161 router violations (unfinished),2645745
007_capped_route,6d257d8 (routing at 364fdd5),detailed route (stopped in pass 13),met,0.000,0.032,0,987 router violations after 12 passes,2655320
008_open_channel,74f19df,detailed route (stopped in the antenna round),met,0.000,0.015,0,0 router violations after 5 passes,2539356
009_full_signoff,bbc36d1,GDS and sign-off,-0.402,-0.443,0.021,0,0,2539519
010_corner_rc,4ee1539,GDS and sign-off,0.301,0.000,0.082,0,0,2545026
011_signoff,69af6be,GDS and SIGNOFF PASS,0.201,0.000,0.074,0,0,2541163
012_hold_power,69af6be with the run 012 flow changes,global route,0.062,0.000,0.042,0,not routed,2528625
013_band_straps,69af6be with the band straps,ECO on the routed database,0.267,0.000,0.074,0,0 router violations,not measured
014_full_run,84d18cc,GDS and sign-off (SIGNOFF FAIL: antenna and rebuilt),0.099,0.000,0.064,0,0,2532675
015_views,5862e94,hand-off views from run 014's global route (sign-off PASS on its build),0.099,0.000,0.064,0,0,2532686
016_release,dfebea0,GDS and SIGNOFF PASS (--record),0.099,0.000,0.064,0,0,2532686
017_release,f4e687a on the build of dfebea0,SIGNOFF PASS at the release bars,0.099,0.000,0.064,0,0,2532686
018_power_candidates,d890d83,global route,0.175,not recorded,0.100,not recorded,not routed,not recorded
019_power_candidates,f820fe8 with the trim round of a6d783c,global route,0.079,not recorded,0.100,not recorded,not routed,not recorded
020_power_candidates,a6d783c,global route,0.309,0.000,0.100,0,not routed,2655688
021_power_candidates,a6d783c with the input gates (not committed),global route,0.127,not recorded,not recorded,not recorded,not routed,2662735
022_full_run,09c0bcf,GDS and views in a scratch clone (partial sign-off PASS),0.120,0.000,0.066,0,0,2656020
023_release11,9a01d7a,GDS and SIGNOFF PASS (--record),0.170,0.000,0.082,0,0,2655722
024_release11,0d2a15a on the build of 9a01d7a,SIGNOFF PASS at the release bars,0.170,0.000,0.082,0,0,2655722
025_correlation,aef71aa on the build of 9a01d7a,analysis of run 023's databases (no layout),0.123 at global route / -0.389 routed,not recorded,not recorded,0,not routed again,2655722
026_clock_slew,406f166 with flow/cts.tcl changed (landed in 5f31da9),routed from run 023's scan database (no ECO or sign-off),not recorded,not recorded,not recorded,0,0,not recorded
027a_candidates,406f166 with the fence and the ECO latency balance (scratch clone),ECO stage's repair (routed setup before ECO),-0.233,not recorded,0.063,0,not recorded,2648135
027b_candidates,406f166 with the ECO latency balance (scratch clone),final stage on run 023's routed database,0.000 or better,0.000,not recorded,0,not recorded,not recorded
027c_candidates,406f166 with pre-placement buffering (scratch clone),detailed placement,0.000,0.000,not recorded,not routed,not routed,not recorded
027e_candidates,406f166 with the fence; 600 um; fitted layer capacitance (scratch clone),ECO stage's repair (routed setup before ECO),0.039,not recorded,0.046,0,not recorded,2550476
027f_candidates,027e with 1500 um (scratch clone),detailed routing (stopped),0.328 at global route,not recorded,-0.107 at global route,0,not recorded,2521170
027g_candidates,027e with the fitted clock estimate (scratch clone),detailed routing (stopped),0.274 at global route,not recorded,-0.032 at global route,0,not recorded,2544242
028_release12,5f31da9,final stage (stopped; routed setup before ECO),-0.285,not recorded,0.075,0,0,not recorded
029_release12,402609b,GDS and views; sign-off stopped after slack,0.151,0.000,0.099,0,0,2547160 at global route
030_release12,1fe1a25 (ECO stage onward on run 029's build),GDS and SIGNOFF PASS (--record),0.336,0.000,0.098,0,0,2547825
031_release12,b8bd4d7 on the build of 1fe1a25,SIGNOFF PASS at the release bars,0.336,0.000,0.098,0,0,2547825
032a_candidates,1fe1a25 (scratch clone on run 030's scan database),clock tree stage (database identical to run 030's),0.000,0.000,0.019,not routed,not routed,2541813
032b_candidates,1fe1a25 with the wrappers' free-running registers on the leaf tap (scratch clone),clock tree stage,not recorded,not recorded,not recorded,not routed,not routed,not recorded
032c_candidates,8b06ed0 (scratch clone on run 030's scan database),global route,0.334 at global route,not recorded,-0.021 at global route,0,not routed,2544572
032d_candidates,8b06ed0 with the macro tap's spine (scratch clone),clock tree stage,0.000,0.000,0.039,not routed,not routed,2541029
033_release12,8b06ed0,GDS and views; sign-off stopped after its electrical check failed (one slew miss),-0.067 routed before the ECO stage,not recorded,not recorded,0,0,not recorded
034_release12,d2d880c (ECO stage onward on run 033's build),GDS and SIGNOFF PASS (--record),0.453,0.000,0.101,0,0,2545389
035_release12,579c5f3 on the build of d2d880c,SIGNOFF PASS at the release bars,0.453,0.000,0.101,0,0,2545389
036a_density,d2d880c layout (run 034's GDS),density rules only,not recorded,not recorded,not recorded,0,AFil.g M1.j to M5.j TM1.c TM2.c and 89 windows,2545389
036b_fill,run 034's final database with the platform's fill (scratch),density rules only,not recorded,not recorded,not recorded,0,AFil.g M1.j to M5.j TM2.c and 30 windows,2545389
036c_fill,run 034's ECO database with sg13g2_decap_4 and the platform's fill (scratch),density rules and fill cost,0.363 with grounded fill,not recorded,0.098 with grounded fill,0,M2.j to M5.j TM2.c and 28 windows,2545389
036d_fill,as 036c with 5/2/1 um squares at 0.8/0.6 um (scratch),density rules only,not recorded,not recorded,not recorded,0,M2.j M3.j TM2.c and 5 windows,2545389
036e_fill,as 036d with Metal2 and Metal3 at 0.6/0.42 um (scratch),density rules and fill cost,0.141 with grounded fill,not recorded,0.094 with grounded fill,0,TM2.c,2545389
036f_fill,as 036e with a keep-out around paths under 1.5 ns (scratch),scripts/density.py and fill cost,0.408 with grounded fill,not recorded,0.098 with grounded fill,0,Metal2 35.0% and a Metal4 window at 24.2% by scripts/density.py,2545389
036g_fill,3bfcad9's fill stage on run 034's ECO database (scratch),density rules and fill cost,0.379 with grounded fill,not recorded,0.097 with grounded fill,0,TM2.c,2545389
036_release13,3bfcad9 (build emptied),GDS and views; SIGNOFF OPEN (--record) with drc open on TM2.c,0.453,0.000,0.101,0,0 beyond TM2.c (open),2545389
037_release13,d6cbe89 on the build of 3bfcad9,release bars: SIGNOFF FAIL on the open TM2.c alone,0.453,0.000,0.101,0,0 beyond TM2.c,2545389
038_extra_rules,3bfcad9's layout (036g's GDS equal to run 036's),kit's main extra and density rules: TM2.c only,not timed,not timed,not timed,0,0 beyond TM2.c,2545389
039_release13_record,1d8f921 (build emptied),GDS and views; SIGNOFF PASS (--record) on the main rules,0.453,0.000,0.101,0,0,2545389
040_release13_bars,1d8f921 on run 039's build,release bars: SIGNOFF PASS,0.453,0.000,0.101,0,0,2545389
041_drc_deck,1d8f921 on run 039's GDS,whole deck (make drc-deck): drc open on TM2.c only,not timed,not timed,not timed,0,TM2.c only (open),2545389
042_release14_flow,65cc695 (build emptied),views: the power check's netlist simulation failed (the ECO stage's slew mending left a net with two drivers),0.711 (routed),0.000,0.079 (routed),0,not judged,2543239
043_release14,273c2d3 on run 042's build from the ECO stage,GDS and views; SIGNOFF FAIL (--record) on faults: the four-state check at an 8-cycle power-up core reset,0.710,0.000,0.100,0,0,2543239
044_release14_record,f9fe524 on run 043's build,SIGNOFF PASS (--record) and every own script passed,0.710,0.000,0.100,0,0,2543239
045_release14_bars,f9fe524 on run 043's build,release bars: SIGNOFF PASS (faults 14 of 14; record 20 of 20),0.710,0.000,0.100,0,0,2543239
046_drc_deck,273c2d3's GDS (run 043),whole deck (make drc-deck): drc open on TM2.c only,not timed,not timed,not timed,0,TM2.c only (open),2543239
047_release14_rebuild,f9fe524 (second build folder emptied),GDS and views; every database and view byte for byte runs 042 and 043 (GDS header dates aside),0.710 (not judged again),0.000,0.100 (not judged again),0,not judged again,2543239
048_release14_antenna,84c4854 (second checkout; synthesis to clock tree the same as run 049),GDS; antenna_joined FAIL: 180 markers on 18 gates (16 SRAM inputs at 201 to 249),0.711 (routed; not judged),0.000,0.079 (routed; not judged),0,not judged,2543239
049_release15,2f99661 (emptied build on a new machine),GDS and views; 2100 diodes at the macros; antenna_joined PASS,0.381,0.000,0.101,0,0,2554619
050_release15_record,0660a2d on run 049's build,SIGNOFF PASS (--record; faults 8 of 8) and every own script passed,0.381,0.000,0.101,0,0,2554619
051_release15_bars,850d0a5 on run 049's build,release bars: SIGNOFF PASS (faults 15 of 15; record 20 of 20),0.381,0.000,0.101,0,0,2554619
052_drc_deck,2f99661's GDS (run 049),whole deck (make drc-deck): drc open on TM2.c only,not timed,not timed,not timed,0,TM2.c only (open),2554619
