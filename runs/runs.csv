run,block,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_scan_enable_chain,sor_slice,gplace,-1170.9,-1016813.4,,0.157,,4346
slice_scan_enable_chain,sor_slice,gplace,17.5,0.0,,0.157,,4380
slice_outline,sor_slice,place,-7.8,-11.0,-9.2,,,3466
slice_outline,sor_slice,place,-21.5,-108.7,-9.2,0.157,,3549
slice_integration_faults,sor_slice,gplace,,,,,,
slice_outline,sor_slice,place,0.5,0.0,-9.2,0.098,,3468
slice_ir_placed,sor_slice,place,0.5,0.0,-9.2,0.098,,3468
slice_clock_first,sor_slice,clock,-80.5,-158.2,2.8,,,3868
top_spine,sor_top,place,-325.6,-203253.4,-9.9,0.099,,5745
top_spine,sor_top,place,-49.6,-791.3,-9.8,,,5697
top_spine,sor_top,place,-12.1,-13.6,-9.8,,,5706
top_spine,sor_top,place,-28.7,-174.7,-9.8,,,5748
top_ir_placed,sor_top,place,-27.5,-124.3,-9.8,,,5641
top_ir_placed,sor_top,place,-29.1,-73.0,-9.8,,,5627
top_clock,sor_top,clock,-55.5,-502.4,-108.2,,,6481
top_route,sor_top,route,-95.3,-39116.1,-143.2,0,38359,6481
slice_clock_tree,sor_slice,clock,-27.4,-51.3,8.8,,,3862.1
slice_clock_tree,sor_slice,clock,-15.2,-26.4,6.4,,,3883.7
slice_clock_tree,sor_slice,clock,-17.8,-28.8,5.6,,,3889.1
slice_ir_grid,sor_slice,clock,-15.2,-26.4,6.4,,,3883.7
slice_route,sor_slice,route,-188.2,-33744.4,-82.7,1371,,3918.4
slice_route,sor_slice,route,-126.8,-6845.0,-21.3,0,,3918.4
slice_route,sor_slice,route,-133.1,-19854.1,-2.8,0,,3889.1
slice_route,sor_slice,route,-24.8,-875.3,-26.2,0,,3914.3
slice_ir_grid,sor_slice,clock,-17.8,-28.8,5.6,,,3889.1
slice_route,sor_slice,clock,10.0,0.0,5.6,,,3888.7
slice_route,sor_slice,route,-202.3,-48004.0,-47.5,0,,3888.7
slice_route,sor_slice,route,-8.3,-8.3,8.0,0,558,3934.0
slice_route,sor_slice,route,-10.0,-10.0,8.0,0,7306,3931.5
top_clock_balance,sor_top,clock,-61.1,-269.7,-62.8,,,6330.3
top_clock_balance,sor_top,clock,-81.1,-472.5,-54.4,,,6331.0
top_route,sor_top,route,-103.1,-48384.6,-65.0,0,21044,6331.0
slice_route,sor_slice,route,-274.4,-113755.9,-62.0,0,,3888.7
slice_route,sor_slice,route,-30.2,-634.8,-8.9,0,6772,4013.8
slice_route,sor_slice,route,-30.2,-634.8,-8.9,0,0,3929.0
signoff_first_pass,sor_slice,final,-48.2,-486.9,0.7,0,0,3929.0
top_route,sor_top,route,-73.3,-25447.1,-79.7,0,0,6118.1
signoff_first_pass,sor_top,final,-100.2,-36470.3,-70.6,0,17,6118.1
top_route,sor_top,clock,-14.9,,-28.5,,,
top_route,sor_top,route,,,,167,,
top_route,sor_top,place,10.2,0.0,-2.5,,,5480.3
top_route,sor_top,clock,-14.5,-36.0,-55.1,,,6306.5
top_route,sor_top,route,-230.2,-140836.6,-70.0,0,,6306.5
top_route,sor_top,route,-237.8,-111247.6,-58.4,0,0,6306.5
top_route,sor_top,eco,-64.5,-10279.9,-7.2,,,6708.9
slice_route,sor_slice,clock,10.1,0.0,8.2,,,3964.3
slice_route,sor_slice,route,,,,279,,3964.3
signoff_second_pass,sor_top,final,-237.8,-111247.6,-58.4,0,0,6108.1
top_route,sor_top,clock,-63.6,-605.6,-40.0,,,
top_route,sor_top,route,-67.7,-10054.1,-45.7,0,,
slice_route,sor_slice,groute,-190.6,-10560.8,-64.7,0,,4029.6
slice_route,sor_slice,groute_repair,-46.0,-156.9,7.3,0,,4131.7
top_route,sor_top,groute,-68.2,-9149.4,-39.1,0,,6328.2
top_route,sor_top,groute_repair,-59.8,-1006.2,4.5,0,,6644.3
make_signoff,sor_slice,place,-21.3,-21.3,-9.3,,,3562.9
make_signoff,sor_slice,groute_repair,-33.1,-1688.1,-0.4,0,,4246.8
make_signoff,sor_slice,route,,,,0,0,4246.8
make_signoff,sor_slice,eco_before,-70.0,-5660.4,-6.0,,,
make_signoff,sor_slice,final_split,-138.6,-3128.5,-99.1,,2,4180.3
make_signoff,sor_top,place_split_views,4.2,0.0,-13.4,,,5471.4
make_signoff,sor_top,clock_split_views,-140.7,-1124.6,-146.3,,,6338.3
make_signoff,sor_top,groute_split_views,-131.8,-13705.4,-143.0,0,,6338.3
make_signoff,sor_slice,final_noclone,-158.7,,0.4,,0,
make_signoff,sor_slice,final,-134.6,-238.9,0.1,,0,4167.4
make_signoff,sor_slice,signoff,-134.6,-205.0,-0.07,,0,4167.4
make_signoff,sor_slice,final_noslew,-25.1,-25.1,2.3,,0,
make_signoff,sor_slice,signoff_noslew,-25.1,-25.1,-1.1,,0,4163.6
slice_clock_tree,sor_slice,T0_clock,10.4,,-7.6,,,
slice_clock_tree,sor_slice,T0_global_route,-412.4,,-132.0,,,
slice_clock_tree,sor_slice,T1_clock,0.6,,9.6,,,
slice_clock_tree,sor_slice,T1_global_route,-250.6,,-72.3,,,
slice_clock_tree,sor_slice,T2_clock,10.2,,9.7,,,
slice_clock_tree,sor_slice,T2_global_route,-157.7,,-78.5,,,
slice_clock_tree,sor_slice,T2_route,-54.7,,-22.0,,0,
slice_clock_tree,sor_slice,flow_route,-70.0,,-6.0,,0,
slice_clock_tree,sor_slice,grt_reserves_flow,-216.0,,-120.2,0,,
slice_clock_tree,sor_slice,grt_reserves_m2m3_only,-153.8,,-26.5,0,,
slice_clock_tree,sor_slice,grt_no_reserves,-168.5,,-28.9,0,,
slice_clock_tree,sor_slice,L23_route_repair,-2.3,,7.9,0,,
slice_clock_tree,sor_slice,L23_route_iter9,,,,,1276,
make_signoff,sor_slice,signoff_fresh_6508629,-25.1,-25.1,-1.1,,0,4163.6
make_signoff,sor_top,route_guides_6508629,-56.7,-416.7,-7.2,25373,,6754.4
make_signoff,sor_top,route_e840f01,-57.8,,-76.9,0,0,6338.2
make_signoff,sor_top,signoff_f45d93d,-71.0,-4895,-82.4,0,0,6139.8
make_signoff,sor_slice,signoff_fresh_eda152b,-25.1,-25.1,-1.1,,0,4163.6
make_signoff,sor_top,clock_eda152b,-68.7,-4297.7,-87.2,,,6505.2
make_signoff,sor_top,route_eda152b,-68.5,-20731.4,-82.9,0,0,
make_signoff,sor_top,signoff_eda152b,-64.1,-20340,-80.3,0,0,6323.6
slice_clock_tree,sor_slice,trial_port_buffers_route,-66.1,-1442.9,-23.4,0,0,
slice_clock_tree,sor_slice,trial_port_buffers_eco,,,,,2073,
top_route,sor_top,eco_trial_access_retry_iter0,,,,,1990,
top_synthesis,sor_top,synth_flat_parent,134.4,0.0,,,,4241.7
top_synthesis,sor_top,synth_flat_eda152b,137.6,0.0,,,,4361.2
top_synthesis,sor_top,synth_units_parent,-118.0,-67242.5,,,,4553.1
top_synthesis,sor_top,synth_units_eda152b,-118.0,-67242.5,,,,4531.1
done_latency,sor_top,bench,,,,,,
top_setup_paths,sor_top,signoff_eda152b_causes,-64.1,-20340.9,,,,
top_setup_paths,sor_top,synth_19f9ac6,137.6,0.0,,,,4361.2
top_setup_paths,sor_top,synth_busy_retimed,135.8,0.0,,,,4322.3
top_setup_paths,sor_slice,synth_19f9ac6,,,,,,2991.7
top_setup_paths,sor_slice,synth_bist_copies,,,,,,3006.9
top_setup_paths,sor_top,synth_stage3_bits,126.3,0.0,,,,4239.1
top_clock_trunk,sor_top,clock_tree_e1,,,,,,
top_clock_trunk,sor_top,clock_tree_e2,,,,,,
top_clock_trunk,sor_top,clock_tree_e3,,,,,,
top_clock_trunk,sor_top,clock_tree_e4,,,,,,
top_clock_trunk,sor_top,clock_tree_e5,,,,,,
top_clock_trunk,sor_top,route_global_e5_m4m7,,,,0,,
top_clock_trunk,sor_top,route_global_e5_m6m7,,,,0,,
top_clock_trunk,sor_top,route_global_e5_m6m7_no_builder_rules,,,,0,,
top_clock_trunk,sor_top,clock_tree_e6,,,,,,
top_clock_trunk,sor_top,clock_tree_e7,,,,,,
top_clock_trunk,sor_top,clock_tree_e8,,,,,,
top_clock_trunk,sor_top,clock_tree_f1,,,,,,
top_clock_trunk,sor_top,clock_tree_f2,,,,,,
top_clock_trunk,sor_top,clock_tree_f3,,,,,,
top_clock_trunk,sor_top,clock_tree_e9,,,,,,
top_clock_trunk,sor_top,route_global_e9_m6m7,,,,0,,
top_clock_trunk,sor_top,clock_tree_c16,,,,,,
top_clock_trunk,sor_top,clock_tree_c12,,,,,,
top_clock_trunk,sor_top,clock_tree_s16,,,,,,
top_clock_trunk,sor_top,clock_tree_s12,,,,,,
top_clock_trunk,sor_top,clock_tree_t16,,,,,,
top_clock_trunk,sor_top,clock_T1_views250,-67.3,-4214.3,-82.6,,,6507.8
top_clock_trunk,sor_top,clock_T2_views378,-67.3,-4214.3,-82.6,,,6507.8
top_clock_trunk,sor_top,route_global_T1_m6m7,,,,0,,
top_clock_trunk,sor_top,route_global_T1_m5m7,,,,0,,
slice_clock_tree,sor_slice,r1_signoff,3.0,,7.5,,0,3700.8
slice_clock_tree,sor_slice,r3_signoff,-18.5,-42.5,3.2,,0,3810.8
slice_clock_tree,sor_slice,r4_route_global_repair,16.1,,8.9,0,,
slice_clock_tree,sor_slice,r4_signoff,3.2,0.0,5.7,,0,3848.9
slice_clock_tree,sor_slice,eco_rerouted_trial,-4.9,,-42.1,,25,
slice_clock_tree,sor_slice,eco_padding_trial,,,,,35,
top_clock_trunk,sor_top,trial_route_global_repair,15.2,,10.0,,,
top_clock_trunk,sor_top,trial_signoff_no_eco,-18.1,-426.3,-9.6,,0,
top_clock_trunk,sor_top,trial_signoff_eco,-16.7,-98.5,-4.2,,1,
make_signoff,sor_slice,signoff_fresh_db26720,3.2,0,5.7,,0,3848.9
make_signoff,sor_top,clock_db26720,-19.2,-196.2,-49.2,,,6506.0
make_signoff,sor_top,route_global_repair_db26720,0.7,0,10.0,0,,6970.8
make_signoff,sor_top,route_guides_db26720,,,,1710,,
make_signoff,sor_top,place_aligned_ports_trial_732b9e4,,,,0,,
ir_eco,sor_slice,eco_signoff,4.3,0.0,2.6,,0,3848.9
ir_eco,sor_top,eco_route_trial_1,,,,,212,
ir_eco,sor_top,eco_route_trial_2,,,,,120,
ir_eco,sor_top,eco_route_trial_3,,,,,10,
make_signoff,sor_slice,signoff_fresh_13c25ee,3.2,0,5.7,,0,3848.9
make_signoff,sor_top,trial_t1_clock_f68d062,-28.5,-353.2,-56.1,,,6502.2
make_signoff,sor_top,trial_t1_route_global_f68d062,-108.1,-27588.9,-47.1,,,6502.2
make_signoff,sor_top,trial_t1_route_repair_f68d062,-24.1,-323.2,10.0,0,,6821.4
make_signoff,sor_top,trial_t1_detailed_route_pass7_f68d062,,,,,1033,
make_signoff,sor_top,trial_t2_clock_00a0869,9.2,0.0,-23.4,,,6487.4
make_signoff,sor_top,trial_t2_route_global_00a0869,-60.7,-15240.4,-21.3,,,6487.4
make_signoff,sor_top,trial_t2_route_repair_00a0869,15.2,0.0,4.1,0,,6807.6
make_signoff,sor_top,trial_t2_detailed_route_00a0869,,,,,16,
make_signoff,sor_top,place_13c25ee,13.2,0.0,-1.3,,,5642.0
make_signoff,sor_top,clock_13c25ee,-23.7,-184.4,-58.1,,,6499.3
make_signoff,sor_top,route_global_13c25ee,-70.8,-18468.4,-68.7,,,6499.3
make_signoff,sor_top,route_repair_13c25ee,-8.5,-19.9,8.9,0,,6854.5
make_signoff,sor_top,detailed_route_13c25ee,,,,,211,
make_signoff,sor_top,eco_extracted_13c25ee,-167.9,-2805.5,-52.1,,,
ir_eco,sor_slice,eco_signoff_13c25ee,4.3,0.0,2.6,,0,3848.9
make_signoff,sor_top,trial_t2_eco_extracted_00a0869,-1893.5,,-8.9,,,
make_signoff,sor_top,trial_t2_eco_route_iter10_00a0869,,,,,244,
make_signoff,sor_top,trial_t3_clock_2b30d49,10.3,0.0,-0.2,,,
make_signoff,sor_top,trial_t3_route_global_2b30d49,-53.3,-14356.9,-17.9,,,
make_signoff,sor_top,trial_t3_route_repair_2b30d49,1.1,0.0,10.0,0,,
make_signoff,sor_top,trial_t3_detailed_route_2b30d49,,,,,30,
make_signoff,sor_top,trial_t3_eco_extracted_2b30d49,-1060.2,,-527.5,,,
make_signoff,sor_slice,signoff_fresh_55aa911,3.2,0,5.7,,0,3848.9
ir_eco,sor_slice,eco_signoff_55aa911,4.3,0.0,2.6,,0,3848.9
make_signoff,sor_top,trial_t5_route_repair_25ff954,6.4,0.0,10.0,0,,
make_signoff,sor_top,trial_t5_route_guides_25ff954,-683.8,-2402.0,-15.3,0,,
make_signoff,sor_top,trial_t5_detailed_route_25ff954,,,,,0,
make_signoff,sor_top,trial_t5_eco_extracted_25ff954,-570.4,,-12.2,,,
make_signoff,sor_top,route_guides_55aa911,-683.8,-2402.0,-15.3,0,,
make_signoff,sor_top,detailed_route_55aa911,,,,,0,
make_signoff,sor_top,eco_extracted_55aa911,-572.7,,-12.5,,,
make_signoff,sor_top,eco_route_stopped_55aa911,,,,,1998,
make_signoff,sor_top,trial_t3_eco32_final_2b30d49,-162.3,-162.3,-26.1,,0,
make_signoff,sor_top,trial_t3_guides_rule_as_built,-1283.2,-21489.3,-751.3,0,,
make_signoff,sor_top,trial_t3_guides_no_rule_branch_columns,-33.2,,-6.0,0,,
make_signoff,sor_top,trial_t3_guides_no_rule_branch_east_stage,-28.9,,-4.0,0,,
make_signoff,sor_top,trial_t6_route_repair_c3ea59c,-13.9,-21.0,10.0,0,,
make_signoff,sor_top,trial_t6_route_guides_c3ea59c,-15.0,-164.9,-5.4,0,,
make_signoff,sor_top,trial_t6_detailed_route_c3ea59c,,,,,0,
make_signoff,sor_top,trial_t6_signoff_no_eco_c3ea59c,-33.6,-2674.0,-20.7,,0,6654.5
make_signoff,sor_slice,signoff_fresh_c3ea59c,3.2,0,5.7,,0,3848.9
make_signoff,sor_top,trial_t6e_eco_fresh_session_c3ea59c,-16.0,-35.2,-7.0,,0,
make_signoff,sor_top,trial_t6e_eco_second_pass_c3ea59c,-2.5,-3.3,3.1,,0,
make_signoff,sor_top,trial_t7_clock_e0c9d91,-6.7,-18.0,-0.1,,,
make_signoff,sor_top,trial_t7_route_guides_e0c9d91,-1.3,-2.2,-4.5,0,,
make_signoff,sor_top,trial_t7_detailed_route_e0c9d91,,,,,0,
make_signoff,sor_top,trial_t7_eco_before_e0c9d91,-24.0,-1215.0,-6.5,,,
make_signoff,sor_top,trial_t7_eco_pass1_5725fea,-7.0,-38.7,-10.3,,0,
make_signoff,sor_top,trial_t7_eco_pass2_5725fea,4.0,0.0,-5.2,,0,
make_signoff,sor_top,trial_t7_signoff_5725fea,-3.9,-3.9,-5.2,,0,6663.6
make_signoff,sor_top,trial_t7_eco_pass3_88d3bf8,7.6,0.0,-2.9,,0,
make_signoff,sor_top,trial_t7_eco_pass4_b5aeff6,12.3,0.0,-3.0,,0,
make_signoff,sor_top,trial_t7_eco_pass5_98dae31,12.3,0.0,3.1,,0,
make_signoff,sor_top,trial_t7e_signoff_98dae31_overlap,,,,,1,
make_signoff,sor_top,trial_t7f_eco_pass6_b44c147,12.3,0.0,3.1,,0,
make_signoff,sor_top,trial_t7f_signoff_b44c147,12.7,0.0,3.1,,0,6672.0
ir_eco,sor_top,trial_t7_ir_eco_pass1,9.7,,-5.2,,0,
ir_eco,sor_top,trial_t7_ir_eco_pass2,12.4,,-4.5,,0,
make_signoff,sor_slice,signoff_fresh_98dae31,3.2,0,5.7,,0,3848.9
make_signoff,sor_top,tenth_run_clock_98dae31,-4.7,,-0.1,,,
make_signoff,sor_top,tenth_run_route_guides_98dae31,-4.2,,-15.5,0,,
make_signoff,sor_top,tenth_run_eco_pass2_98dae31,1.0,,-4.6,,0,
make_signoff,sor_top,tenth_run_signoff_98dae31,1.0,,-4.6,,6,6663.8
make_signoff,design,tenth_run_flat_timing_98dae31,-22.3,-279.8,-4.6,,,
make_signoff,sor_slice,eleventh_run_place_da865d4,1.3,,-1.2,,,
make_signoff,sor_slice,eleventh_run_clock_da865d4,9.7,,10.0,,,
make_signoff,sor_slice,eleventh_run_route_repair_da865d4,-1.5,,10.0,,0,
make_signoff,sor_slice,eleventh_run_eco_before_da865d4,-25.2,,5.7,,,
make_signoff,sor_slice,thirteenth_run_place_61f63f7,15.1,0.0,-1.2,,,3667.7
make_signoff,sor_slice,thirteenth_run_clock_61f63f7,9.1,0.0,9.5,,,3893.6
make_signoff,sor_slice,thirteenth_run_route_global_61f63f7,-93.9,-7697.9,3.8,,,3893.6
make_signoff,sor_slice,thirteenth_run_route_repair_61f63f7,-42.4,-182.4,10.0,,,3991.4
make_signoff,sor_slice,thirteenth_run_eco_before_61f63f7,-101.3,-1143.6,3.6,,,8876.0
make_signoff,sor_slice,thirteenth_run_eco1_61f63f7,6.9,0.0,3.6,,,8876.0
make_signoff,sor_slice,thirteenth_run_final_61f63f7,6.9,0.0,3.6,,,8876.0
make_signoff,sor_top,thirteenth_run_place_61f63f7,9.7,0.0,3.3,,,5676.8
make_signoff,sor_top,thirteenth_run_clock_61f63f7,9.6,0.0,-12.3,,,6543.4
make_signoff,sor_top,thirteenth_run_route_global_61f63f7,-59.2,-3994.4,-26.0,,,6543.4
make_signoff,sor_top,thirteenth_run_route_repair_61f63f7,5.7,0.0,10.0,,,6870.5
make_signoff,sor_top,thirteenth_run_eco_before_61f63f7,-22.3,-481.0,-3.5,,,14453.0
make_signoff,sor_top,thirteenth_run_eco1_61f63f7,-10.0,-10.0,-5.5,,,14453.0
make_signoff,sor_top,thirteenth_run_final_61f63f7,12.1,0.0,3.0,,,14453.0
make_signoff,sor_slice,slice_1c2ed79_eco_before,-101.3,-1143.6,3.6,,,8876.0
make_signoff,sor_slice,slice_1c2ed79_eco1,2.3,0.0,3.7,,,8876.0
make_signoff,sor_slice,slice_1c2ed79_eco2,8.9,0.0,3.7,,,8876.0
make_signoff,sor_slice,slice_1c2ed79_final,8.9,0.0,3.7,,,8876.0
make_signoff,sor_top,top_1c2ed79_place,16.7,0.0,4.5,,,5622.3
make_signoff,sor_top,top_1c2ed79_clock,1.2,0.0,-0.4,,,6443.7
make_signoff,sor_top,top_1c2ed79_route_global,-50.6,-3768.0,-18.4,,,6443.7
make_signoff,sor_top,top_1c2ed79_route_repair,13.8,0.0,-3.3,,,6752.0
make_signoff,sor_top,top_82a65d4_eco_before,-17.9,-547.0,-11.0,,,14453.0
make_signoff,sor_top,top_82a65d4_eco1,-33.5,-95.1,-3.8,,,14453.0
make_signoff,sor_top,top_82a65d4_eco2,11.9,0.0,1.4,,,14453.0
make_signoff,sor_top,top_82a65d4_final,12.1,0.0,2.4,,,14453.0
make_signoff,sor_top,top_13c873c_eco_before,-17.9,-547.0,-11.0,,,14453.0
make_signoff,sor_top,top_13c873c_eco1,-2.2,-3.6,-3.6,,,14453.0
make_signoff,sor_top,top_13c873c_eco2,12.5,0.0,2.9,,,14453.0
make_signoff,sor_top,top_13c873c_final,12.5,0.0,2.9,,,14453.0
make_signoff,sor_top,top_a2a6e3a_place,16.7,0.0,4.5,,,5622.3
make_signoff,sor_top,top_a2a6e3a_clock,-0.7,-0.7,-5.7,,,6478.8
make_signoff,sor_top,top_a2a6e3a_route_global,-47.7,-6512.1,-18.5,,,6478.8
make_signoff,sor_top,top_a2a6e3a_route_repair,14.9,0.0,3.5,,,6777.1
make_signoff,sor_top,top_a2a6e3a_route_global2,8.0,0.0,-9.3,,,6777.1
make_signoff,sor_top,top_a2a6e3a_eco_before,-13.6,-77.1,-11.2,,,14453.0
make_signoff,sor_top,top_a2a6e3a_eco1,-10.1,-10.1,-6.2,,,14453.0
make_signoff,sor_top,top_a2a6e3a_eco2,8.0,0.0,3.0,,,14453.0
make_signoff,sor_top,top_a2a6e3a_final,12.2,0.0,3.0,,,14453.0
make_signoff,sor_slice,sixteenth_run_place_f1e799d,15.1,0.0,-1.2,,,3667.7
make_signoff,sor_slice,sixteenth_run_clock_f1e799d,9.1,0.0,9.5,,,3893.6
make_signoff,sor_slice,sixteenth_run_eco_before_f1e799d,-101.3,-1143.6,3.6,,,8876.0
make_signoff,sor_slice,sixteenth_run_final_f1e799d,8.9,0.0,3.7,,,8876.0
make_signoff,sor_top,sixteenth_run_place_f1e799d,16.7,0.0,4.5,,,5622.3
make_signoff,sor_top,sixteenth_run_clock_f1e799d,1.2,0.0,-0.4,,,6443.7
make_signoff,sor_top,sixteenth_run_route_global_f1e799d,-50.6,-3768.0,-18.4,,,6443.7
make_signoff,sor_top,sixteenth_run_route_repair_f1e799d,13.8,0.0,-3.3,,,6752.0
make_signoff,sor_top,sixteenth_run_route_global2_f1e799d,-1.0,-2.3,-3.5,,,6752.0
make_signoff,sor_top,sixteenth_run_eco_before_f1e799d,-17.9,-547.0,-11.0,,,14453.0
make_signoff,sor_top,sixteenth_run_eco1_f1e799d,-2.2,-3.6,-3.6,,,14453.0
make_signoff,sor_top,sixteenth_run_eco2_f1e799d,12.5,0.0,2.9,,,14453.0
make_signoff,sor_top,sixteenth_run_final_f1e799d,12.5,0.0,2.9,,,14453.0
make_signoff,sor_top,seventeenth_run_eco_before_7dbeb30,-17.9,-547.0,-11.0,,,14453.0
make_signoff,sor_top,seventeenth_run_eco1_7dbeb30,-1.3,-1.8,-3.6,,,14453.0
make_signoff,sor_top,seventeenth_run_eco2_7dbeb30,12.1,0.0,2.5,,,14453.0
make_signoff,sor_top,seventeenth_run_final_7dbeb30,12.1,0.0,3.1,,,14453.0
make_signoff,sor_top,seventeenth_run_slew_eco_430fcbc,12.1,0.0,3.1,,,14453.0
