run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,stdcell_area_um2,cell_area_with_srams_um2,cells
01a_tx4_tracker_stub_stock_repair,2026-12-22,adbd3c8-dirty,place,-1.95,-82.91,-0.48,,,489193,808073,36653
01b_tx4_tracker_stub_chains_removed,2026-12-22,adbd3c8-dirty,place,-0.70,-34.12,-0.48,,,485528,804408,36057
01c_tx4_tracker_stub_restricted_moves,2026-12-22,adbd3c8-dirty,place,-0.80,-47.58,-0.48,,,484938,803818,35971
02_tx2_metal5_core_straps,2026-12-22,8ed6263-dirty,pdn,,,,,,,,
03a_tx4_first_place,2026-12-22,e3291cb-dirty,place,-0.00,-0.00,-0.50,,,686632,1005512,49157
03b_tx4_default_abc,2026-12-22,e86770f-dirty,place,-0.46,-15.73,-0.48,,,684801,1003681,48000
03c_tx4_noabc,2026-12-22,e86770f-dirty,place,-0.01,-0.01,-0.51,,,706538,1025418,50818
04a_tx4_ci_flow,2026-12-22,748df0e-dirty,global_place,-0.35,-4.07,,,,705832,1024712,50768
04b_tx2_ci_flow,2026-12-22,8ed6263-dirty,global_place,-0.35,-4.16,,,,594762,913642,44055
05_tx2_place,2026-12-22,8ed6263-dirty,place,-0.17,-0.19,-0.50,,,597115,915995,44320
07_tx2_place,2026-12-22,2c9f678-dirty,place,-0.02,-0.02,-0.47,,,,,
07a_tx2_cts_unbalanced,2026-12-22,2c9f678-dirty,cts,-0.55,,-2.37,,,,,
07b_tx2_cts_cfg_delay,2026-12-22,2c9f678-dirty,cts,-0.32,-1.27,0.00,,,664799,983679,
07c_tx2_cts,2026-12-22,2c9f678-dirty,cts,-0.14,-0.37,-0.07,,,660271,979151,
08a_tx2_global_route,2026-12-22,2c9f678-dirty,global_route,-0.99,-76.0,-0.32,0,,,,
08b_tx2_global_route_repair,2026-12-22,2c9f678-dirty,global_route,-0.76,-27.3,-0.05,0,,662831,981711,
08c_tx2_route,2026-12-23,2c9f678-dirty,final,0.54,0.00,-0.42,0,0,662842,981722,46745
09_tx2_signoff_partial,2026-12-23,d6d41c8,final,-0.12,-0.56,-0.10,0,0,662842,981722,46741
10_whole_signoff_run08,2026-12-23,933e1f9,signoff,-0.115,-0.56,-0.101,0,0,662842,981722,46741
11a_tx2_run10_route,2026-12-23,0792448,route,0.21,0.00,-0.11,0,0,670834,989714,
11b_tx2_run10_eco,2026-12-23,8ba9043-dirty,eco,0.21,0.00,0.04,0,0,672596,991476,
11c_tx2_run11_pin_registers_route,2026-12-23,f1de525,route,-0.21,,-0.13,0,0,669631,988511,
11d_tx2_run11_eco,2026-12-23,8ba9043,final,0.13,0.00,0.05,0,0,671415,990295,
12_tx2_run11_whole_signoff,2026-12-23,8ba9043,signoff,0.131,0.00,0.036,0,0,671415,990295,47809
13a_tx2_small_clock_buffers_route,2026-12-23,075f83a-dirty,route,-0.17,,-0.16,0,0,666935,985815,
14a_tx2_run11_cts_power,2026-12-23,f297b28,cts,0.05,,0.03,,,667837,986717,
14b_tx2_cts_buffer_distance_200,2026-12-23,f297b28-dirty,cts,0.07,,0.00,,,661818,980698,
15a_tx2_run11_cts_no_insertion_delay,2026-12-23,9e6ce19-dirty,cts,-0.03,-0.03,0.04,,,669005,987885,
15b_tx2_run11_cts_delay_buffer_derate_0,2026-12-23,9e6ce19-dirty,cts,0.00,0.00,0.03,,,667837,986717,
15c_tx2_run11_cts_no_insertion_delay_distance_200,2026-12-23,9e6ce19-dirty,cts,-0.05,-0.14,0.04,,,659931,978811,
15d_tx2_run11_cts_no_insertion_delay_buffers_4_8,2026-12-23,9e6ce19-dirty,cts,-0.19,-0.22,0.00,,,660432,979312,
16_tx2_rebuilt_clock_structure,2026-12-23,ffecac2,signoff,0.060,0.00,0.022,0,0,668987,987867,47962
17_tx2_clean_clone_make_signoff,2026-12-23,ebd26ce,signoff,0.060,0.00,0.022,0,0,668987,987867,47962
18a_tx2_cts_tree_of_release_1_0,2026-12-23,0199b1e-dirty,cts,-0.08,-0.08,0.01,,,665307,984187,
18b_tx2_cts_sink_buffer_derate,2026-12-23,0199b1e-dirty,cts,-0.08,-0.08,0.01,,,665286,984166,
18c_tx2_cts_distance_200,2026-12-23,0199b1e-dirty,cts,0.07,0.00,0.03,,,656243,975123,
18d_tx2_cts_sized_buffers,2026-12-23,0199b1e-dirty,cts,-0.03,-0.03,0.03,,,638385,957265,
18e_tx2_cts_sized_distance_200,2026-12-23,0199b1e-dirty,cts,0.04,0.00,0.05,,,632652,951532,
18f_tx2_cts_root_buffer_at_pin,2026-12-23,0199b1e-dirty,cts,0.03,0.00,0.05,,,632597,951477,
18g_tx2_cts_tree_of_release_1_0_new_placement,2026-12-23,0199b1e-dirty,cts,-0.20,-0.20,0.05,,,666010,984890,
18h_tx2_cts_rebuilt_upper_levels,2026-12-23,0199b1e-dirty,cts,0.04,0.00,0.04,,,635132,954012,
18i_tx2_cts_registers_grouped_at_top,2026-12-23,0199b1e-dirty,cts,0.02,0.00,0.03,,,631249,950129,
18j_tx2_cts_grouped_shared_chains,2026-12-23,0199b1e-dirty,cts,0.08,0.00,0.01,,,630338,949218,
18_tx2_release_1_1_clock_tree,2026-12-23,2be983e,signoff,0.088,0.00,0.011,0,0,632645,951525,47354
19_tx2_release_1_1_clean_clone,2026-12-23,2be983e,signoff,0.088,0.00,0.011,0,0,632645,951525,47354
20_tx2_release_1_2_eco1,2026-12-24,38491b0,signoff,0.093,0.00,0.021,0,0,643288,962168,48175
21_tx2_release_1_2_clean_clone,2026-12-24,38491b0,signoff,0.093,0.00,0.021,0,0,643288,962168,48175
22_tx2_release_1_2_eco1_second_build,2026-12-24,d50bce9,signoff,0.093,0.00,0.031,0,0,643673,962553,48211
23_tx2_release_1_2_clean_clone,2026-12-24,d50bce9,signoff,0.093,0.00,0.031,0,0,643673,962553,48211
24a_tx2_release_2_0_trial_outline,2026-12-24,ae56a49-dirty,signoff,0.290,0.00,0.050,0,0,507212,826092,37107
24_tx2_release_2_0,2026-12-24,e5c8a8d,signoff,0.189,0.00,0.048,0,0,524599,843479,38546
25_tx2_release_2_0_clean_clone,2026-12-24,e5c8a8d,signoff,0.189,0.00,0.048,0,0,524599,843479,38546
24b_tx2_half_load_attempt_1_sequencer_gates,2026-12-24,4bf72ea-dirty,cts,-0.99,,0.05,,,,,
26b_tx2_half_load_sequencer_loader_csr_gates,2026-12-24,7babd26-dirty,cts,0.09,,,,,,,
26c_tx2_half_load_rotator_ring_qbuf_map_gates,2026-12-24,7babd26-dirty,cts,0.11,,0.04,,,,,
26d_tx2_half_load_correlator_select,2026-12-24,7babd26-dirty,cts,0.03,,0.05,,,,,
26a_tx2_half_load_gates_merged,2026-12-24,06c0c07-dirty,cts,0.04,,0.03,,,,,
26_tx2_release_2_0_half_load_gates,2026-12-24,aad070c,signoff,0.134,0.00,0.028,0,0,527818,846698,38600
27_tx2_release_2_0_clean_clone,2026-12-24,c38f3eb,signoff,0.134,0.00,0.028,0,0,527818,846698,38600
28_tx2_eco2_saturation_count,2026-12-25,0dadb41-dirty,eco2-signoff,-0.031,-0.05,0.030,0,0,527818,846698,38600
29_tx2_eco2_saturation_count,2026-12-25,0dadb41-dirty,eco2-signoff,0.034,0.00,0.030,0,0,527818,846698,38600
30_tx2_rtl_repair_layout,2026-12-25,718b5f8,signoff,0.114,0.00,0.030,0,0,529028,847908,38625
31_tx2_eco2_rebuild_84405fa,2026-12-25,84405fa,eco2-signoff,-0.576,-1.32,0.030,0,0,527818,846698,38600
32_tx2_rtl_repair_clean_clone,2026-12-25,5e12937,signoff,0.114,0.00,0.030,0,0,529028,847908,38625
33a_tx2_eco2_repaired_layout_antenna,2026-12-25,20df867-dirty,eco2-route,,,,,,529028,847908,
33b_tx2_eco2_far_nets_remade,2026-12-25,20df867-dirty,eco2-repair,-0.25,-0.87,0.03,,,529028,847908,
33c_tx2_eco2_rewired_nets_direct,2026-12-25,20df867-dirty,eco2-repair,-0.025,,0.03,,,529028,847908,
33_tx2_eco2_repaired_layout,2026-12-25,64e8ae3,eco2-signoff,0.122,0.00,0.034,0,0,529028,847908,
34_tx2_eco2_pending_row,2026-12-25,64e8ae3,signoff-command,0.122,0.00,0.034,0,0,529028,847908,
