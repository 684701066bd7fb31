run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-channel-first-synthesis,dce_channel,synthesis,-0.462,,,,,8947.5
002-channel-first-placement,dce_channel,placement,-0.247,-30.9,,,,9732
002-channel-first-placement,dce_channel,placement,-0.143,-47.2,,,,9998
003-floorplan-check-macros,dce_channel,placement,-0.143,-47.2,,,,9998
004-top-first-synthesis,dce_top,synthesis,0.081,,,,,963.9
