# Top settings by stage

# Floorplan
set east_ports {rpt_valid rpt_ready rpt_data* clk rst_n}
set north_ports {ring_clk ring_rst_n ring_in_frame ring_in_data* ring_out_frame ring_out_data*}
set south_ports {scan_en test_mode scan_in* scan_out*}
set side_pin_pitch 1.68
set edge_pin_pitch 1.44

# Routing
set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Scan
set scan_enable scan_en
set test_mode test_mode
set scan_chains {
  {clk {scan_in[16] scan_in[17] scan_in[18]} {scan_out[16] scan_out[17] scan_out[18]} south}
  {ring_clk {scan_in[19]} {scan_out[19]} south}
}
set first_stage_pattern {*stage1$*}
set scan_column_width 40.0

# Placement
set place_density 0.60
