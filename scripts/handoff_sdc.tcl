# Hand-off SDC of one level, mode and corner, written as plain SDC with the port delays as numbers

set top $::env(TOP)
set corner $::env(CORNER)
set sdc $::env(SDC)
set output $::env(OUTPUT)

proc fail {message} {
  puts "handoff_sdc: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# A read fails on an error and on any warning, such as a SPEF net that is not in the netlist
proc read_checked {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail $message
  }
  if {[regexp -line {^Warning.*$} $text warning]} {
    fail $warning
  }
}

# Kit views (and the partition's at the top), the handed netlist and sign-off's parasitics of this corner
foreach lib $::env(LIB_FILES) {
  read_checked read_liberty [need $lib]
}
read_checked read_verilog [need $::env(NETLIST)]
read_checked link_design $top
read_checked read_spef [need $::env(SPEF)]

# The committed constraints behind the clock tree, as sign-off reads them. The SPEF is read again because port
# loads set after it are timed wrongly until then.
set ::clock_tree_built 1
read_checked read_sdc [need $sdc]
set_propagated_clock [all_clocks]
read_checked read_spef $::env(SPEF)

# Sign-off's reference pin of each clock in this mode and corner, from the constraints as it read them. Its choice
# is kept, because a plain session here weighs the SRAMs and the partitions into the mean and may pick another pin.
set references [dict create]
set channel [open [need $::env(SIGNOFF_SDC)]]
foreach line [split [read $channel] "\n"] {
  set pattern {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
  if {[regexp $pattern $line - clock pin]} {
    dict set references $clock $pin 1
  }
}
close $channel

# Early and late arrival of the rising clock edge at sign-off's reference pin of a clock
set budgets [dict create]
proc clock_budget {clock} {
  if {[dict exists $::budgets $clock]} {
    return [dict get $::budgets $clock]
  }
  if {![dict exists $::references $clock] || [dict size [dict get $::references $clock]] != 1} {
    fail "$::env(SIGNOFF_SDC) has no single reference pin for $clock"
  }
  set name [lindex [dict keys [dict get $::references $clock]] 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "reference pin $name of $clock is not in the netlist"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || $early > $late} {
    fail "no clock arrival at $name"
  }
  set budget [dict create clock $clock pin $name early $early late $late]
  dict set ::budgets $clock $budget
  return $budget
}

# The committed file runs command by command in a safe interpreter of its own, in which the SDC commands only record
# themselves. Tcl so resolves its variables, loops and arithmetic, and each recorded command is written out with
# literal arguments, one a line.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
  set_max_fanout set_units
}
set clock_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers current_design}

# Object queries and the helper's clock arrivals come back as markers, which only a whole argument may be
set markers [dict create]
proc marker {text} {
  set name "<marker[dict size $::markers]>"
  dict set ::markers $name $text
  return $name
}

proc is_marker {word} {
  return [dict exists $::markers $word]
}

