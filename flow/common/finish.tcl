# Clock tree, routing and finishing procedures shared by both levels

# Behind the tree the port budgets count from the tree's mean arrival, so the constraints are read again
proc load_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# One line a corner for the run table: setup WNS and TNS, hold WNS and TNS
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set values {}
    foreach side {max min} {
      lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    utl::info FLW 60 [format "%s, %s corner: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" \
                        $stage $corner {*}$values]
  }
}

# Count and area of the standard cells, fill left out
proc report_cell_area {stage} {
  set area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
  utl::info FLW 61 [format "%s: %d cells, %.0f um2 of standard cells." $stage $cells $area]
}

# A clock gate's enable comes from registers on the free-running clock. The gate, the logic of its enable and
# those registers are moved together to the given place, so that the enable reaches the gate over a short wire.
proc gather_clock_gate {gate_name x y} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 62 "No clock gate $gate_name."
  }
  set group [list $gate]
  set nets [list [[$gate findITerm GATE] getNet]]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {$inst in $group} {
      continue
    }
    lappend group $inst
    if {[$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach inst $group {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 63 "[llength $group] cells of $gate_name's enable gathered at $x $y."
  return $group
}

proc fix_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

# The tree builder can leave a clock of a few registers without a tree, and sign-off wants one on every clock,
# so a clock port that still drives its loads directly gets one clock buffer
proc buffer_bare_clock_ports {buffer} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      set bare 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] findITerm Q] ne "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
          set bare 1
        }
      }
      if {$bare} {
        insert_buffer -buffer_cell $buffer -net [$net getName]
        utl::info FLW 64 "Clock [get_name $clock] had no tree and got a buffer at its port."
      }
    }
  }
}

# Layers and global routing capacity, the same for the first route and for each ECO round.
# Metal2 is kept light, because crowding it slows detailed routing far more than it helps.
proc set_routing_capacity {min_layer max_layer adjustments} {
  set_routing_layers -signal $min_layer-$max_layer
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# The global router writes its report of crowded gcell edges only where some remain, and detailed routing is
# started only on a global route without overflow
proc stop_on_overflow {report} {
  if {[file exists $report] && [count_route_markers $report] > 0} {
    utl::error FLW 72 "Global routing left [count_route_markers $report] crowded gcell edges, listed in $report."
  }
  utl::info FLW 73 "Global routing left no overflow."
}

# Count of the router's markers, from its report
proc count_route_markers {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
  return $count
}

# Parasitics for an ECO round: sign-off's own extraction where a sign-off run left it, else the flow's
proc read_eco_parasitics {signoff_dir flow_stem} {
  set found 0
  foreach corner {slow fast} {
    set spef [lindex [lsort [glob -nocomplain $signoff_dir/parasitics/*$corner*.spef]] 0]
    if {$spef ne ""} {
      read_spef -corner $corner $spef
      utl::info FLW 68 "The $corner corner takes sign-off's parasitics from $spef."
      incr found
    }
  }
  if {$found < 2} {
    utl::warn FLW 69 "No sign-off parasitics for both corners in $signoff_dir: the round uses the flow's own extraction."
    read_corner_parasitics $flow_stem
  }
}

# Pins, cells and places on each signal net, to find the nets that an ECO round changed
proc net_connections {} {
  set connections {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                      [[$iterm getMTerm] getName]]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

# Unchanged cells are locked around legalization, so that only new and resized cells move
proc lock_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] &&
        [dict get $before [$inst getName]] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the nets whose pins changed or moved are removed, so that routing lays them anew
proc remove_changed_wires {before} {
  set block [ord::get_db_block]
  set changed 0
  dict for {name pins} [net_connections] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  utl::info FLW 70 "$changed nets changed in this round."
  return $changed
}

# A point 4 um outside the block edge nearest to a pin
proc outside_block_edge {block_box pin_box} {
  set step [expr {round(4.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gaps [list [expr {$x - [$block_box xMin]}] [expr {[$block_box xMax] - $x}] \
                 [expr {$y - [$block_box yMin]}] [expr {[$block_box yMax] - $y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { return [list [expr {[$block_box xMin] - $step}] $y] }
    1 { return [list [expr {[$block_box xMax] + $step}] $y] }
    2 { return [list $x [expr {[$block_box yMin] - $step}]] }
    3 { return [list $x [expr {[$block_box yMax] + $step}]] }
  }
}

# A hardened block's abstract has no antenna values, so its nets are protected at the top by hand: a diode beside
# each of its input pins, and one beside each gate that it drives. With outputs 0 only the inputs get one.
proc protect_block_pins {master_name diode {outputs 1}} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set places [list [outside_block_edge [$inst getBBox] [$iterm getBBox]]]
      } elseif {!$outputs} {
        continue
      } else {
        set places {}
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [list [[[$load getInst] getBBox] xMin] [[[$load getInst] getBBox] yMin]]
          }
        }
      }
      foreach place $places {
        set cell [odb::dbInst_create $block $diode_master "antenna_${master_name}_[incr count]"]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$place
        $cell setPlacementStatus PLACED
      }
    }
  }
  global_connect
  utl::info FLW 71 "$count antenna diodes beside the pins of $master_name."
}
