# Partition settings by stage

# Floorplan
set antenna_ports {ant_valid ant_start ant_data*}
set east_ports {bin_valid bin_first bin_power* head_valid noise_sum* wrap_power* sts_* ctl_* clk rst_n scan_en test_mode scan_in* scan_out*}
set pin_pitch 1.68
set delay_line_channel 30.24

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Scan
set scan_enable scan_en
set test_mode test_mode
set scan_chains {
  {clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]} east}
}
set first_stage_pattern {*stage1$*}
set scan_column_width 40.0

# Placement
set place_density 0.62
