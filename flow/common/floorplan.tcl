# Floorplan procedures shared by both levels

# The cells sit on a 0.48 um by 0.42 um grid, which the kit's LEF pitches of Metal1 to Metal5 miss
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  foreach layer {TopMetal1 TopMetal2} {
    make_tracks $layer
  }
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Instances of a master, in the order of their names
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {$found eq ""} {
    utl::error FLW 10 "No instance of $master_name."
  }
  set sorted {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc macro_width {inst} {
  return [microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [microns [[$inst getMaster] getHeight]]
}

# Lower-left corner of the placed outline, in any orientation
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.48] [snap $y 0.42]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 11 [format "%s (%s) at %.2f %.2f, %s." [$inst getName] [[$inst getMaster] getName] \
                      [microns [$box xMin]] [microns [$box yMin]] $orientation]
}

# Ports whose names match the patterns, pattern by pattern, bus bits from the top
proc ports_matching {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $ports} {
        lappend names $name
      }
    }
    lappend ports {*}[lsort -dictionary -decreasing $names]
  }
  return $ports
}

# A row of pins along one edge, from start in steps of step (negative to go down or west).
# Pins are 0.8 um long, centred 0.4 um inside the edge, on the tracks of their layer.
proc place_pin_row {ports edge start step} {
  set die [[ord::get_db_block] getDieArea]
  set xmin [microns [$die xMin]]
  set xmax [microns [$die xMax]]
  set ymin [microns [$die yMin]]
  set ymax [microns [$die yMax]]
  if {$edge in {west east}} {
    set position [expr {round($start / 0.42) * 0.42}]
  } else {
    set position [expr {round($start / 0.48) * 0.48}]
  }
  foreach port $ports {
    switch $edge {
      west  { set location [list [expr {$xmin + 0.4}] $position]; set layer Metal3; set size {0.8 0.2} }
      east  { set location [list [expr {$xmax - 0.4}] $position]; set layer Metal3; set size {0.8 0.2} }
      south { set location [list $position [expr {$ymin + 0.4}]]; set layer Metal2; set size {0.2 0.8} }
      north { set location [list $position [expr {$ymax - 0.4}]]; set layer Metal2; set size {0.2 0.8} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr {$position + $step}]
  }
  return $position
}

proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {$missing ne ""} {
    utl::error FLW 12 "Ports without a place: $missing"
  }
}

# Macros inside the core, on the manufacturing grid and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 13 "$name leaves the core."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 14 "$name is off the manufacturing grid."
    }
    foreach {other x0 y0 x1 y1} $boxes {
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::error FLW 15 "$name overlaps $other."
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
