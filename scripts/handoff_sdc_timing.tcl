# A handed SDC in a plain sta session, against sign-off's slack of the same mode and corner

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
exit [expr {[llength $failures] > 0}]
