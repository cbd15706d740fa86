run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth-1,2026-12-20,mll_lane_pair,synthesis,12.2,0.0,,,,1354.6,6328,3fc4234
synth-1,2026-12-20,mll_flit,synthesis,-25.7,-30.9,,,,5017.0,12332,3fc4234
synth-1,2026-12-20,mll_top,synthesis,-0.2,-0.4,,,,1438.0,9874,3fc4234
place-mll_flit-1,2026-12-20,mll_flit,place,51.0,0.0,-29.1,0.0996,,5583,,99c2008-dirty
place-mll_flit-2,2026-12-20,mll_flit,place,119.3,0.0,-29.1,0.0996,,5597,14994,99c2008-dirty
place-mll_lane_pair-1,2026-12-20,mll_lane_pair,place,42.9,0.0,-11.9,0.0983,,1550,,99c2008-dirty
place-mll_lane_pair-2,2026-12-20,mll_lane_pair,place,46.7,0.0,-11.9,0.0983,,1548,7024,99c2008-dirty
place-mll_lane_pair-3,2026-12-20,mll_lane_pair,place,49.4,0.0,-12.3,0.0985,,1549,7018,99c2008-dirty
place-mll_top-1,2026-12-20,mll_top,place,-73.4,-1857.0,35.1,0.0997,,25636,,99c2008-dirty
place-mll_top-2,2026-12-20,mll_top,place,102.6,0.0,34.5,0.1000,,25745,18162,99c2008-dirty
place-mll_top-3,2026-12-20,mll_top,place,97.0,0.0,35.9,0.0998,,25726,18247,99c2008-dirty
place-mll_flit-3,2026-12-20,mll_flit,place,119.3,0.0,-29.1,0.0996,,5597,14994,99c2008-dirty
place-mll_lane_pair-4,2026-12-20,mll_lane_pair,place,51.2,0.0,-12.3,0.0994,,1549,7018,99c2008-dirty
place-mll_top-4,2026-12-20,mll_top,place,51.5,0.0,33.2,0.0997,,25808,17409,99c2008-dirty
synth-2,2026-12-20,mll_lane_pair,synthesis,-23.9,-37.9,,,,1569.7,7738,8d394e5
synth-2,2026-12-20,mll_flit,synthesis,-25.7,-30.9,,,,5017.0,12332,8d394e5
synth-2,2026-12-20,mll_top,synthesis,3.4,0.0,,,,1472.3,10182,8d394e5
groute-mll_top-1,2026-12-20,mll_top,groute,51.5,0.0,33.2,40067,,25808,,08d1e2c-dirty
groute-mll_top-2,2026-12-20,mll_top,groute,61.5,0.0,35.2,39857,,25794,,08d1e2c-dirty
groute-mll_top-3,2026-12-20,mll_top,groute,186.0,0.0,13.3,1,,25710,,08d1e2c-dirty
groute-mll_top-4,2026-12-20,mll_top,groute,111.2,0.0,13.2,0,,25669,,08d1e2c-dirty
groute-mll_top-5,2026-12-20,mll_top,groute,141.8,0.0,13.2,0,,27767,,513ab11-dirty
clock-trial-1,2026-12-20,mll_top,clock-trial,-27.5,,,,,,,08d1e2c-dirty
clock-trial-2,2026-12-20,mll_lane_pair,clock-trial,-33.1,-62.7,-49.5,,,,,08d1e2c-dirty
clock-trial-3,2026-12-20,mll_lane_pair,clock-trial,,,,,,,,08d1e2c-dirty
clock-trial-4,2026-12-20,mll_lane_pair,clock-trial,0.3,0.0,-51.8,,,,,08d1e2c-dirty
clock-trial-5,2026-12-20,mll_lane_pair,clock-trial,-0.2,-0.2,-51.8,,,,,08d1e2c-dirty
clock-trial-6,2026-12-20,mll_lane_pair,clock-trial,7.4,0.0,-53.4,,,,,08d1e2c-dirty
clock-trial-7,2026-12-20,mll_lane_pair,clock-trial,6.2,0.0,-53.3,,,,,08d1e2c-dirty
clock-trial-8,2026-12-20,mll_lane_pair,clock-trial,-8.5,-55.0,-47.3,,,,,513ab11-dirty
route-mll_lane_pair-1,2026-12-20,mll_lane_pair,route,-10.7,-991.4,6.2,0,0,1887,,f6300f3
route-mll_lane_pair-2,2026-12-20,mll_lane_pair,route,-10.8,-1042.1,7.0,0,0,1929,,f6300f3
route-mll_lane_pair-3,2026-12-20,mll_lane_pair,route,-11.5,-1007.9,8.0,0,0,,,f6300f3
route-mll_lane_pair-4,2026-12-20,mll_lane_pair,route,-10.3,-980.2,8.4,0,0,1907,9926,f6300f3
route-mll_flit-1,2026-12-20,mll_flit,route,72.1,0.0,4.7,0,0,5871,,f6300f3
route-mll_flit-2,2026-12-20,mll_flit,route,133.0,0.0,7.6,0,0,5961,,f6300f3
route-mll_flit-3,2026-12-20,mll_flit,route,108.1,0.0,7.6,0,0,,,f6300f3
route-mll_flit-4,2026-12-20,mll_flit,route,91.6,0.0,7.5,0,0,,,f6300f3
route-mll_flit-5,2026-12-20,mll_flit,route,113.3,0.0,8.6,0,0,5839,18940,f6300f3
route-mll_top-1,2026-12-20,mll_top,groute,26.6,0.0,7.7,1,,27953,,f6300f3
route-mll_lane_pair-5,2026-12-20,mll_lane_pair,route,-11.5,-1048.9,8.1,0,0,1906,9921,f6300f3
route-mll_flit-6,2026-12-20,mll_flit,route,112.0,0.0,9.2,0,0,5843,18992,f6300f3
route-mll_top-2,2026-12-20,mll_top,groute,16.9,0.0,7.4,2,,27956,,f6300f3
route-mll_lane_pair-6,2026-12-20,mll_lane_pair,route,-5.4,-208.2,9.4,0,0,1895,,67bc69c
signoff-lp-slack-1,2026-12-20,mll_lane_pair,signoff-slack,-4.9,-151.6,5.9,,,,,67bc69c
lp-whatif-1,2026-12-20,mll_lane_pair,sizing-trial,-1.1,-1.1,,,,,,67bc69c
route-mll_lane_pair-7,2026-12-20,mll_lane_pair,route,1.6,0.0,8.0,0,0,1899,9610,67bc69c-dirty
signoff-lp-slack-2,2026-12-20,mll_lane_pair,signoff-slack,2.0,0.0,5.6,,,,,67bc69c-dirty
route-mll_top-3,2026-12-20,mll_top,groute,20.1,0.0,7.6,0,,27888,,67bc69c-dirty
route-mll_top-3,2026-12-20,mll_top,route,25.8,0.0,8.2,0,0,27883,22198,67bc69c-dirty
signoff-mll_flit-1,2026-12-20,mll_flit,signoff,127.2,0.0,5.9,,0,2706.2,18992,67bc69c-dirty
signoff-mll_lane_pair-1,2026-12-20,mll_lane_pair,signoff,2.0,0.0,5.6,,0,1416.8,9608,f436350-dirty
signoff-mll_top-1,2026-12-20,mll_top,signoff,32.9,0.0,-20.9,,0,2650.6,22193,f436350-dirty
route-mll_top-4,2026-12-20,mll_top,groute,36.9,0.0,7.6,0,,27923,,b75af15-dirty
route-mll_top-4,2026-12-20,mll_top,route,41.3,0.0,8.1,0,0,27958,23128,b75af15-dirty
checks-1,2026-12-20,all,checks,41.5,0.0,8.0,,,,,b75af15-dirty
signoff-mll_flit-2,2026-12-20,mll_flit,signoff,127.2,0.0,5.9,,0,2706.2,18992,b75af15-dirty
signoff-mll_lane_pair-2,2026-12-20,mll_lane_pair,signoff,2.0,0.0,5.6,,0,1416.8,9608,b75af15-dirty
lp-ir-1,2026-12-20,mll_lane_pair,ir-trial,2.0,0.0,8.1,0,0,,,ee28028-dirty
lp-ir-2,2026-12-20,mll_lane_pair,ir-trial,,,,,,,,ee28028-dirty
lp-ir-3,2026-12-20,mll_lane_pair,ir-trial,,,,,,,,ee28028-dirty
lp-ir-4,2026-12-20,mll_lane_pair,ir-trial,1.6,0.0,8.0,0,0,,,ee28028-dirty
signoff-mll_top-2,2026-12-20,mll_top,signoff,34.3,0.0,5.7,,0,2725.6,23123,ee28028-dirty
signoff-mll_flit-3,2026-12-20,mll_flit,signoff,127.2,0.0,5.9,,0,2706.2,18992,fe3bb08-dirty
signoff-mll_lane_pair-3,2026-12-20,mll_lane_pair,signoff,2.0,0.0,5.6,,0,1416.8,9608,fe3bb08-dirty
signoff-top-logic-1,2026-12-20,mll_top,signoff-logic,,,,,,,,fe3bb08-dirty
ir-top-1,2026-12-20,mll_top,groute,35.4,0.0,,1,,,,f0d1751-dirty
signoff-mll_top-3,2026-12-20,mll_top,signoff,34.3,0.0,5.7,,0,2725.6,23123,fe3bb08-dirty
signoff-mll_flit-5,2026-12-20,mll_flit,signoff,127.2,0.0,5.9,0,0,2706,12330,9b319f2
signoff-mll_top-4,2026-12-20,mll_top,signoff,34.3,0.0,5.7,0,0,2726,10369,1182b69
place-mll_lane_pair-5,2026-12-20,mll_lane_pair,place,58.1,0.0,-12.5,0.0994,,1809,8349,514a80a-dirty
route-mll_lane_pair-8,2026-12-20,mll_lane_pair,route,1.7,0.0,8.2,0,0,1907,,514a80a-dirty
lp-ir-5,2026-12-20,mll_lane_pair,ir-trial,1.8,0.0,8.1,0,0,,,514a80a-dirty
route-mll_lane_pair-9,2026-12-20,mll_lane_pair,route,1.8,0.0,8.1,0,0,1907,9682,514a80a-dirty
signoff-mll_lane_pair-5,2026-12-20,mll_lane_pair,signoff,2.1,0.0,2.2,0,0,1426,9682,514a80a-dirty
groute-mll_top-6,2026-12-20,mll_top,groute,23.5,0.0,7.6,11,,27971,,5a6a23e-dirty
groute-mll_top-7,2026-12-20,mll_top,groute,40.5,0.0,,10,,27908,,5a6a23e-dirty
groute-mll_top-8,2026-12-20,mll_top,groute,34.3,0.0,,2,,28109,,5a6a23e-dirty
groute-mll_top-9,2026-12-20,mll_top,groute,27.6,0.0,,11,,,,5a6a23e-dirty
groute-mll_top-10,2026-12-20,mll_top,groute,29.8,0.0,,1,,,,5a6a23e-dirty
groute-mll_top-11,2026-12-20,mll_top,groute,24.7,0.0,,4,,27912,,5a6a23e-dirty
groute-mll_top-12,2026-12-20,mll_top,groute,19.9,0.0,,1,,28008,,5a6a23e-dirty
groute-mll_top-13,2026-12-20,mll_top,groute,19.9,0.0,,1,,28008,,5a6a23e-dirty
groute-mll_top-14,2026-12-20,mll_top,groute,23.5,0.0,,0,,27998,,5a6a23e-dirty
groute-mll_top-15,2026-12-20,mll_top,groute,22.6,0.0,,0,,27961,,5a6a23e-dirty
route-top-dev-1,2026-12-20,mll_top,route,24.1,0.0,8.4,0,0,,,5a6a23e-dirty
route-top-dev-3,2026-12-20,mll_top,route,26.4,0.0,8.3,0,0,,,524bc6a-dirty
route-mll_top-5,2026-12-20,mll_top,route,29.7,0.0,8.3,0,0,,,03443c8
ir-top-3,2026-12-20,mll_top,ir,29.7,0.0,8.3,0,0,,,03443c8
so-flit-try,2026-12-20,mll_flit,signoff-partial,,,,,,,,03443c8
so-top-layout,2026-12-20,mll_top,signoff-partial,20.1,,5.2,,195,2921,,03443c8
so-top-drc-2,2026-12-20,mll_top,signoff-partial,,,,,0,,,2d45dca
signoff-clean-1,2026-12-20,all,signoff-stopped,,,,,,,,2d45dca
signoff-clean-2,2026-12-20,all,signoff-stopped,,,,,,,,0533b71
flit-hold-1,2026-12-20,mll_flit,hold-trial,92.4,0.0,8.2,0,,2713,,0c31f30
flit-hold-2,2026-12-20,mll_flit,hold-trial,97.9,0.0,5.4,0,,2701,,0c31f30
signoff-clean-3,2026-12-21,all,signoff,22.2,0.0,6.4,0,0,,85086,0c31f30
release-mll_lane_pair-1,2026-12-21,mll_lane_pair,release,2.2,0.0,2.5,0,0,1422,9641,0c31f30
release-mll_flit-1,2026-12-21,mll_flit,release,114.8,0.0,8.6,0,0,2722,19230,0c31f30
flit-hold-3,2026-12-21,mll_flit,route,63.9,0.0,8.5,0,,2691.6,18755,d4a06e2
signoff-mll_flit-6,2026-12-21,mll_flit,signoff,78.8,0.0,8.5,0,0,2691.6,18755,d4a06e2
flit-hold-4,2026-12-21,mll_flit,route,115.9,0.0,5.6,0,,2696.0,18640,c764d05
signoff-clean-4,2026-12-21,all,signoff,2.6,0.0,1.8,0,,,,0abf22d
signoff-clean-5,2026-12-21,all,signoff,2.4,0.0,2.7,0,,,83061,c764d05
signoff-clean-6,2026-12-21,all,signoff,4.1,0.0,2.7,0,0,,83061,be66e19
release-mll_flit-2,2026-12-21,mll_flit,release,128.5,0.0,9.0,0,0,2696.0,18640,be66e19
signoff-goals-1,2026-12-21,mll_top,signoff-goals,,,,,,,,52a0a06
top-tree-1,2026-12-21,mll_top,route,10.7,0.0,,0,0,,,2437efa-partial
top-tree-2,2026-12-21,mll_top,route,20.2,0.0,4.7,0,0,3009.1,,2437efa
signoff-clean-7,2026-12-21,all,signoff,2.4,0.0,2.7,0,0,,83541,35b4f9e
release-mll_lane_pair-2,2026-12-21,mll_lane_pair,release,2.4,0.0,2.7,0,0,1417.2,9478,35b4f9e
release-mll_flit-3,2026-12-21,mll_flit,release,128.5,0.0,9.0,0,0,2696.0,18640,35b4f9e
release-mll_top-1,2026-12-21,mll_top,release,20.2,0.0,4.7,0,0,3009.1,26989,35b4f9e
mutants-4,2026-12-21,all,bench,,,,,,,,0db3b95
checks-spares-1,2026-12-21,all,checks,,,,,,,,65a7c4c
spare-reach-1,2026-12-21,none,trial,,,,,,,,3bca243
spares-1-C,2026-12-21,mll_lane_pair,signoff slack,2.6,0.0,3.1,0,,1448.2,9759,3bca243
spares-1-T5,2026-12-21,mll_top,global route,24.4,0.0,,0,,,,3bca243
signoff-clean-8,2026-12-21,all,signoff,2.6,0.0,3.1,0,0,,84981,1b66b75
release-mll_lane_pair-3,2026-12-21,mll_lane_pair,release,2.6,0.0,3.1,0,0,1448.2,9759,1b66b75
release-mll_flit-4,2026-12-21,mll_flit,release,64.8,0.0,8.3,0,0,2712.3,18612,1b66b75
release-mll_top-2,2026-12-21,mll_top,release,24.3,0.0,6.5,0,0,3085.2,27333,1b66b75
drc-seed-12,2026-12-21,mll_top,drc,,,,,0,,,1b66b75
drc-seed-13,2026-12-21,mll_top,drc,,,,,0,,,1b66b75
drc-seed-14,2026-12-21,mll_top,drc,,,,,0,,,1b66b75
drc-seed-15,2026-12-21,mll_top,drc,,,,,0,,,1b66b75
mutants-5,2026-12-21,all,bench,,,,,,,,dfb8d61
dr49-bench-1,2026-12-21,mll_top,bench,,,,,,,,4909d94
eco-dr49-1,2026-12-21,mll_top,metal ECO,32.7,0.0,8.0,0,0,3085.2,27333,4909d94
reset-trace-1,2026-12-21,mll_flit,flat timing,,,,,,,,1b66b75
drc-windows-1,2026-12-21,mll_top,drc,,,,,,,,1b66b75
eco-all-layer-1,2026-12-21,mll_top,signoff slack,22.2,0.0,7.9,0,0,,,52a4a01
signoff-clean-9,2026-12-21,all,signoff,2.6,0.0,3.1,0,0,,84981,09cde37
drc-seed-16,2026-12-22,mll_top,drc,,,,,0,,,09cde37
drc-seed-17,2026-12-22,mll_top,drc,,,,,0,,,09cde37
drc-seed-18,2026-12-22,mll_top,drc,,,,,0,,,09cde37
release-mll_lane_pair-4,2026-12-22,mll_lane_pair,release,2.6,0.0,3.1,0,0,1448.2,9759,09cde37
release-mll_flit-5,2026-12-22,mll_flit,release,64.8,0.0,8.3,0,0,2712.3,18612,09cde37
release-mll_top-3,2026-12-22,mll_top,release,24.3,0.0,6.5,0,0,3085.2,27333,09cde37
rebuild-1.3-1,2026-12-22,all,rebuild,,,,,,,,2bb9253
baseline-1,2026-12-22,all,power and area,,,,,,11590.1,84981,09cde37
port-minima-1,2026-12-22,all,flat FF minima,,,,,,,,b3909f3
recovery-1,2026-12-22,all,work builds,33.9,0.0,8.1,0,,11172.8,79639,8988048
signoff-clean-10,2026-12-22,all,signoff,,,,,,,,e87bc56
signoff-clean-11,2026-12-22,all,signoff,2.6,0.0,3.3,0,0,11172.8,79639,0a5614c
release-mll_lane_pair-5,2026-12-22,mll_lane_pair,release,2.6,0.0,3.3,0,0,1432.5,9573,0a5614c
release-mll_flit-6,2026-12-22,mll_flit,release,55.2,0.0,4.7,0,0,2618.1,17379,0a5614c
release-mll_top-4,2026-12-22,mll_top,release,22.8,0.0,5.2,0,0,2824.7,23968,0a5614c
drc-seed-21,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-22,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-23,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-24,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-25,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-mll_lane_pair-21,2026-12-22,mll_lane_pair,drc,,,,,0,,,0a5614c
drc-seed-mll_flit-21,2026-12-22,mll_flit,drc,,,,,0,,,0a5614c
drc-seed-mll_flit-22,2026-12-22,mll_flit,drc,,,,,0,,,0a5614c
drc-seed-26,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-27,2026-12-22,mll_top,drc,,,,,0,,,0a5614c
drc-seed-mll_flit-23,2026-12-22,mll_flit,drc,,,,,0,,,0a5614c
drc-seed-mll_flit-24,2026-12-22,mll_flit,drc,,,,,0,,,0a5614c
drc-windows-2,2026-12-22,mll_flit,drc,,,,,,,,0a5614c
base-rebuild-1,2026-12-22,mll_top,gds,,,,,,,,2114279
synth-rt-1,2026-12-22,mll_flit_rt,synthesis,-38.8,-53.3,,,,8546.0,15472,cc830c3
synth-rt-1,2026-12-22,mll_top_rt,synthesis,-26.7,-281.3,,,,1524.8,10613,cc830c3
trial-top-rt-1,2026-12-22,mll_top_rt,place,66.9,0.0,13.5,,,35222,20391,262f0e7-dirty
trial-top-rt-1,2026-12-22,mll_top_rt,groute,29.1,0.0,7.6,0,,35492,25018,262f0e7-dirty
flit-rt-1,2026-12-22,mll_flit_rt,signoff,22.0,0.0,8.3,0,0,3418.7,15468,fe326a8-dirty
mends-1,2026-12-23,mll_lane_pair,signoff,2.0,0.0,2.1,,0,1437.0,9647,c9d580b
mends-1,2026-12-23,mll_flit,signoff,66.8,0.0,8.5,,0,2667.9,17985,c9d580b
mutants-6,2026-12-23,mll_flit,bench,,,,,,,,e937baf
mends-2-held,2026-12-23,mll_lane_pair,gds,1.6,0.0,8.4,,0,1462.3,9894,b321d52
mends-2-held,2026-12-23,mll_flit,gds,49.0,0.0,9.1,,0,2758.9,19199,b321d52
mends-2,2026-12-24,mll_lane_pair,signoff,1.6,0.0,2.5,,0,1436.8,9642,be0b05d
mends-2,2026-12-24,mll_flit,signoff,62.0,0.0,7.7,,0,2680.6,18123,be0b05d
mends-2,2026-12-24,mll_top,signoff,17.5,0.0,7.1,,0,2867.7,25206,be0b05d
mends-2,2026-12-24,mll_lane_pair,signoff,1.6,0.0,2.5,,0,1436.8,9642,3395d58
mends-2,2026-12-24,mll_flit,signoff,62.0,0.0,7.7,,0,2680.6,18123,3395d58
mends-2,2026-12-24,mll_top,signoff,17.5,0.0,7.1,,0,2867.7,25206,3395d58
seq-mends-bench-1,2026-12-24,mll_top,bench,,,,,,,,2731002
mends-3,2026-12-24,mll_top,gds,25.6,0.0,7.8,,0,2911.7,25395,79ccfab
mends-3,2026-12-24,mll_lane_pair,signoff,1.6,0.0,2.5,,0,1436.8,9642,2731002
mends-3,2026-12-24,mll_flit,signoff,62.0,0.0,7.7,,0,2680.6,18123,2731002
mends-3,2026-12-24,mll_top,signoff,20.4,0.0,6.1,,0,2911.7,25395,2731002
mutants-7,2026-12-24,mll_top,bench,,,,,,,,b2aec02
mends-3,2026-12-24,mll_lane_pair,signoff,1.6,0.0,2.5,,0,1436.8,9642,1a04155
mends-3,2026-12-24,mll_flit,signoff,62.0,0.0,7.7,,0,2680.6,18123,1a04155
mends-3,2026-12-24,mll_top,signoff,20.4,0.0,6.1,,0,2911.7,25395,1a04155
mends-4,2026-12-24,mll_top,gds,32.2,0.0,7.7,,0,2834.1,24265,54a54de
mends-4,2026-12-24,mll_lane_pair,signoff,1.6,0.0,2.5,,0,1436.8,9642,fbcd008
mends-4,2026-12-24,mll_flit,signoff,62.0,0.0,7.7,,0,2680.6,18123,fbcd008
mends-4,2026-12-24,mll_top,signoff,21.9,0.0,5.0,,0,2834.1,24265,fbcd008
mutants-8,2026-12-25,mll_lane_pair,signoff,1.6,0.0,2.5,,0,1436.8,9642,30c12ba
mutants-8,2026-12-25,mll_flit,signoff,62.0,0.0,7.7,,0,2680.6,18123,30c12ba
mutants-8,2026-12-25,mll_top,signoff,21.9,0.0,5.0,,0,2834.1,24265,30c12ba
