run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,utilization_pct
top_floorplan_1,a1c663e,top,place,-307.7,-78907.6,1.3,,,,47647,
top_floorplan_2,5495077,top,place,-439.7,-36568.3,-3.4,,,,50549,
top_floorplan_3,03a61a4,top,place,-993.1,-155662.1,-0.1,,,8292,58402,18.4
trial_synthesis,5ee466d,tile,synthesis,-53,,,,,9792,72200,
tile_first_route,5ee466d,tile,place,-19.5,-120.5,20.0,,,11284,77927,71
tile_first_route,5ee466d,tile,cts,4.1,0.0,9.9,,,11730,81563,74
tile_first_route,5ee466d,tile,route,24.8,0.0,12.3,0,0,11761,82193,74
tile_engine_e826d74,e826d74,tile,place,-64.8,-29307.1,22.8,,,11087,76531,70
tile_engine_e826d74,e826d74,tile,cts,2.5,0.0,10.1,,,11394,78816,72
tile_engine_e826d74,e826d74,tile,route,11.1,0.0,12.9,0,0,11419,79400,72
top_boundary_1,ff6df1d,top,place,-1054.6,-238270.1,-3.4,,,,58467,
top_boundary_2,ff6df1d,top,place,-125.8,-55849.8,12.3,,,,49446,
top_boundary_3,6402e90,top,place,-46.4,-689.0,13.6,,,8828,55876,13.2
tile_slvt_cap,18f8785,tile,synthesis,-155,,,,,6851,49928,
tile_slvt_cap,18f8785,tile,place,-84.7,-31080.7,21.6,,,7921,54762,71
tile_slvt_cap,18f8785,tile,cts,1.5,0.0,10.0,,,8326,57449,74
tile_slvt_cap,18f8785,tile,route,9.6,0.0,12.7,0,0,8358,57716,75
top_boundary_4,235bb76,top,place,24.0,0.0,18.4,,,8749,54720,16.5
tile_fast_hold,4489ae2,tile,place,-72.1,-30856.5,4.3,,,,54980,
tile_fast_hold,4489ae2,tile,cts,2.1,0.0,10.0,,,,58707,
tile_fast_hold,4489ae2,tile,route,5.3,0.0,11.9,0,0,8509,60064,76
top_boundary_5,4a7efd7,top,place,42.1,0.0,14.0,,,,55233,
top_boundary_6,4a7efd7,top,cts,-98.7,-7003.1,0.8,,,,57666,
tile_engine_operands,6caec2f,tile,synthesis,1,,,,,7081,50761,
tile_engine_operands,6caec2f,tile,place,4.3,0.0,4.1,,,,,
tile_engine_operands,6caec2f,tile,route,10.9,0.0,11.9,0,0,,,
top_route,72f4a34,top,place,12.1,0.0,-29.9,,,,54852,
top_route,72f4a34,top,route,-103.9,-13355.1,3.4,0,0,,75275,
top_route,e5b1865,top,route,-59.4,-9415.6,3.5,0,0,,75179,70
top_route,f3e21ac,top,cts,-52.0,-299.8,-101.2,,,,,
top_route,f3e21ac,top,route,-21.9,-6450.5,3.0,0,0,,74556,70
top_route,f3e21ac,top,eco,-21.9,-6456.7,3.1,0,0,,74651,70
tile_route,72f4a34,tile,place,4.3,0.0,4.1,,,,,
tile_route,72f4a34,tile,route,10.9,0.0,11.9,0,0,,57789,75.3
top_route,1c07bd7,top,eco_scan_enable,-29.3,-6647.5,2.1,0,0,,74729,70
bench_mutants,2b3e654,top,mutants,,,,,,,,
bench_mutants,2b3e654,tile,mutants,,,,,,,,
bench_mutants,3e61357,top,mutants,,,,,,,,
bench_mutants,3e61357,tile,mutants,,,,,,,,
bench_mutants,b908dd9,top,mutants,,,,,,,,
bench_mutants,b908dd9,tile,mutants,,,,,,,,
scan_final,891a720,top,scan,,,,,,,537033,
scan_final_broken,9c7a27c,top,scan,,,,,,,537033,
mbist_final,891a720,top,mbist_sdf,18.1,,9.7,,,,,
chain_order,891a720,top,chain_order,,,,,,,,
top_ir_grid,31d75d6,top,route,-29.1,-459.1,3.1,,0,,76240,
top_ir_grid,31d75d6,top,eco,-28.8,-440.8,2.3,,0,,76361,
top_clock_rail_ends,70abe11,top,cts,-96.9,-8743.3,-61.6,,,,55954,
top_clock_rail_ends,70abe11,top,route,-50.9,-3191.2,3.2,,0,,74937,
top_clock_rail_ends,70abe11,top,eco,20.2,0.0,5.4,,0,,75026,
tile_core_395,69d82a5,tile,floorplan,,,,,,7818,52345,68.7
tile_core_395,69d82a5,tile,place,-2.6,-2.7,4.0,,,,54738,
tile_core_395,69d82a5,tile,cts,0.6,0.0,10.0,,,,56476,
tile_core_395,69d82a5,tile,route,11.3,0.0,11.9,0,0,,57993,74.6
top_clock_eco,1f15f45,top,route,19.7,0.0,8.8,,0,,74937,
top_clock_eco,1f15f45,top,eco,21.2,0.0,7.1,,0,,75068,
top_clock_eco_main,3e61357,top,route,19.7,0.0,8.8,,0,,74937,
top_clock_eco_main,3e61357,top,eco,21.2,0.0,7.1,,0,,75068,
top_candidate_skew,2047ab1,top,eco,27.9,0.0,3.5,,0,,75068,
tile_clock_395,5139127,tile,cts,0.4,0.0,10.0,,,,55874,
tile_clock_395,5139127,tile,route,20.9,0.0,11.8,0,0,,57193,74.2
tile_clock_395,d3f4eb8,tile,route,31.1,0.0,11.5,0,0,,57149,74.3
tile_clock_395,e391cee,tile,cts,0.4,0.0,13.0,,,,56483,
tile_clock_395,e391cee,tile,route,31.8,0.0,14.4,0,0,,57948,74.7
top_tile_395,ded48a9,top,cts,-104.1,-3536.2,-49.9,,,,55907,
top_tile_395,ded48a9,top,route,-23.4,-1153.7,7.3,,,,62164,
top_tile_395,ded48a9,top,eco,-67.8,-124.5,5.0,,,,62700,
top_tile_395,8c1c713,top,place,-284.8,-240296.6,-36.4,,,,57323,
top_tile_395,8c1c713,top,cts,-71.6,-230.0,-60.8,,,,55795,
top_tile_395,8c1c713,top,route,12.4,0.0,6.5,,0,,73196,
top_tile_395,8c1c713,top,eco,18.1,0.0,3.4,,0,,73358,
top_tile_395,c28b204,top,eco,18.1,0.0,3.4,,0,,73358,
top_tile_395,263b165,top,eco,18.0,0.0,3.4,,0,,73360,
top_tile_395,0f5f524,top,cts,-74.1,-16193.6,-118.1,,,,55520,
top_tile_395,0f5f524,top,route,5.8,0.0,7.2,,0,,73060,
top_tile_395,0f5f524,top,eco,28.4,0.0,-3.8,,0,,73483,
top_tile_395,593c30a,top,eco,8.6,0.0,7.2,,0,,73477,
top_tile_395,d5db060,top,eco,16.7,0.0,4.0,,0,,73360,
top_tile_395,58d9350,top,eco,3.2,0.0,6.5,,0,,73362,
top_tile_395,ec8d937,top,eco,13.3,0.0,6.5,,0,,73362,
top_tile_395,df9cb52,top,eco,19.1,0.0,6.5,,0,,73362,
top_write_queue,a16fe65,tile,route,26.4,0.0,14.9,,0,,57974,
top_write_queue,495ece2,top,route,-17.0,-135.0,7.3,,0,,111891,
top_write_queue,a7ed834,top,eco,1.2,0.0,7.4,,0,,112284,
top_write_queue,e1b8646,top,eco,1.2,0.0,7.4,,0,,112286,
top_write_queue,b7e554d,top,eco,1.2,0.0,3.9,,0,117915,112283,73
