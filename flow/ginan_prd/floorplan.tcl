# Top floorplan: four partitions stacked on the west edge, the top logic and list macros in the east column

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl
source $::env(OUTLINE)

load_netlist

set core_left $top_margin_x
set core_bottom $top_margin_y
set core_right [expr {$die_width - $top_margin_x}]
set core_top [expr {$die_height - $top_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_routing_tracks
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Partitions from the south, each turned so that its bin and control pins face mid-height
set partitions [find_macros ginan_antenna]
set partition_die_width [macro_width [lindex $partitions 0]]
set partition_die_height [macro_height [lindex $partitions 0]]
set middle [expr {$die_height / 2}]
set y $core_bottom
foreach partition $partitions {
  if {$y + $partition_die_height / 2 < $middle} {
    place_fixed $partition $strip_width $y R0
  } else {
    place_fixed $partition $strip_width $y MX
  }
  set y [expr {$y + $partition_die_height + $channel_width}]
}
set column_left [expr {$strip_width + $partition_die_width + $partition_halo + $column_corridor}]

# List macros stand along the east edge at the column's ends, pins west
set lists [find_macros RM_IHPSG13_1P_256x48_c2_bm_bist]
set list_width [macro_height [lindex $lists 0]]
set list_height [macro_width [lindex $lists 0]]
place_fixed [lindex $lists 0] [expr {$core_right - $list_width}] $core_bottom R270
place_fixed [lindex $lists 1] [expr {$core_right - $list_width}] [expr {$core_top - $list_height}] R270

# Channels between partitions keep no rows, so they carry wires and supply straps only
cut_rows -halo_width_x $partition_halo -halo_width_y [expr {$channel_width / 2}] -row_min_width 20

# Keep-outs: the corridor beside the partitions, list macro halos and the channels between partitions
create_blockage -region [list [expr {$strip_width + $partition_die_width}] $core_bottom $column_left $core_top]
foreach list $lists {
  set box [$list getBBox]
  create_blockage -region [list [expr {[microns [$box xMin]] - $macro_halo}] [expr {max($core_bottom, [microns [$box yMin]] - $macro_halo)}] \
                                $core_right [expr {min($core_top, [microns [$box yMax]] + $macro_halo)}]]
}
foreach lower [lrange $partitions 0 end-1] {
  set box [$lower getBBox]
  create_blockage -region [list $strip_width [microns [$box yMax]] \
                                [expr {$strip_width + $partition_die_width}] [expr {[microns [$box yMax]] + $channel_width}]]
}

# The west strip holds only the antenna port cells, which placement puts in this region's group
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip [odb::dbRegion_create $block antenna_strip]
odb::dbBox_create $strip [expr {round($core_left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
  [expr {round(($strip_width - $partition_halo) * $dbu)}] [expr {round($core_top * $dbu)}]
$strip setRegionType EXCLUSIVE
odb::dbGroup_create $strip antenna_ports

# Antenna pins beside their partition's own, so that each stream crosses the strip straight
foreach partition $partitions {
  set index [string index [$partition getName] end]
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match ant_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    place_pin_row [list [string map [list ant_ ant${index}_] $pin]] west [microns [expr {([$box yMin] + [$box yMax]) / 2}]] 0
  }
}

# Reports, clock and reset at mid-height on the east edge, the ring on the north, scan on the south
set east [ports_matching $east_ports]
place_pin_row $east east [expr {$middle + [llength $east] * $side_pin_pitch / 2}] -$side_pin_pitch
place_pin_row [ports_matching $north_ports] north [expr {$column_left + $macro_halo}] $edge_pin_pitch
place_pin_row [ports_matching $south_ports] south [expr {$column_left + $macro_halo}] $edge_pin_pitch
check_all_pins_placed
check_macros

# Scan flops and clock gates' test enables, before the grid
scan_swap_flops $scan_enable
connect_gate_test_enables $test_mode

source $::env(FLOW_DIR)/ginan_prd/pdn.tcl

save_stage 1_floorplan
