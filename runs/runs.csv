run,date,level,stage reached,WNS,TNS,hold,overflow,DRC count,area,commit
beam_partition_standin,2026-12-24,beam_partition,detailed placement,-2.267,-141.567,-0.686,,,192557,d61f80e
beam_partition_first_placement_before,2026-12-24,beam_partition,detailed placement,-1.341,-3.446,-0.359,,,255693,c74ce59
beam_partition_first_placement,2026-12-24,beam_partition,detailed placement,0.715,0.000,-0.342,0,,255800,6f60718
beam_partition_taps,2026-12-24,beam_partition,synthesis,,,,,,215101,2a054fa
beam_partition_taps5,2026-12-24,beam_partition,detailed placement,0.241,0.000,-0.282,,,271398,7e229c3
beam_partition_taps6,2026-12-24,beam_partition,detailed placement,0.894,0.000,-0.433,,,275127,7e229c3
beam_partition_power_grid,2026-12-24,beam_partition,detailed placement,0.715,0.000,-0.342,0,,255800,a680c69
beam_engine_first_placement_before,2026-12-24,beam_engine,detailed placement,-1.216,-9.448,-0.251,,,,
beam_engine_first_placement,2026-12-24,beam_engine,detailed placement,-0.007,-0.054,-0.106,,,573604,6983bbc
beam_partition_routed,2026-12-24,beam_partition,signoff,0.692,0.000,0.093,0,0,296605,90f26d2
beam_partition_outline,2026-12-24,beam_partition,signoff,0.703,0.000,0.066,0,0,294613,0718aea
beam_engine_spine_100,2026-12-24,beam_engine,global route (trial),-2.850,-252.930,-0.133,1634,,,6983bbc
beam_engine_spine_140,2026-12-24,beam_engine,global route (trial),-0.340,-18.210,0.029,23,,575156,ff97cdb
beam_engine_partition_1004,2026-12-24,beam_engine,global route (trial),-0.600,-55.540,0.072,0,,576732,0e84177
beam_engine_routed,2026-12-24,beam_engine,global route,0.063,0.000,-0.129,11882,,742489,0673751
beam_engine_east_strip,2026-12-24,beam_engine,final (flow extraction),-0.063,-0.100,-0.041,0,0,734072,6fafd3d
beam_engine_signoff_first,2026-12-24,beam_engine,signoff,-0.558,-7.130,-0.043,0,30493,734072,119089e
beam_engine_signoff,2026-12-24,beam_engine,signoff,-0.377,-3.721,0.044,0,0,734159,663eb1b
flat_timing_routed,2026-12-24,both,signoff (flat),-0.377,-3.721,0.041,,,,663eb1b
beam_engine_rc_trial,2026-12-24,beam_engine,final (scaled extraction),-0.462,-1.368,0.002,0,0,732490,87ed6fb+trial
beam_partition_rebudget,2026-12-24,beam_partition,signoff,0.133,0.000,0.017,0,0,295791,b1795b5
beam_engine_closure_flow,2026-12-24,beam_engine,global route (stopped),-1.772,-34.316,0.096,90,,,b1795b5
flat_timing_rebudget,2026-12-24,both,signoff (flat),-0.377,-3.721,0.005,,,,b1795b5
beam_engine_correlation,2026-12-24,beam_engine,final (flow view by corner),-0.377,-3.721,0.044,,,,b1795b5
beam_engine_closure_route,2026-12-24,beam_engine,final (flow extraction),0.067,0.000,0.067,2,0,772093,0effb02
beam_engine_signoff_closure,2026-12-24,beam_engine,signoff,0.107,0.000,0.084,0,0,772093,0effb02
flat_timing_closure,2026-12-24,both,signoff (flat),0.107,0.000,0.018,,,,0effb02
beam_engine_budgets,2026-12-24,beam_engine,signoff,0.086,0.000,0.073,0,0,772504,3de8995
flat_timing_budgets,2026-12-24,both,signoff (flat),0.086,0.000,0.018,,,,3de8995
release_1.0_make_signoff,2026-12-24,both,signoff (clean checkout),0.107,0.000,0.084,0,0,772093,a06005b
beam_engine_antenna_abstract,2026-12-25,beam_engine,signoff,0.076,0.000,0.073,0,0,772494,cdd5987
flat_timing_antenna_abstract,2026-12-25,both,signoff (flat),0.076,0.000,0.018,,,,cdd5987
release_1.0_make_signoff_cdd5987,2026-12-25,both,signoff (clean checkout),0.076,0.000,0.073,0,0,772494,cdd5987
power_before,2026-12-25,both,signoff (breakdown of release 1.0),0.076,0.000,0.073,,,772494,cdd5987
beam_partition_clock_tree,2026-12-25,beam_partition,signoff,0.164,0.000,0.023,0,0,284142,e3b956e
beam_engine_clock_tree,2026-12-25,beam_engine,signoff,0.246,0.000,0.066,0,0,701902,d508b6e
flat_timing_clock_tree,2026-12-25,both,signoff (flat),0.246,0.000,0.024,,,,d508b6e
release_1.1_candidate_make_signoff_d508b6e,2026-12-25,both,signoff (clean checkout; top-antenna-strict failed),0.246,0.000,0.066,0,0,701902,d508b6e
beam_engine_strict_antenna,2026-12-25,beam_engine,signoff (strict antenna deck PASS),0.249,0.000,0.066,0,0,701995,786769d
flat_timing_strict_antenna,2026-12-25,both,signoff (flat),0.249,0.000,0.024,,,,786769d
release_1.1_make_signoff_786769d,2026-12-25,both,signoff (clean checkout; every step passed; --release PASS both levels),0.249,0.000,0.066,0,0,701995,786769d
eco1_cones_no_sizing,2026-12-25,beam_engine_eco1,final (flow extracted; cones copied without leaf buffers or sizing),0.035,0.000,0.072,0,0,702728,before 1dfba38
eco1_extracted_sizing,2026-12-25,beam_engine_eco1,final (flow extracted; release paths loaded by the new cones),0.189,0.000,0.072,0,0,702735,before 1dfba38
eco1_leaf_buffers,2026-12-25,beam_engine_eco1,final (flow extracted; leaf buffers),0.261,0.000,0.072,0,0,703102,1dfba38
eco1_signoff,2026-12-25,beam_engine_eco1,signoff (SIGNOFF PASS; goals met; flat PASS),0.261,0.000,0.065,0,0,703102,87474f4
release_1.2_make_signoff_87474f4,2026-12-25,all three,signoff (clean checkout; 42 steps passed; --release PASS at three configurations),0.261,0.000,0.065,0,0,703102,87474f4
ties_spares_partition_ties_only,2026-12-25,beam_partition,global route (trial without spares),0.144,0.000,0.095,0,,268849,51b0b22
ties_spares_partition,2026-12-25,beam_partition,signoff (SIGNOFF PASS; tie and spare check PASS),0.255,0.000,0.042,0,0,274031,51b0b22
ties_spares_top_first_route,2026-12-25,beam_engine,final (46 cells out of spare reach; spare_reach FAIL),0.624,0.000,0.026,0,0,659576,6d41ba7
ties_spares_top_tie_capacitance,2026-12-25,beam_engine,final (3 tie nets over 225 fF; then one new tie 68.5 um from a load),0.625,0.000,0.028,0,0,660786,c184b8d
release_1.3_signoff,2026-12-25,beam_engine,signoff (SIGNOFF PASS; tie and spare check PASS; flat PASS),0.813,0.000,0.064,0,0,660786,83eabc4
release_1.3_make_signoff_83eabc4,2026-12-25,both,signoff (clean checkout; 33 steps passed; --release PASS both levels),0.813,0.000,0.064,0,0,660786,83eabc4
eco2_head_override,2026-12-26,beam_engine_eco2,signoff (SIGNOFF PASS; metal only on spare group 7; 23 nets rerouted; 7 masks; flat PASS),0.813,0.000,0.064,0,0,660786,221cd14
release_1.4_make_signoff_221cd14,2026-12-26,all three,signoff (clean checkout; 52 steps passed; --release PASS for partition; engine and ECO 2),0.813,0.000,0.064,0,0,660786,221cd14
partition_views_corner_spef,2026-12-26,all three,signoff (working build; partition views at each corner's wire capacitance; SIGNOFF PASS for partition; engine and ECO 2; layouts of 221cd14),0.732,0.000,0.064,0,0,660786,42f2a0c
release_1.5_make_signoff_42f2a0c,2026-12-26,all three,signoff (clean checkout; 52 of 53 steps passed; top-boundary-timing ran before ECO 2 was built),0.732,0.000,0.064,0,0,660786,42f2a0c
release_1.5_make_signoff_07401fc,2026-12-26,all three,signoff (clean checkout; 40 of 53 steps passed and none failed when recorded; --release PASS for partition; engine and ECO 2),0.732,0.000,0.064,0,0,660786,07401fc
