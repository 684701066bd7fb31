run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-channel-first-synthesis,dce_channel,synthesis,-0.462,,,,,8947.5
002-channel-first-placement,dce_channel,placement,-0.247,-30.9,,,,9732
002-channel-first-placement,dce_channel,placement,-0.143,-47.2,,,,9998
003-floorplan-check-macros,dce_channel,placement,-0.143,-47.2,,,,9998
004-top-first-synthesis,dce_top,synthesis,0.081,,,,,963.9
005-channel-scan-enable-tree,dce_channel,placement,-0.208,-85.3,,,,
006-channel-flow-checks,dce_channel,placement,-0.056,-0.36,,,,9866
007-top-power-grid,dce_top,floorplan,,,,,,84508
008-top-first-placement,dce_top,placement,-0.564,-14.0,,,,86299
009-channel-placement-newest-rtl,dce_channel,placement,-0.163,-35.0,,,,
009-channel-placement-newest-rtl,dce_channel,placement,-0.192,-18.8,,,,
009-channel-placement-newest-rtl,dce_channel,placement,-0.056,-0.36,,,,9866
010-channel-equivalence-and-early,dce_channel,placement,-0.064,-1.7,,,,
011-top-placement-after-credit-fix,dce_top,placement,0.137,0.0,,,,89920
011-top-placement-after-credit-fix,dce_channel,placement,-0.004,-0.004,,,,10346
020-channel-clock-tree,dce_channel,cts,-0.015,-0.22,-0.020,,,10844
020-channel-clock-tree,dce_channel,cts,0.017,0.0,0.010,,,10615
021-channel-first-route,dce_channel,global route,0.021,0.0,0.010,2,,10700
021-channel-first-route,dce_channel,route,0.028,0.0,0.0095,0,0,10700
022-channel-first-signoff,dce_channel,signoff,0.034,0.0,0.009,,0,10700
023-channel-route-after-restitch-fix,dce_channel,route,0.0198,0.0,0.0089,0,0,10700
024-channel-signoff-second,dce_channel,signoff,0.0267,0.0,0.0089,,0,7778
025-channel-signoff-pass,dce_channel,signoff,0.0372,0.0,0.0092,,0,7850
060-top-placement-on-routed-views,dce_top,placement,-0.0103,-0.14,,,,91345
060-top-placement-on-routed-views,dce_top,placement,-0.0233,-0.34,,,,90860
061-top-clock-trunks,dce_top,cts,0.0043,0.0,0.0099,,,
062-top-global-route-overflow,dce_top,global route,-0.262,-18.95,0.0069,12929,,
062-top-global-route-overflow,dce_top,global route,-0.0064,-0.0076,0.0106,1636,,
062-top-global-route-overflow,dce_top,global route,0.0118,0.0,0.0102,17,,
065-top-route-and-views,dce_top,route,0.0081,0.0,0.0096,17,0,91113
065-top-route-and-views,dce_top,signoff,0.0167,0.0,-0.0025,,,
065-top-route-and-views,dce_top,route,0.0760,0.0,0.0130,2,0,91163
066-top-eco-scan-enable,dce_top,eco,-0.2452,-1.5618,0.0092,,0,91045
066-top-eco-scan-enable,dce_top,signoff,-0.2576,-1.652,0.0106,,0,
070-top-signoff-first,dce_top,signoff,0.0886,0.0,0.0148,,0,6016
080-own-signoff-scripts,dce_top,flat timing,0.0307,0.0,0.0107,,,
027-balanced-scan-and-new-layouts,dce_channel,route,0.0216,0.0,0.0097,,0,
027-balanced-scan-and-new-layouts,dce_top,route,0.0926,0.0,0.0185,23,0,
071-top-drop-at-bumps,dce_top,signoff,,,,,,
082-top-clock-gates,dce_top,synthesis,,,,,,7225.754
067-top-buffers,dce_top,global route,0.0684,0.0,0.0200,2,,
028-channel-signoff-balanced-scan,dce_channel,signoff,0.0294,0.0,0.0094,,0,7825
091-handoff-views,dce_top,views,0.0926,0.0,,,,
073-top-buffers-applied,dce_top,route,0.0521,0.0,0.0157,12,0,
072-top-drop-grid,dce_top,signoff,,,,,,
075-top-signoff-new-grid,dce_top,signoff,0.0133,0.0,0.0177,4,0,
076-top-stitch-eco-trunk,dce_top,eco,0.0535,0.0,0.0182,3,0,
092-handoff-new-layouts,dce_top,views,0.0535,0.0,,,,
077-top-signoff-pass,dce_top,signoff,0.0788,0.0,0.0168,3,0,
100-release-1.0,dce_channel,release,0.0294,0.0,0.0094,,0,
100-release-1.0,dce_top,release,0.0788,0.0,0.0168,,0,
101-channel-signoff-release-1-1,dce_channel,signoff,0.0385,0.0,0.0089,,0,7802.1
111-top-leaf-gates-layout,dce_top,eco,0.0649,0.0,0.0149,12,0,
112-top-data-select,dce_top,eco,0.0665,0.0,0.0173,5,0,
113-top-gate-position,dce_top,eco,0.0535,0.0,0.0176,7,0,
114-top-signoff-release-1-1,dce_top,signoff,0.0643,0.0,0.0159,5,0,4496.9
115-channel-signoff-final-rtl,dce_channel,signoff,0.0385,0.0,0.0089,,0,7802.1
116-gatesim-stimulus,dce_top,gatesim,,,,,,
117-release-1.1,dce_channel,release,0.0385,0.0,0.0089,,0,7802.1
117-release-1.1,dce_top,release,0.0643,0.0,0.0159,,0,4496.9
118-egress-cycle-causes,dce_top,bench,,,,,,
119-second-input-line,dce_top,global route,,,,280,,
119-second-input-line,dce_top,global route,,,,5777,,
119-second-input-line,dce_channel,signoff,0.0252,0.0,0.0090,,0,8412.5
119-second-input-line,dce_top,signoff,0.0392,0.0,0.0027,4,0,4307.6
120-trunk-corridor,dce_top,global route,,,,11,,
120-trunk-corridor,dce_top,signoff,0.0247,0.0,0.0165,11,0,4163.9
121-release-run,dce_channel,release,0.0252,0.0,0.0090,,0,8412.5
121-release-run,dce_top,release,0.0247,0.0,0.0165,11,0,4163.9
122-reset-edges-cut-offset,dce_channel,signoff,0.0362,0.0,0.0098,,0,8420.0
122-reset-edges-cut-offset,dce_top,global route,,,,17,,
122-reset-edges-cut-offset,dce_top,signoff,0.0200,0.0,0.0133,17,0,4445.7
