run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth-1,2026-12-20,mll_lane_pair,synthesis,12.2,0.0,,,,1354.6,6328,3fc4234
synth-1,2026-12-20,mll_flit,synthesis,-25.7,-30.9,,,,5017.0,12332,3fc4234
synth-1,2026-12-20,mll_top,synthesis,-0.2,-0.4,,,,1438.0,9874,3fc4234