# One argument as a literal SDC word: an option, a number, a name or a list of names, or an object query
proc literal {word} {
  if {[is_marker $word]} {
    set text [dict get $::markers $word]
    if {[lindex $text 0] ne "query"} {
      error "the clock arrival of [lindex $text 1] is used outside a port delay"
    }
    return [lindex $text 1]
  }
  if {[regexp {<marker\d+>} $word]} {
    error "an object query or clock arrival is joined into another word: $word"
  }
  if {[regexp {^-[a-z_]+$} $word] || [string is double -strict $word]} {
    return $word
  }
  if {![string is list $word] || ![llength $word]} {
    error "no literal form for the argument '$word'"
  }
  foreach name $word {
    if {![regexp {^[^\s{}"\\;]+$} $name]} {
      error "no literal form for the name '$name'"
    }
  }
  if {[llength $word] == 1 && [regexp {^[A-Za-z0-9_*?./:]+$} $word]} {
    return $word
  }
  return "{[join $word]}"
}

proc record_query {name args} {
  set words [list $name]
  foreach word $args {
    lappend words [literal $word]
  }
  return [marker [list query "\[[join $words]\]"]]
}

# The helper's budget reference becomes this clock's arrival at sign-off's reference pin
proc record_arrival {clock} {
  set budget [clock_budget $clock]
  lappend ::recorded [format "# %s at %s: early %.4f ns, late %.4f ns" $clock [dict get $budget pin] \
                        [dict get $budget early] [dict get $budget late]]
  return [list [marker [list arrival $clock]]]
}

# The timer takes a reference pin's late arrival for -max delays and its early one for -min, on outputs too, so
# each plain delay moves by the arrival of its own side
proc port_delay {command arguments} {
  lassign $arguments reference side value
  set objects [lrange $arguments 3 end]
  if {[lindex [dict get $::markers $reference] 0] ne "arrival" || $side ni {-max -min}
      || ![string is double -strict $value] || ![llength $objects]} {
    error "no port delay of the form '$command <arrival> -max|-min <delay> <objects>'"
  }
  set budget [clock_budget [lindex [dict get $::markers $reference] 1]]
  set arrival [dict get $budget [expr {$side eq "-max" ? "late" : "early"}]]
  set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  set words [list $command -clock [dict get $budget clock] $side [format %.4f $delay]]
  foreach word $objects {
    lappend words [literal $word]
  }
  incr ::rewritten
  return [join $words]
}

proc record_command {name args} {
  if {$name in {set_input_delay set_output_delay} && [llength $args] && [is_marker [lindex $args 0]]} {
    lappend ::recorded [port_delay $name $args]
  } else {
    set words [list $name]
    foreach word $args {
      lappend words [literal $word]
    }
    lappend ::recorded [join $words]
  }
  if {$name in $::clock_commands} {
    set ::clock_recorded 1
  }
  return ""
}

set reader [interp create -safe]
foreach command $sdc_commands {
  $reader alias $command record_command $command
}
foreach query $sdc_queries {
  $reader alias $query record_query $query
}
$reader alias at_mean_arrival record_arrival

set channel [open $sdc]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set text [list \
  "# Generated by [info script] from $sdc for the layout with final.def sha256 $::env(LAYOUT); do not edit" \
  "# Corner $corner, timed on [file tail $::env(SPEF)] and the Liberty of that corner"]

# Comments and blank lines are kept where they stand. The helper's source line makes way for the arrivals that the
# port delays are built on.
set rewritten 0
set sourced 0
set last_clock -1
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set start $number
    if {[regexp {^\s*(#.*)?$} $line]} {
      lappend text $line
      continue
    }
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*source\s} $command]} {
    if {[incr sourced] > 1} {
      fail "$sdc:$start: a second source line: [string trim $command]"
    }
    lappend text "# Clock arrival at this corner" \
      "# Port budgets count from the mean clock arrival at the registers, which sign-off takes at the register" \
      "# nearest to it. The delays below add that register's clock arrival to input delays and take it from output" \
      "# delays, the late arrival for -max and the early one for -min."
  } else {
    set recorded {}
    set clock_recorded 0
    if {[catch {$reader eval $command} message]} {
      fail "$sdc:$start: can't write as plain SDC: $message: [string trim $command]"
    }
    lappend text {*}$recorded
    if {$clock_recorded} {
      set last_clock [llength $text]
    }
  }
  set command ""
}
if {$command ne ""} {
  fail "$sdc:$start: incomplete command at the end of the file"
}
if {$last_clock < 0} {
  fail "$sdc creates no clock"
}
if {!$rewritten} {
  fail "$sdc has no port delay to rewrite"
}

# Clocks end at the last clock command, and the block's trees are built
set text [linsert $text $last_clock "" "# Clocks of the routed block" "set_propagated_clock \[all_clocks\]"]

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $text "\n"]
close $channel
puts "handoff_sdc: $output, $rewritten port delays"
dict for {clock budget} $budgets {
  puts [format "handoff_sdc: %s at %s, early %.4f ns, late %.4f ns" $clock [dict get $budget pin] \
          [dict get $budget early] [dict get $budget late]]
}
