# Kit views, netlist and constraints for one session

set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Stages behind the tree time the slow and the fast corner together
if {[info exists ::env(FAST_LIB_FILES)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

set_dont_use $::env(DONT_USE_CELLS)

# Sign-off extracts with the kit's rules and scales every capacitance by 1.12 at the slow corner and by 0.88 at
# the fast one. Estimates and extractions here are scaled the same way, so the flow's slack predicts sign-off's.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Per-micron wire values for placement from the kit platform's correlation with extraction, and for global routes
# each layer's own values from the technology LEF, as the router takes them when none are set
proc set_corner_wire_rc {corner scale} {
  set corner_option {}
  if {$corner ne ""} {
    set corner_option [list -corner $corner]
  }
  set_wire_rc {*}$corner_option -signal -resistance 2.07e-3 -capacitance [expr {1.73e-4 * $scale}]
  set_wire_rc {*}$corner_option -clock -resistance 2.49e-3 -capacitance [expr {1.45e-4 * $scale}]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set width [expr {double([$layer getWidth]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set resistance [expr {[$layer getResistance] / $width / 1000.0}]
    set capacitance [expr {($width * [$layer getCapacitance] + 2.0 * [$layer getEdgeCapacitance]) * $scale}]
    set_layer_rc {*}$corner_option -layer [$layer getName] -resistance $resistance -capacitance $capacitance
  }
}

# A session of one corner is the slow one, unless CORNER names another
if {[info exists ::env(FAST_LIB_FILES)]} {
  set_corner_wire_rc slow [dict get $capacitance_scale slow]
  set_corner_wire_rc fast [dict get $capacitance_scale fast]
} else {
  set session_corner slow
  if {[info exists ::env(CORNER)]} {
    set session_corner $::env(CORNER)
  }
  set_corner_wire_rc "" [dict get $capacitance_scale $session_corner]
}

# Extracted parasitics of a stage: the kit's nominal values in STEM.spef, and a copy for each corner with
# sign-off's capacitance scale in its unit line, which the slow and the fast corner then read.
# The router's own extraction gave nets 4% less to 7% more capacitance than sign-off's, so the stage's DEF is
# extracted in OpenROAD with the same rules, as sign-off does.
proc write_corner_parasitics {stem} {
  write_def $stem.def
  set extraction [list env EXTRACT_DEF=$stem.def EXTRACT_SPEF=$stem.spef \
                    $::env(OPENROAD) -no_init -no_splash -exit $::env(FLOW_DIR)/common/extract.tcl]
  if {[catch {exec {*}$extraction >@ stdout 2>@ stderr} message]} {
    utl::error FLW 75 "Extraction of $stem.def failed: $message"
  }
  if {![file exists $stem.spef]} {
    utl::error FLW 76 "Extraction of $stem.def wrote no $stem.spef."
  }
  set file [open $stem.spef]
  set nominal [read $file]
  close $file
  foreach {corner scale} $::capacitance_scale {
    if {[regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled] != 1} {
      utl::error FLW 74 "$stem.spef has no capacitance unit line of 1 PF."
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
  read_corner_parasitics $stem
}

proc read_corner_parasitics {stem} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

proc load_netlist {} {
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
}

proc load_stage {stage} {
  read_db $::env(RESULTS_DIR)/$stage.odb
}

proc save_stage {stage} {
  write_db $::env(RESULTS_DIR)/$stage.odb
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog $::env(RESULTS_DIR)/$stage.v
}

proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
}

# Every supply pin on its net and every grid shape joined up
proc check_supplies {} {
  global_connect
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
      }
    }
  }
  if {$loose > 0} {
    utl::error FLW 50 "$loose supply pins are on no net."
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      utl::error FLW 51 "The $net grid leaves shapes or pins unconnected."
    }
  }
}
