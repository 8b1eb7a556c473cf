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

# Spare groups
# Every standard cell must lie within 250 um of a group. The cover counts up to 230 um from a group's centre to
# points 20 um apart on the rows, so a cell between the points is within 250 um of the group's edge. Around the
# units that hold most of the control logic a second cover adds groups at a shorter distance.
set spare_radius 230.0
set spare_point_step 20.0
# At 175 um the column's spares took 2.4% of its cell area, near the 2.5% bound
set spare_control_radius 200.0
set spare_control_units {u_scheduler.* u_register_file.* u_sequential_test.* u_report_queue.* u_ring_node.*}
set spare_place_step 9.6
set spare_row_step 3
set spare_row_width 24.48
set spare_gap 20.0

# Clock tree
# Leaves keep one sink free below the cells' fanout limit of 8, which binds clock nets too, so that a metal-only
# ECO can clock a spare flop from the nearest leaf
set tree_cluster_size 7
set tree_max_skew 0.15
set tree_buffer sg13g2_buf_4
set strip_clock_tolerance 0.1
# Leaves in the strip serve fewer registers, which stand up to 100 um apart along it
set strip_leaf_size 4

# Repairs behind the tree. The SRAMs' inputs need about 1 ns of hold at the slow corner, and these repairs run
# on estimated wires, so hold is repaired to 0.1 ns.
set hold_margin 0.1

# Global routes read the long wires of the column faster than extraction does, so setup is repaired to 0.8 ns
# on them. Only a few paths are near it.
set route_setup_margin 0.8

# Slew and load repairs run on estimated wires ahead of detailed routing, so they keep 15% in hand
set design_margin 15

# ECO rounds time on sign-off's own parasitics, which leaves less to allow for. Each round starts from the
# final database of the flow again, while sign-off's parasitics are those of the last round, so its rerouted
# nets keep some setup in hand.
set eco_setup_margin 0.1
set eco_hold_margin 0.05
# The flat timing check counts rst_n in shift mode from the mean over every register, the partitions' included,
# which came 0.37 ns ahead of the top's own, and missed removal by 0.025 ns behind sg13g2_dlygate4sd2_1
set reset_delay_cell sg13g2_dlygate4sd3_1

# Global and detailed routing
# The column's long vertical buses and the channels into the antenna strip need the lower layers more than
# the partition does, so the top cuts their capacity less. With 0.2 on Metal2, the top built from the RTL with
# release 1.1's fix left one vertical Metal2 edge one track over, beside the partition control registers in the
# column, where the router still had free tracks. With 0.15, release 1.5's scheduler left one vertical edge one
# track over (16 on 15) beside the configuration copy.
set layer_adjustments {Metal2 0.1 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}
# The global router gets more rounds against overflow than it takes by default on a crowded die
set congestion_iterations 100
set route_threads 8
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
