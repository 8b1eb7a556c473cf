run,level,stage reached,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,commit
trial_placement,ginan_antenna,placed,0.00,0.00,not timed,not routed,not routed,528514,23dc9da
trial_placement,ginan_prd,placed,0.00,0.00,not timed,not routed,not routed,374635,23dc9da
