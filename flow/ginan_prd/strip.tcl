# The top's antenna strip: its group of cells, its clock trees and the buffers that belong in it

# Antenna port buffers and registers join the strip's group, and so do cells that repairs put in the strip
proc fill_antenna_strip {} {
  set block [ord::get_db_block]
  set group [$block findGroup antenna_ports]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match ant* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {$nets ne ""} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lappend members $inst
        if {[$inst findITerm SCE] eq "NULL"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  foreach inst [lsort -unique $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }

  # Other cells in the strip join it if they share a net with its cells. A repair buffer that serves only the
  # column moves out to the column at the same height, where legalization settles it.
  set strangers {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL" && [inside_box $inst $strip]} {
      lappend strangers $inst
    }
  }
  set joined 1
  while {$joined} {
    set joined 0
    set remaining {}
    foreach inst $strangers {
      if {[shares_net_with_group $inst $group]} {
        $group addInst $inst
        set joined 1
      } else {
        lappend remaining $inst
      }
    }
    set strangers $remaining
  }

  # Timing repair can take a buffer of the strip over for nets of the column, such as the scan enable's tree, and the
  # buffer then stays in the group far from what it serves. A member that no longer reaches the antenna ports over
  # the nets of the group's cells leaves the group and the strip.
  set serving [antenna_port_cells $group]
  set left 0
  foreach inst [$group getInsts] {
    if {![string match spare_* [$inst getName]] && ![dict exists $serving [$inst getName]]} {
      $group removeInst $inst
      if {[inside_box $inst $strip]} {
        lappend strangers $inst
      }
      incr left
    }
  }
  if {$left > 0} {
    utl::info FLW 46 "$left cells left the antenna strip's group, since they no longer serve the antenna ports."
  }

  set column_x 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ginan_antenna"} {
      set column_x [expr {max($column_x, [[$inst getBBox] xMax])}]
    }
  }
  set column_x [expr {$column_x + round(20.0 * [$block getDbUnitsPerMicron])}]
  foreach inst $strangers {
    $inst setLocation $column_x [lindex [$inst getLocation] 1]
  }
  if {$strangers ne ""} {
    utl::info FLW 45 "Moved [llength $strangers] cells that serve only the column out of the antenna strip."
  }
  utl::info FLW 40 "[llength [$group getInsts]] cells in the antenna strip."
  return $strangers
}

proc inside_box {inst box} {
  lassign [$inst getLocation] x y
  return [expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}]
}

# Names of the group's cells that reach an antenna port over nets of such cells, spare cells left out
proc antenna_port_cells {group} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[string match ant* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] 1
    }
  }
  set pending {}
  foreach inst [$group getInsts] {
    if {![string match spare_* [$inst getName]]} {
      lappend pending $inst
    }
  }
  set serving {}
  set grown 1
  while {$grown} {
    set grown 0
    set remaining {}
    foreach inst $pending {
      set inst_nets {}
      set reached 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        lappend inst_nets [$net getName]
        if {[dict exists $nets [$net getName]]} {
          set reached 1
        }
      }
      if {$reached} {
        dict set serving [$inst getName] 1
        foreach name $inst_nets {
          dict set nets $name 1
        }
        set grown 1
      } else {
        lappend remaining $inst
      }
    }
    set pending $remaining
  }
  return $serving
}

proc shares_net_with_group {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[string match ant* [$bterm getName]]} {
        return 1
      }
    }
    foreach other [$net getITerms] {
      if {[[$other getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

# The tree builder places no buffer in the strip, and it would clock each of the strip's registers by a wire of its
# own from across the partitions. Each partition's stretch of the strip gets a small tree of its own instead:
# leaf buffers of up to leaf_size registers under one buffer, whose input alone the tree builder drives. Returns
# the nets of these trees, which the tree builder must leave alone.
proc build_strip_clock_trees {buffer leaf_size} {
  set block [ord::get_db_block]
  set group [$block findGroup antenna_ports]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  set x [ord::dbu_to_microns [expr {([$strip xMin] + [$strip xMax]) / 2}]]
  set nets {}

  # Each register joins the tree of the nearest partition, since some stand beside the channels between them
  set partitions [find_macros ginan_antenna]
  array set registers {}
  foreach inst [$group getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    set y [lindex [$inst getLocation] 1]
    set nearest ""
    set nearest_distance ""
    foreach partition $partitions {
      set box [$partition getBBox]
      set distance [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [$partition getName]
        set nearest_distance $distance
      }
    }
    lappend registers($nearest) [list $y [$inst getName]]
  }

  foreach partition $partitions {
    set box [$partition getBBox]
    set names {}
    if {[info exists registers([$partition getName])]} {
      set names [lmap item [lsort -integer -index 0 $registers([$partition getName])] {lindex $item 1}]
    }

    set leaves {}
    for {set first 0} {$first < [llength $names]} {incr first $leaf_size} {
      set chunk [lrange $names $first [expr {$first + $leaf_size - 1}]]
      set y [lindex [[$block findInst [lindex $chunk [expr {[llength $chunk] / 2}]]] getLocation] 1]
      set leaf [insert_buffer -buffer_cell $buffer -load_pins [lmap name $chunk {get_pins $name/CLK}] \
                  -location [list $x [ord::dbu_to_microns $y]] -buffer_name strip_clock_leaf]
      lappend leaves $leaf
      lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $leaf]/X]]]
    }

    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set root [insert_buffer -buffer_cell $buffer -load_pins [lmap leaf $leaves {get_pins [get_full_name $leaf]/A}] \
                -location [list $x [ord::dbu_to_microns $y]] -buffer_name strip_clock_root]
    lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/X]]]
  }
  fill_antenna_strip
  utl::info FLW 41 "[llength $nets] clock nets of the antenna strip built by hand."
  return $nets
}

