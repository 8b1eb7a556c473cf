run,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,commit
trial_placement,ginan_antenna,placed,0.00,0.00,not timed,not routed,not routed,528514,23dc9da
trial_placement,ginan_prd,placed,0.00,0.00,not timed,not routed,not routed,374635,23dc9da
route_partition,ginan_antenna,6_eco,0.502,0.00,0.091,0,0,657228,23dc9da
route_partition_signoff,ginan_antenna,"6_eco, sign-off checks",0.461,0.00,0.092,0,0,657228,23dc9da
route_top_leaves_at_edge,ginan_prd,3_cts,0.063,0.00,0.100,not routed,not routed,495299,23dc9da
route_top_leaves_moved,ginan_prd,6_eco,0.125,0.00,0.053,3490,0,498681,23dc9da
route_top_strip_trees,ginan_prd,"global route, stopped",0.015,0.00,0.100,502,not routed,491813,23dc9da
route_top_adjust_0.3,ginan_prd,"global route, stopped",0.014,0.00,0.101,3,not routed,491702,23dc9da
route_top_adjust_metal4_0.1,ginan_prd,"global route, stopped",0.014,0.00,0.101,1,not routed,491702,23dc9da
route_top_adjust_0.2,ginan_prd,6_eco,0.044,0.00,0.102,0,0,502416,23dc9da
route_top_strip_pulled,ginan_prd,6_eco,0.025,0.00,0.079,0,0,498398,23dc9da
route_top_strip_delayed,ginan_prd,6_eco,0.271,0.00,0.086,0,0,497592,23dc9da
route_top_signoff_margin_0.1,ginan_prd,"6_eco, sign-off checks",0.162,0.00,0.007,0,0,497592,23dc9da
route_top_route_margin_0.8,ginan_prd,"6_eco, sign-off checks",-0.248,-0.259,0.007,0,0,496961,23dc9da
route_top_second_eco,ginan_prd,"6_eco, sign-off checks",0.180,0.00,0.006,0,0,496999,23dc9da
full_pass_partition_pins,ginan_antenna,"global route, stopped",0.966,0.00,-0.113,3,not routed,657762,1a607b4
full_pass_partition,ginan_antenna,"6_eco, sign-off",0.493,0.00,0.098,0,0,656287,f32f702
full_pass_top_scan_joined,ginan_prd,"global route, stopped",not timed,not timed,not timed,1,not routed,not measured,8a3a31b
full_pass_top_stale_parasitics,ginan_prd,6_eco,-0.199,-0.693,0.101,0,0,not measured,ba2656b
full_pass_top_first_signoff,ginan_prd,"6_eco, sign-off",not recorded,0.00,-0.043,0,0,not recorded,7d36ce8
full_pass_top,ginan_prd,"6_eco, sign-off",0.134,0.00,0.094,0,0,479190,f32f702
clean_make_signoff_top,ginan_prd,"6_eco, sign-off",-2.661,-2.661,not recorded,0,0,not recorded,7bd83ca
clean_make_signoff_top_eco_fixed,ginan_prd,"6_eco, sign-off",0.122,0.00,0.098,0,0,482264,1a6a7bb
clean_make_signoff,ginan_antenna,"6_eco, sign-off",0.493,0.00,0.097,0,0,656288,d7197be
clean_make_signoff,ginan_prd,"6_eco, sign-off",0.100,0.00,0.098,0,0,482244,d7197be
release_1_0,ginan_antenna,"6_eco, sign-off --release",0.493,0.00,0.097,0,0,656288,3129cbc
release_1_0,ginan_prd,"6_eco, sign-off --release",0.127,0.00,0.093,0,0,482418,3129cbc
flow_timing_first_signoff,ginan_antenna,"6_eco, sign-off",0.835,0.00,0.082,0,0,656120,1ddbb01
flow_timing_first_signoff,ginan_prd,"6_eco, sign-off timing and layout",0.107,0.00,0.098,0,0,483264,1ddbb01
reset_minimum_top,ginan_prd,"6_eco, sign-off timing and layout",0.154,0.00,0.093,0,0,484131,6c64c48
release_1_0_1,ginan_antenna,"6_eco, sign-off --release",0.835,0.00,0.082,0,0,656120,9fa5a0e
release_1_0_1,ginan_prd,"6_eco, sign-off --release",0.154,0.00,0.093,0,0,484131,9fa5a0e
eco1_development,ginan_prd_eco1,"ECO on release 1.0.1's routed top, sign-off",0.154,0.00,0.093,0,0,484145,031eb52
release_1_1,ginan_prd_eco1,"ECO on release 1.0.1's routed top, sign-off --release",0.154,0.00,0.093,0,0,484145,d369ac9
release_1_1,ginan_antenna,"6_eco, sign-off --release",0.835,0.00,0.082,0,0,656120,d369ac9
release_1_1,ginan_prd,"6_eco, sign-off --release",0.154,0.00,0.093,0,0,484131,d369ac9
folded_rtl_route,ginan_prd,"global route, stopped on overflow",not timed,not timed,not timed,1,not routed,not routed,4435798
folded_rtl,ginan_antenna,"6_eco, sign-off",0.835,0.00,0.082,0,0,656120,0cc7130
folded_rtl,ginan_prd,"6_eco, sign-off",0.192,0.00,0.100,0,0,482373,0cc7130
power_recovery,ginan_antenna,"6_eco, sign-off --record",0.848,0.00,0.097,0,0,662102,c0919ca
power_recovery,ginan_prd,"6_eco, sign-off --record",0.217,0.00,0.092,0,0,471612,c0919ca
release_1_2,ginan_antenna,"6_eco, sign-off --release",0.848,0.00,0.097,0,0,662102,5e3279b
release_1_2,ginan_prd,"6_eco, sign-off --release",0.217,0.00,0.092,0,0,471612,5e3279b
spare_cells,ginan_antenna,"6_eco, sign-off --record",0.850,0.00,0.091,0,0,672242,9f5b8f8
spare_cells,ginan_prd,"6_eco, sign-off --record",0.183,0.00,0.108,0,0,491623,9f5b8f8
release_1_3,ginan_antenna,"6_eco, sign-off --release",0.850,0.00,0.091,0,0,672242,f3409d7
release_1_3,ginan_prd,"6_eco, sign-off --release",0.183,0.00,0.108,0,0,491623,f3409d7
eco2_trial,ginan_prd_eco2,"eco2 stage, flow extraction",0.184,0.00,0.108,0,0,491623,1dcb31a
release_1_3_1,ginan_antenna,"6_eco, sign-off --release",0.850,0.00,0.091,0,0,672242,ed3a5d8
release_1_3_1,ginan_prd_eco2,"eco2, sign-off --release",0.185,0.00,0.108,0,0,491623,ed3a5d8
buffer_halves_first,ginan_prd,"6_eco, flow extraction",0.111,0.00,0.082,0,0,492098,cc51b67
buffer_halves_second,ginan_prd,"6_eco, flow extraction",0.367,0.00,0.071,0,0,488140,1ad9abb
release_1_4,ginan_antenna,"6_eco, sign-off --release",0.775,0.00,0.093,0,0,675120,beea3bb
release_1_4,ginan_prd,"6_eco, sign-off --release (record failed, then passed on the same layout)",0.367,0.00,0.071,0,0,488140,beea3bb
flat_hold_strip,ginan_prd,"6_eco, sign-off (record failed on wire length only)",0.250,0.00,0.078,0,0,489099,48f1479
held_shares_first,ginan_prd,"4_route, stopped on global-route overflow",0.072,0.00,0.100,1,not routed,485628,e862649
held_shares_first,ginan_prd,"6_eco, flow extraction",0.390,0.00,0.084,0,0,497017,8593fc3
held_shares_second,ginan_prd,"6_eco, flow extraction",0.149,0.00,0.083,0,0,498218,6bcd328
held_shares_third,ginan_prd,"6_eco, flow extraction",0.201,0.00,0.085,0,0,503697,df58247
release_1_5,ginan_antenna,"6_eco, sign-off --release (record failed, then passed on the same layout)",0.760,0.00,0.096,0,0,672250,f7ce816
release_1_5,ginan_prd,"6_eco, sign-off --release (record and levels failed, then passed on the same layout)",0.332,0.00,0.089,0,0,501640,f7ce816
