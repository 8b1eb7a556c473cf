# Partition settings by stage

# Floorplan
set antenna_ports {ant_valid ant_start ant_data*}
# The east row runs from the north down. Control, clock and scan come first, and the bin path's outputs last,
# nearest their registers beside the reorder RAM, so that their wires don't climb past the clock and scan pins.
set east_ports {ctl_* sts_* clk rst_n scan_en test_mode scan_in* scan_out* head_valid noise_sum* wrap_power* bin_valid bin_first bin_power*}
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

# Spare groups
# Every standard cell must lie within 250 um of a group. The cover counts up to 230 um from a group's centre to
# points 20 um apart on the rows, so a cell between the points is within 250 um of the group's edge. Around the
# units that hold most of the control logic a second cover adds groups at a shorter distance.
set spare_radius 230.0
set spare_point_step 20.0
set spare_control_radius 175.0
set spare_control_units {u_subcarrier_buffer.* u_power_noise.*}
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
set root_gates {u_root_gate.u_cell u_capture_gate.u_cell}

# Repairs behind the tree. The SRAMs' inputs need about 1 ns of hold at the slow corner, and these repairs run
# on estimated wires, so hold is repaired to 0.1 ns.
set hold_margin 0.1

# Slew and load repairs run on estimated wires ahead of detailed routing, so they keep 15% in hand
set design_margin 15

# ECO rounds time on sign-off's own parasitics, which leaves less to allow for. Each round starts from the
# final database of the flow again, while sign-off's parasitics are those of the last round, so its rerouted
# nets keep some setup in hand.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Global and detailed routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# The global router gets more rounds against overflow than it takes by default on a crowded die
set congestion_iterations 100
set route_threads 8
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
