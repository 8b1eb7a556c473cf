# A handed SDC as plain SDC, and its timing in a plain sta session against sign-off's of the same mode and corner

package require json

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$top $mode $corner"
set tolerance $::env(TOLERANCE)

proc fail {message} {
  puts "FAIL: $::label: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# An SDC that still sources a file, such as the sign-off command's helper, can't be read by the chip team
rename source {}
proc source {args} {
  error "source is disabled in this session: source $args"
}

# Plain SDC: one command a line from the commands below, whose arguments are options, numbers, names and SDC's own
# object queries. Tcl's set, expr, loops, procs, variables and every other command are refused with their line.
set plain_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell set_input_transition
  set_load set_input_delay set_output_delay set_false_path set_max_delay set_min_delay set_multicycle_path
  set_max_fanout current_design set_units
}
set plain_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers current_design}

# The words of one command as {kind text} pairs. A braced word is literal, a quoted one may hold no substitution,
# and a bracketed one must be an object query with plain words of its own.
proc plain_words {text} {
  set words {}
  set index 0
  set length [string length $text]
  while {1} {
    while {$index < $length && [string is space [string index $text $index]]} {
      incr index
    }
    if {$index >= $length} {
      return $words
    }
    set char [string index $text $index]
    if {$char eq "\{"} {
      if {[string range $text $index $index+2] eq "{*}"} {
        error "argument expansion {*}"
      }
      set close [string first "\}" $text $index]
      if {$close < 0} {
        error "unbalanced brace"
      }
      set content [string range $text $index+1 $close-1]
      if {[string first "\{" $content] >= 0 || [string first "\\" $content] >= 0} {
        error "nested brace or backslash in {$content}"
      }
      lappend words [list braced $content]
      set index [expr {$close + 1}]
    } elseif {$char eq "\""} {
      set close [string first "\"" $text $index+1]
      if {$close < 0} {
        error "unbalanced quote"
      }
      set content [string range $text $index+1 $close-1]
      if {[string first "\$" $content] >= 0} {
        error "variable in \"$content\""
      }
      if {[regexp {[][\\]} $content]} {
        error "substitution in \"$content\""
      }
      lappend words [list quoted $content]
      set index [expr {$close + 1}]
    } elseif {$char eq "\["} {
      set depth 0
      set close -1
      for {set end $index} {$end < $length} {incr end} {
        set inner [string index $text $end]
        if {$inner eq "\{"} {
          set end [string first "\}" $text $end]
          if {$end < 0} {
            error "unbalanced brace"
          }
        } elseif {$inner eq "\["} {
          incr depth
        } elseif {$inner eq "\]" && [incr depth -1] == 0} {
          set close $end
          break
        }
      }
      if {$close < 0} {
        error "unbalanced bracket"
      }
      set content [string range $text $index+1 $close-1]
      set query [plain_words $content]
      if {![llength $query] || [lindex $query 0 0] ne "bare" || [lindex $query 0 1] ni $::plain_queries} {
        error "\[[lindex $query 0 1]\] is not an SDC object query"
      }
      lappend words [list query $content]
      set index [expr {$close + 1}]
    } else {
      regexp -start $index {\S*} $text bare
      if {[string first "\$" $bare] >= 0} {
        error "variable in $bare"
      }
      if {![regexp {^[A-Za-z0-9_.*?/:+-]+$} $bare]} {
        error "can't classify the word $bare"
      }
      lappend words [list bare $bare]
      incr index [string length $bare]
    }
    if {$index < $length && ![string is space [string index $text $index]]} {
      error "no space after [lindex $words end 1]"
    }
  }
}

# Every line of a handed SDC, with its number. A file that can't be read fails at once, and each line that is not
# plain SDC is a failure of its own.
proc plain_sdc {path} {
  if {[catch {
    set channel [open $path]
    set content [read $channel]
    close $channel
  } message]} {
    fail "can't read $path: $message"
  }
  set lines [split [string trimright $content "\n"] "\n"]
  set failures {}
  set commands 0
  set number 0
  foreach line $lines {
    incr number
    if {[regexp {^\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*#} $line]} {
      if {[string index $line end] eq "\\"} {
        lappend failures "$path:$number: a comment that goes on to the next line: $line"
      }
      continue
    }
    regexp {^\s*(\S+)} $line - command
    if {$command ni $::plain_commands} {
      lappend failures "$path:$number: $command is not a plain SDC command: $line"
      continue
    }
    if {[catch {plain_words $line} message]} {
      lappend failures "$path:$number: not plain SDC, $message: $line"
      continue
    }
    incr commands
  }
  if {!$commands} {
    lappend failures "$path holds no SDC command"
  }
  return [list $commands $number $failures]
}

# A read fails on an error and on any warning, such as a SPEF net that is not in the netlist or an SDC object that
# matches nothing
proc read_checked {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $args 0]: $message"
  }
  if {[regexp -line {^Warning.*$} $text warning]} {
    fail "[lindex $args 0]: $warning"
  }
}

# Sign-off's figures of this mode and corner
set channel [open [need $::env(REPORT)]]
set report [json::json2dict [read $channel]]
close $channel
set signoff {}
foreach side {setup hold} {
  set key ${side}_slack_${mode}_$::env(SIGNOFF_CORNER)_ns
  if {![dict exists $report figures $key] || ![string is double -strict [dict get $report figures $key]]} {
    fail "$::env(REPORT) has no figure $key"
  }
  dict set signoff $side [dict get $report figures $key]
}

# The handed SDC as plain SDC first. Its failures are listed, and the session goes on to the timing.
lassign [plain_sdc [need $::env(SDC)]] commands lines plain_failures
foreach failure $plain_failures {
  puts "FAIL: $label: $failure"
}
puts "$label: plain SDC check, $commands commands in $lines lines, [llength $plain_failures] refused"

# Kit views (and the partition's at the top), the handed netlist, SDC and sign-off's parasitics. The SDC goes
# first, because a port load set after the parasitics is timed wrongly until they are read again.
foreach lib $::env(LIB_FILES) {
  read_checked read_liberty [need $lib]
}
read_checked read_verilog [need $::env(NETLIST)]
read_checked link_design $top
read_checked read_sdc [need $::env(SDC)]
read_checked read_spef [need $::env(SPEF)]

set plain [dict create setup [worst_slack -max] hold [worst_slack -min]]
puts "[sta::version] on $top, constraints $::env(SDC), parasitics $::env(SPEF)"
set failures {}
set line "$label:"
foreach side {setup hold} {
  set difference [expr {[dict get $plain $side] - [dict get $signoff $side]}]
  append line [format " %s WNS sign-off %.6f plain %.6f ns difference %+.3f ps," $side [dict get $signoff $side] \
                 [dict get $plain $side] [expr {$difference * 1000}]]
  if {abs($difference) > $tolerance} {
    lappend failures "$side WNS differs from sign-off's by [format %.4f $difference] ns, more than $tolerance ns"
  }
}
puts [string trimright $line ,]
foreach failure $failures {
  puts "FAIL: $label: $failure"
}
exit [expr {[llength $failures] + [llength $plain_failures] > 0}]
