# Scan flop swap and chain stitching by location

proc scan_twin {master_name} {
  if {![regsub {^sg13g2_(df\w+)$} $master_name {sg13g2_s\1} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      lappend flops $inst $twin
    }
  }

  foreach {inst twin} $flops {
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] "${name}.scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
  }
  utl::info FLW 1 "Swapped [expr {[llength $flops] / 2}] flops for scan flops."
}

# Synthesis ties the test enable of the clock gates that it infers low, so that only the RTL's own follow test_mode
proc connect_gate_test_enables {test_mode} {
  set block [ord::get_db_block]
  set test_net [[$block findBTerm $test_mode] getNet]
  set moved 0
  foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm GCLK] eq "NULL" || [$enable getNet] eq $test_net} {
      continue
    }
    set old_net [$enable getNet]
    $enable disconnect
    $enable connect $test_net
    remove_dangling_ties $old_net
    incr moved
  }
  utl::info FLW 6 "Connected the test enable of $moved clock gates to $test_mode."
}

# Port or register output that clocks an instance, traced back through clock gates and buffers
proc clock_source {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set driver_inst [$driver getInst]
    set iterm [$driver_inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver_inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return "[$driver_inst getName]/[[$driver getMTerm] getName]"
    }
  }
  return ""
}

proc flop_data_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCE] ne "NULL"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Units are a flop or a synchronizer's two stages, so that a first stage feeds only its second one
proc scan_units {flops first_stage_pattern} {
  set units {}
  set follower {}
  foreach inst $flops {
    if {[string match $first_stage_pattern [$inst getName]]} {
      set loads [flop_data_loads [[$inst findITerm Q] getNet]]
      if {[llength $loads] != 1} {
        utl::error FLW 2 "Synchronizer stage [$inst getName] does not feed exactly one flop."
      }
      dict set follower [lindex $loads 0] $inst
    }
  }
  foreach inst $flops {
    if {[dict exists $follower $inst]} {
      continue
    }
    set unit [list $inst]
    if {[string match $first_stage_pattern [$inst getName]]} {
      lappend unit [lindex [flop_data_loads [[$inst findITerm Q] getNet]] 0]
    }
    lappend units [concat [instance_center [lindex $unit 0]] [list $unit]]
  }
  return $units
}

# Each chain leaves its port edge in one half of its band and comes back in the other,
# in columns that alternate in direction. Coordinates are turned so that u runs away from the edge.
proc order_band {units edge edge_position column_width outbound_low} {
  set turned {}
  foreach unit $units {
    lassign $unit x y members
    switch $edge {
      east  { set u [expr {$edge_position - $x}]; set v $y }
      west  { set u [expr {$x - $edge_position}]; set v $y }
      south { set u [expr {$y - $edge_position}]; set v $x }
      north { set u [expr {$edge_position - $y}]; set v $x }
    }
    lappend turned [list $u $v $members]
  }
  set turned [lsort -real -index 1 $turned]
  set half [expr {[llength $turned] / 2}]
  set low [lrange $turned 0 [expr {$half - 1}]]
  set high [lrange $turned $half end]
  if {$outbound_low} {
    set halves [list $low 1 $high 0]
  } else {
    set halves [list $high 1 $low 0]
  }

  set order {}
  foreach {part outbound} $halves {
    set columns {}
    foreach item $part {
      dict lappend columns [expr {int([lindex $item 0] / $column_width)}] $item
    }
    set keys [lsort -integer [dict keys $columns]]
    if {!$outbound} {
      set keys [lreverse $keys]
    }
    set ascending 1
    foreach key $keys {
      set column [lsort -real -index 1 [dict get $columns $key]]
      if {!$ascending} {
        set column [lreverse $column]
      }
      foreach item $column {
        lappend order {*}[lindex $item 2]
      }
      set ascending [expr {!$ascending}]
    }
  }
  return $order
}

proc scan_q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_q"]
    $iterm connect $net
  }
  return $net
}

# Drive a scan output from the chain's last flop, through the port's buffer where it has one
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver [$port_net getFirstOutput]
  if {$driver ne "NULL"} {
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm A]
    if {$input ne "NULL" && [llength [$driver_inst getITerms]] <= 4} {
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      remove_dangling_ties $old_net
      return
    }
    $driver disconnect
    remove_dangling_ties $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${port}_scan_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
}

proc remove_dangling_ties {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match "*tie*" [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# chains: one entry per clock, {clock_port {scan_in ports} {scan_out ports} edge}
proc scan_stitch {chains first_stage_pattern column_width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set by_clock {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    dict lappend by_clock [clock_source $inst] $inst
  }
  set known {}
  foreach chain $chains {
    lappend known [lindex $chain 0]
  }
  foreach clock [dict keys $by_clock] {
    if {$clock ni $known} {
      utl::error FLW 3 "[llength [dict get $by_clock $clock]] scan flops are clocked from '$clock', which has no chain."
    }
  }

  foreach chain $chains {
    lassign $chain clock scan_ins scan_outs edge
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 4 "No scan flops on clock $clock."
    }
    switch $edge {
      east  { set edge_position [$die xMax]; set along 1 }
      west  { set edge_position [$die xMin]; set along 1 }
      south { set edge_position [$die yMin]; set along 0 }
      north { set edge_position [$die yMax]; set along 0 }
    }
    set units [lsort -real -index $along [scan_units [dict get $by_clock $clock] $first_stage_pattern]]
    set count [llength $scan_ins]
    set total [llength $units]
    for {set k 0} {$k < $count} {incr k} {
      set band [lrange $units [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
      set scan_in [lindex $scan_ins $k]
      set scan_out [lindex $scan_outs $k]
      set band_middle [lindex [lindex $band [expr {[llength $band] / 2}]] $along]
      set outbound_low [expr {[lindex [port_center $scan_in] $along] < $band_middle}]
      set order [order_band $band $edge $edge_position $column_width $outbound_low]

      set net [[$block findBTerm $scan_in] getNet]
      foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [scan_q_net $inst]
      }
      connect_scan_out $scan_out $net
      utl::info FLW 5 "Chain $scan_in to $scan_out on $clock: [llength $order] flops."
    }
  }
}
