# Partition floorplan: data flows from the antenna pins in the west to the bin pins in the east

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/ginan_antenna/setup.tcl
source $::env(OUTLINE)

load_netlist

set core_left $partition_margin_x
set core_bottom $partition_margin_y
set core_right [expr {$partition_margin_x + $partition_width}]
set core_top [expr {$partition_margin_y + $partition_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_right + $partition_margin_x}] [expr {$core_top + $partition_margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_routing_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# South row, pins north: subcarrier buffer at the west, reorder RAM at the east
set subcarrier [find_macros RM_IHPSG13_1P_256x64_c2_bm_bist]
set reorder [find_macros RM_IHPSG13_2P_256x32_c2_bm_bist]
set south_gap [expr {$partition_width - [macro_width $subcarrier] - [macro_width $reorder]}]
if {$south_gap < $macro_halo} {
  utl::error FLW 20 "The south row needs [expr {$macro_halo - $south_gap}] um more width."
}
place_fixed $subcarrier $core_left $core_bottom MX
place_fixed $reorder [expr {$core_right - [macro_width $reorder]}] $core_bottom MX
set south_top [expr {$core_bottom + max([macro_height $subcarrier], [macro_height $reorder])}]

# North row, pins south: the 128-sample delay line ahead of the 64-sample one.
# Below about 1.6 mm of width they take two rows, with a channel for the upper one's pins.
lassign [find_macros RM_IHPSG13_1P_64x64_c2_bm_bist] delay128 delay64
if {![string match *delay128* [$delay128 getName]]} {
  lassign [list $delay64 $delay128] delay128 delay64
}
set delay_width [macro_width $delay128]
set delay_height [macro_height $delay128]
set north_y [expr {$core_top - $delay_height}]
place_fixed $delay128 $core_left $north_y R0
if {2 * $delay_width + $macro_halo <= $partition_width} {
  place_fixed $delay64 [expr {$core_right - $delay_width}] $north_y R0
  set north_bottom $north_y
} else {
  set north_bottom [expr {$north_y - $delay_line_channel - $delay_height}]
  place_fixed $delay64 [expr {$core_right - $delay_width}] $north_bottom R0
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 20

# Antenna pins on the west edge above the subcarrier buffer, all others on the east edge
# from the north end down, which the top turns towards its mid-height
place_pin_row [ports_matching $antenna_ports] west [expr {$south_top + 2 * $macro_halo}] $pin_pitch
place_pin_row [ports_matching $east_ports] east [expr {$north_bottom - 2 * $macro_halo}] -$pin_pitch
check_all_pins_placed
check_macros

# Scan flops and clock gates' test enables, before the grid
scan_swap_flops $scan_enable
connect_gate_test_enables $test_mode

source $::env(FLOW_DIR)/ginan_antenna/pdn.tcl

save_stage 1_floorplan