# Repairs place their new cells legally at once and so keep them out of the exclusive strip: the hold buffers
# between the strip's registers and the partitions' antenna pins land across the partitions, with over 3 mm of
# wire. A chain of buffers that leaves a strip cell and ends at a strip cell or a partition's antenna pin is
# moved next to its start and joins the strip's group.
proc pull_strip_buffers {} {
  set block [ord::get_db_block]
  set group [$block findGroup antenna_ports]
  set pulled 0
  foreach inst [$group getInsts] {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach chain [strip_chains [$output getNet] {}] {
        foreach buffer $chain {
          if {[$buffer getGroup] eq "NULL"} {
            $buffer setLocation {*}[$inst getLocation]
            $group addInst $buffer
            incr pulled
          }
        }
      }
    }
  }
  utl::info FLW 42 "Pulled $pulled buffers into the antenna strip."
}

# Chains of buffers from a net to a strip cell or an antenna pin of a partition
proc strip_chains {net path} {
  set chains {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match ant* [[$load getMTerm] getName]] && $path ne ""} {
        lappend chains $path
      }
    } elseif {[$inst getGroup] ne "NULL"} {
      if {$path ne ""} {
        lappend chains $path
      }
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && [llength $path] < 16} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend chains {*}[strip_chains [$output getNet] [concat $path [list $inst]]]
      }
    }
  }
  return $chains
}

# The strip's trees bring its registers their clock about 1.4 ns before the mean arrival of the others, which
# breaks the port skew limit at the antenna inputs and needs hold buffers on every path into the partitions.
# Buffers ahead of each strip root delay it until its registers are within tolerance of the mean at the given
# corner. The wires into the strip are judged on global routes, since placement estimates make them far slower.
proc delay_strip_clock_trees {buffer clock corner tolerance} {
  set block [ord::get_db_block]
  set group [$block findGroup antenna_ports]
  set target [mean_clock_arrival $clock $corner]
  set added 0
  foreach root [get_cells strip_clock_root*] {
    set leaf [get_cells -of_objects [first_load [get_full_name $root]/X]]
    set sink [first_load [get_full_name $leaf]/X]
    lassign [[$block findInst [get_full_name $root]] getLocation] x y
    set head $root
    for {set step 0} {$step < 24} {incr step} {
      set arrival [rising_arrival $sink $corner]
      if {$arrival >= $target - $tolerance} {
        break
      }
      set head [insert_buffer -buffer_cell $buffer -load_pins [get_pins [get_full_name $head]/A] \
                  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name strip_clock_delay]
      $group addInst [$block findInst [get_full_name $head]]
      incr added
    }
    utl::info FLW 43 [format "Strip clock of %s reaches its registers at %.3f ns, the mean arrival is %.3f ns." \
                        [get_full_name $root] $arrival $target]
  }
  utl::info FLW 44 "$added buffers delay the strip's clock."
}

proc first_load {pin} {
  return [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == input"] 0]
}

# Latency of the rising clock edge at a register's clock pin, late side
proc rising_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  regexp {\(\S+ \^\) r [-0-9.]+:([-0-9.]+)} $text -> late
  return $late
}

# The east column: everything east of the partitions, where the corridor and the list macros' halos are blockages
proc column_box {} {
  set core [[ord::get_db_block] getCoreArea]
  set west 0
  foreach partition [find_macros ginan_antenna] {
    set west [expr {max($west, [[$partition getBBox] xMax])}]
  }
  return [list $west [$core yMin] [$core xMax] [$core yMax]]
}

# Two spare groups in each partition's stretch of the antenna strip, a quarter of the partition's height from
# either end, as members of the strip's group. Their cluster is as wide as the strip.
proc place_strip_spares {first keep_outs} {
  set block [ord::get_db_block]
  set group [$block findGroup antenna_ports]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  set area [list [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]]
  set cluster [spare_cluster_rows [ord::dbu_to_microns [expr {[$strip xMax] - [$strip xMin]}]]]
  set free [spare_places $area 0.48 1 $cluster $keep_outs]
  set chosen {}
  foreach partition [find_macros ginan_antenna] {
    set box [$partition getBBox]
    foreach share {0.25 0.75} {
      set target [expr {[$box yMin] + round($share * ([$box yMax] - [$box yMin]))}]
      set best ""
      set best_distance 0
      foreach place $free {
        set distance [expr {abs([lindex $place 3] - $target)}]
        if {($best eq "" || $distance < $best_distance) && ![spare_place_taken $place $chosen 0]} {
          set best $place
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        utl::error FLW 84 "No free place for a spare group in the antenna strip beside [$partition getName]."
      }
      lappend chosen $best
    }
  }
  return [build_spare_groups $chosen $cluster $first $group]
}
