# Spare cell groups for metal-only ECOs, shared by both levels

# Kinds of a group, widest first for packing: kind, master, count, tie of its inputs
set spare_kinds {
  flop  sg13g2_sdfrbpq_1 2 low
  mux   sg13g2_mux2_1    1 low
  buf   sg13g2_buf_4     1 low
  xor   sg13g2_xor2_1    1 low
  aoi   sg13g2_a21oi_1   1 high
  oai   sg13g2_o21ai_1   1 high
  inv   sg13g2_inv_2     2 low
  nand  sg13g2_nand2_1   2 high
  nor   sg13g2_nor2_1    2 low
  tielo sg13g2_tielo     1 {}
  tiehi sg13g2_tiehi     1 {}
}

# Cells of one group packed first-fit into rows no wider than width (um): a list of rows of {name master}
proc spare_cluster_rows {width} {
  set db [ord::get_db]
  set rows {}
  set used {}
  foreach {kind master count tie} $::spare_kinds {
    set cell_width [ord::dbu_to_microns [[$db findMaster $master] getWidth]]
    for {set n 0} {$n < $count} {incr n} {
      set placed 0
      for {set row 0} {$row < [llength $rows]} {incr row} {
        if {[lindex $used $row] + $cell_width <= $width + 1e-6} {
          lset rows $row [concat [lindex $rows $row] [list [list $kind$n $master]]]
          lset used $row [expr {[lindex $used $row] + $cell_width}]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend rows [list [list $kind$n $master]]
        lappend used $cell_width
      }
    }
  }
  return $rows
}

proc spare_cluster_width {rows} {
  set db [ord::get_db]
  set widest 0
  foreach row $rows {
    set width 0
    foreach cell $row {
      incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}

# Boxes in database units: placement blockages, and the tiles that release 1.2's routes left fullest
proc spare_keep_outs {tiles_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set file [open $tiles_file]
  set tiles 0
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    lassign $line x0 y0 x1 y1
    lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    incr tiles
  }
  close $file
  if {$tiles == 0} {
    utl::error FLW 80 "$tiles_file lists no congested tiles."
  }
  utl::info FLW 81 "Spares keep out of [llength [$block getBlockages]] blockages and $tiles congested tiles."
  return $boxes
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Rows by their lower edge: {y {x_min x_max orientation site_width} ...}
proc spare_rows_by_y {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  return $rows
}

# The row segment at height y that holds x to x + width, or ""
proc spare_row_at {rows y x width} {
  if {![dict exists $rows $y]} {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment x_min x_max
    if {$x >= $x_min && $x + $width <= $x_max} {
      return $segment
    }
  }
  return ""
}

# Cluster places inside a box (database units), on a grid of step (um) along x and every row_step rows, where
# every row of the cluster lies on a row and clear of the keep-outs. Each place: {x y centre_x centre_y}.
proc spare_places {area step row_step cluster keep_outs} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_rows_by_y]
  set width [spare_cluster_width $cluster]
  set height_rows [llength $cluster]
  lassign $area x_min y_min x_max y_max
  set row_ys [lsort -integer [dict keys $rows]]
  set places {}
  for {set index 0} {$index + $height_rows <= [llength $row_ys]} {incr index $row_step} {
    set y [lindex $row_ys $index]
    set top_y [lindex $row_ys [expr {$index + $height_rows - 1}]]
    if {$y < $y_min} {
      continue
    }
    set first [lindex [dict get $rows $y] 0]
    set site_width [lindex $first 3]
    set row_height [expr {[lindex $first 4] - $y}]
    set y_top [expr {$top_y + $row_height}]
    if {$y_top > $y_max || $top_y - $y != ($height_rows - 1) * $row_height} {
      continue
    }
    set origin [[$block getCoreArea] xMin]
    set x_step [expr {max(1, round($step * $dbu / $site_width)) * $site_width}]
    for {set x [expr {$origin + ($x_min - $origin + $site_width - 1) / $site_width * $site_width}]} \
        {$x + $width <= $x_max} {incr x $x_step} {
      set fits 1
      for {set k 0} {$k < $height_rows} {incr k} {
        set segment [spare_row_at $rows [expr {$y + $k * $row_height}] $x $width]
        if {$segment eq "" || ($x - [lindex $segment 0]) % $site_width != 0} {
          set fits 0
          break
        }
      }
      if {!$fits} {
        continue
      }
      set box [list $x $y [expr {$x + $width}] $y_top]
      foreach keep_out $keep_outs {
        if {[boxes_overlap $box $keep_out]} {
          set fits 0
          break
        }
      }
      if {$fits} {
        lappend places [list $x $y [expr {$x + $width / 2}] [expr {($y + $y_top) / 2}]]
      }
    }
  }
  return $places
}

# Points of a box (database units) that lie on rows and outside the blockages, every step um
proc spare_row_points {area step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows [spare_rows_by_y]
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $area x_min y_min x_max y_max
  set pitch [expr {round($step * $dbu)}]
  set points {}
  for {set y [expr {$y_min + $pitch / 2}]} {$y < $y_max} {incr y $pitch} {
    set row_y ""
    foreach candidate [dict keys $rows] {
      set segment [lindex [dict get $rows $candidate] 0]
      if {$y >= $candidate && $y < [lindex $segment 4]} {
        set row_y $candidate
        break
      }
    }
    if {$row_y eq ""} {
      continue
    }
    for {set x [expr {$x_min + $pitch / 2}]} {$x < $x_max} {incr x $pitch} {
      if {[spare_row_at $rows $row_y $x 1] eq ""} {
        continue
      }
      set blocked 0
      foreach box $blockages {
        if {[boxes_overlap [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

# Centres of the placed cells in a box (database units) whose names match the patterns, one point per step um
# square
proc spare_unit_points {area patterns step} {
  set block [ord::get_db_block]
  set pitch [expr {round($step * [$block getDbUnitsPerMicron])}]
  set squares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {!$match} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign $area x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      dict set squares [list [expr {$x / $pitch}] [expr {$y / $pitch}]] 1
    }
  }
  set points {}
  foreach square [lsort [dict keys $squares]] {
    lassign $square x y
    lappend points [list [expr {$x * $pitch + $pitch / 2}] [expr {$y * $pitch + $pitch / 2}]]
  }
  return $points
}

# Greedy cover: places are chosen, the one that reaches most uncovered points first, until every point lies
# within radius (um, Manhattan) of a chosen place's centre. Groups already chosen count as covering, and no new
# one comes within gap um of another. Returns the places added. With partial set, points that no free place
# reaches are left to the groups that cover them already.
proc spare_cover {points places radius chosen gap {partial 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($radius * $dbu)}]
  set clear [expr {round($gap * $dbu)}]

  set uncovered {}
  set index 0
  foreach point $points {
    lassign $point px py
    set near 0
    foreach place $chosen {
      if {abs([lindex $place 2] - $px) + abs([lindex $place 3] - $py) <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      dict set uncovered $index 1
    }
    incr index
  }

  # Points that each place reaches, once
  set reached {}
  foreach place $places {
    lassign $place x y cx cy
    set list {}
    dict for {index flag} $uncovered {
      lassign [lindex $points $index] px py
      if {abs($cx - $px) + abs($cy - $py) <= $reach} {
        lappend list $index
      }
    }
    lappend reached $list
  }

  set taken $chosen
  set added {}
  while {[dict size $uncovered] > 0} {
    set best -1
    set best_count 0
    for {set k 0} {$k < [llength $places]} {incr k} {
      set count 0
      foreach index [lindex $reached $k] {
        if {[dict exists $uncovered $index]} {
          incr count
        }
      }
      if {$count > $best_count && ![spare_place_taken [lindex $places $k] $taken $clear]} {
        set best $k
        set best_count $count
      }
    }
    if {$best < 0 && $partial} {
      utl::info FLW 85 "[dict size $uncovered] points lie beyond $radius um of every free place and keep the wider cover."
      break
    }
    if {$best < 0} {
      utl::error FLW 82 "[dict size $uncovered] points lie beyond $radius um of every free place for a spare group."
    }
    set place [lindex $places $best]
    lappend added $place
    lappend taken $place
    foreach index [lindex $reached $best] {
      dict unset uncovered $index
    }
  }
  return $added
}

# A place whose cluster comes within clear (database units) of a chosen one's
proc spare_place_taken {place chosen clear} {
  lassign $place x y cx cy
  set half_width [expr {$cx - $x + $clear}]
  set half_height [expr {$cy - $y + $clear}]
  foreach other $chosen {
    lassign $other ox oy ocx ocy
    if {abs($cx - $ocx) < $half_width + $ocx - $ox && abs($cy - $ocy) < $half_height + $ocy - $oy} {
      return 1
    }
  }
  return 0
}

# One group at a place: its cells on the cluster's rows, inputs on the group's ties, outputs open. The cells are
# fixed, so later placement, repairs and ECO rounds work around them, and all but the flops are kept from
# sizing and removal. A dont_touch flop stops the tree builder.
proc build_spare_group {index place cluster region_group} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  lassign $place x y
  set prefix [format spare_g%02d $index]
  set rows [spare_rows_by_y]

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set ties [dict create low $low high $high]
  set insts {}
  set row_y $y
  foreach cluster_row $cluster {
    set segment [spare_row_at $rows $row_y $x 1]
    set cell_x $x
    foreach cell $cluster_row {
      lassign $cell name master_name
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_$name]
      $inst setOrient [lindex $segment 2]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      lappend insts $inst
      if {$region_group ne ""} {
        $region_group addInst $inst
      }
    }
    incr row_y [expr {[lindex $segment 4] - $row_y}]
  }

  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    set kind [regsub {\d+$} [lindex [split [$inst getName] _] end] ""]
    set tie ""
    foreach {name master count input_tie} $::spare_kinds {
      if {$name eq $kind} {
        set tie $input_tie
      }
    }
    if {$kind eq "tielo"} {
      [$inst findITerm L_LO] connect $low
    } elseif {$kind eq "tiehi"} {
      [$inst findITerm L_HI] connect $high
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
  }
  set kept {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  set_dont_touch [get_nets [list ${prefix}_low ${prefix}_high]]
  return [llength $insts]
}

proc build_spare_groups {places cluster first {region_group ""}} {
  set index $first
  set cells 0
  foreach place $places {
    incr cells [build_spare_group $index $place $cluster $region_group]
    incr index
  }
  global_connect
  return $index
}

# Region box in database units: core, or a part of it
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
}

proc report_spare_groups {} {
  set groups 0
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      incr cells
      set master [$inst getMaster]
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      if {[string match *_tielo0 [$inst getName]]} {
        incr groups
      }
    }
  }
  utl::info FLW 83 [format "%d spare groups, %d cells, %.0f um2." $groups $cells $area]
}
