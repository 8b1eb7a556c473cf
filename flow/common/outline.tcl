# Die, partition and column sizes from the synthesized areas of both levels

set partition_utilization 0.52
set top_utilization 0.50
set macro_halo 10.0
set channel_width 20.16
set strip_width 24.96
set aspect_ratio 1.8
set partition_instance u_antenna0

# Rims inside each die keep rails and straps off its edge. At the top the rows stop
# short of the partitions by partition_halo.
set partition_margin_x 0.96
set partition_margin_y 3.78
set top_margin_x 0.96
set top_margin_y 3.78
set partition_halo 1.92

# Control, bin and scan wires of the far partitions run north-south beside the partitions' east edges. A corridor
# without cells between the partitions and the column keeps vertical tracks free for them.
set column_corridor 3.84

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/scan.tcl

read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# Areas with every flop at its scan twin
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc measure {keep} {
  set cells 0.0
  set flops 0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![{*}$keep [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set width [expr {[microns [$master getWidth]] + 2 * $::macro_halo}]
      set height [expr {[microns [$master getHeight]] + 2 * $::macro_halo}]
      set macros [expr {$macros + $width * $height}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
      incr flops
    }
    set cells [expr {$cells + [master_area $master]}]
  }
  return [list $cells $flops $macros]
}

proc in_partition {name} {
  return [string match "$::partition_instance/*" $name]
}

proc in_top {name} {
  return [expr {![string match "u_antenna*/*" $name]}]
}

lassign [measure in_partition] partition_cells partition_flops partition_macros
lassign [measure in_top] top_cells top_flops top_macros
set partition_area [expr {$partition_cells / $partition_utilization + $partition_macros}]
set column_area [expr {$top_cells / $top_utilization + $top_macros}]

# Die height and width for a partition core of height h
proc die_height_for {h} {
  return [expr {2 * $::top_margin_y + 4 * ($h + 2 * $::partition_margin_y) + 3 * $::channel_width}]
}

proc die_width_for {partition_width column_width} {
  return [expr {$::strip_width + $partition_width + 2 * $::partition_margin_x + $::partition_halo + $::column_corridor + $column_width + $::top_margin_x}]
}

proc column_width_for {h} {
  return [expr {$::column_area / ([die_height_for $h] - 2 * $::top_margin_y)}]
}

# The die is 1.8 times as tall as wide where the partition core is h high, found by bisection
proc height_error {h} {
  return [expr {[die_height_for $h] - $::aspect_ratio * [die_width_for [expr {$::partition_area / $h}] [column_width_for $h]]}]
}

set low 100.0
set high 5000.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[height_error $middle] < 0} {
    set low $middle
  } else {
    set high $middle
  }
}

# Rows of 3.78 um and sites of 0.48 um
set row 3.78
set site 0.48
set partition_height [expr {round($low / $row) * $row}]
set partition_width [expr {ceil($partition_area / $partition_height / $site) * $site}]

# The south row, subcarrier buffer and reorder RAM with one halo between them, bounds the width
set south_row $macro_halo
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  set south_row [expr {$south_row + [microns [[[ord::get_db] findMaster $master] getWidth]]}]
}
if {$partition_width < $south_row} {
  set partition_width [expr {ceil($south_row / $site) * $site}]
  set partition_height [expr {ceil($partition_area / $partition_width / $row) * $row}]
}

set column_width [expr {ceil([column_width_for $partition_height] / $site) * $site}]

# The outline was frozen at RTL freeze, and the hand-off keeps release 1.1's pins on it, so later RTL takes the
# frozen sizes. The sizes that its own areas would give are only reported, beside the utilization that the frozen
# outline leaves it.
set derived_sizes [list $partition_width $partition_height $column_width]
set partition_width 1715.52
set partition_height 892.08
set column_width 280.80
set die_height [die_height_for $partition_height]
set die_width [die_width_for $partition_width $column_width]
set partition_fill [expr {$partition_cells / ($partition_width * $partition_height - $partition_macros)}]
set column_fill [expr {$top_cells / ($column_width * ($die_height - 2 * $top_margin_y) - $top_macros)}]

set outline [open $::env(OUTLINE) w]
foreach name {partition_utilization top_utilization macro_halo channel_width strip_width
              partition_margin_x partition_margin_y top_margin_x top_margin_y partition_halo column_corridor
              partition_cells partition_flops partition_macros partition_area
              top_cells top_flops top_macros column_area
              partition_width partition_height column_width die_width die_height partition_fill column_fill} {
  puts $outline [format "set %-22s %.2f" $name [set $name]]
}
close $outline

puts [format "Partition: %.0f um2 of cells (%d flops as scan flops) / %.2f + %.0f um2 of macros with halos = %.0f um2" \
        $partition_cells $partition_flops $partition_utilization $partition_macros $partition_area]
puts [format "Top: %.0f um2 of cells (%d flops as scan flops) / %.2f + %.0f um2 of macros with halos = %.0f um2" \
        $top_cells $top_flops $top_utilization $top_macros $column_area]
puts [format "Partition core %.2f x %.2f um, column %.2f um wide, die %.2f x %.2f um (height / width %.3f)" \
        $partition_width $partition_height $column_width $die_width $die_height [expr {$die_height / $die_width}]]
puts [format "The areas alone would give a partition core of %.2f x %.2f um and a column %.2f um wide" {*}$derived_sizes]
puts [format "Utilization in the frozen outline: %.1f%% in the partition, %.1f%% in the column's free area" \
        [expr {100 * $partition_fill}] [expr {100 * $column_fill}]]
