# Synthesis of one level: gatesyn tools/synth.tcl LEVEL KIT OUT THREADS SDC SOURCES..
lassign $argv level kit out threads sdc
set sources [lrange $argv 5 end]
set pdk $::env(PDK_ROOT)
file mkdir $out

# Libraries, the slow corner's cells first since they set the units
if {$kit eq "ihp"} {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set srams $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    set macros {
        RM_IHPSG13_1P_256x64_c2_bm_bist
        RM_IHPSG13_1P_64x64_c2_bm_bist
        RM_IHPSG13_2P_256x32_c2_bm_bist
        RM_IHPSG13_1P_256x48_c2_bm_bist
    }
    read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
        read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
    }
    read_lef $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $srams/lef/$macro.lef
    }
    set clock_gate sg13g2_slgcp_1
    set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

    # Scan flops are swapped in after the floorplan, hold cells are placed by the router's repair, and lgcp has no
    # test enable.
    set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold}
} else {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set srams $pdk/sky130A/libs.ref/sky130_sram_macros
    read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

    # The SRAM has only a typical view (TT, 1.8 V, 25 C), which the reference takes as it is.
    read_liberty $srams/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
    read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef
    read_lef $srams/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
    set clock_gate sky130_fd_sc_hd__sdlclkp_1
    set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
    set_dont_use {
        sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__macro_sparecell
        sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
        sky130_fd_sc_hd__clkdlybuf* sky130_fd_sc_hd__dlclkp*
    }
}
unset_dont_use -quiet $clock_gate
set_thread_count $threads

# Sources
# The top is built with the partition as a hardened block, which it instantiates four times. Every port of the block
# but the clock, reset and test pins is registered on both sides, so its pins are not taken for clocks or resets.
if {$level eq "ginan_prd" && $kit eq "ihp"} {
    read_rtl -top $level -blackbox ginan_antenna $sources
    set_design_rules -plain_box_pins
} else {
    read_rtl -top $level $sources
}

# Resets and registers
if {$level eq "ginan_prd"} {
    set_reset_inputs {rst_n ring_rst_n}
} else {
    set_reset_inputs rst_n
}

# Sign-off pairs the netlist's registers with the RTL's by name, so we keep those that are constant or equal to others
# from reset on, and each one stores the RTL's value, never its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates below the ones that the RTL places
# Inferred gates get their test enable tied low. The scan step must connect it to test_mode, or the registers behind
# them will not shift.
set_clock_gating -cells $clock_gate

read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
write_hints $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# Cell counts, with buffers and tie cells apart
set total 0
set total_area 0.0
set logic 0
set logic_area 0.0
set macro_count 0
set macro_area 0.0
set blocks 0
set registers 0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    set name [get_property $cell ref_name]
    if {$name eq "ginan_antenna"} {
        incr blocks
        continue
    }
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        incr macro_count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr total
    set total_area [expr {$total_area + $area}]
    if {[string match *df* $name]} {
        incr registers
    }
    if {[get_property $cell is_buffer] || [string match *tie* $name] || [string match *conb* $name]} {
        continue
    }
    incr logic
    set logic_area [expr {$logic_area + $area}]
}
set report [open $out/counts.txt w]
puts $report [format "%-24s %10s %14s" figure count area_um2]
puts $report [format "%-24s %10d %14.1f" cells $total $total_area]
puts $report [format "%-24s %10d %14.1f" cells_without_buffers $logic $logic_area]
puts $report [format "%-24s %10d %14s" registers $registers -]
puts $report [format "%-24s %10d %14.1f" macros $macro_count $macro_area]
puts $report [format "%-24s %10d %14s" hardened_blocks $blocks -]
close $report
