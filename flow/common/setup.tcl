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

# Per-micron wire values from the kit platform's correlation with extraction
set_wire_rc -signal -resistance 2.07e-3 -capacitance 1.73e-4
set_wire_rc -clock -resistance 2.49e-3 -capacitance 1.45e-4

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
