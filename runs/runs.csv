run,commit,stage reached,WNS,TNS,hold,overflow,DRC count,area
001_placement,01e848b with msr_updater.v edited,detailed placement,-1.462,-34.605,-0.599,0.0991,not routed,2584210
002_lanes_one,5f3463d,detailed placement,1.425,0.000,-0.625,not routed,not routed,2447057
