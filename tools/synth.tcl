# SETTINGS
set top $::env(TOP)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# LIBRARIES
# The standard cells come first because the first Liberty sets the time unit.
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef -library $lef
}
source $::env(TECH_DIR)/rc.tcl
source $::env(TECH_DIR)/dont_use.tcl
set_dont_use -quiet $dont_use_synthesis
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Registers keep their RTL names and polarity, so that equivalence and the
# sign-off check of the RTL pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops
set_reset_inputs $::env(RESET_INPUTS)

# RTL
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FUNC)

# Each clock keeps its own sign-off setup uncertainty, read from the functional
# constraints, with the stage margin on top.
set margin $::env(SETUP_MARGIN_SYNTH)
set sdc_file [open $::env(SDC_FUNC)]
set sdc_text [read $sdc_file]
close $sdc_file
set setup_uncertainty [dict create]
foreach {line value names} [regexp -all -inline -line {^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $sdc_text] {
    foreach name $names {
        dict set setup_uncertainty $name $value
    }
}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $setup_uncertainty $name]} {
        error "synthesis: no setup uncertainty for clock $name in $::env(SDC_FUNC)"
    }
    set_clock_uncertainty -setup [expr {[dict get $setup_uncertainty $name] + $margin}] [get_clocks $name]
    puts "setup uncertainty $name: [dict get $setup_uncertainty $name] + $margin ns"
}

# BUILD
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/synth_stages
report_results > $results/reports/synth_results.txt
report_cell_usage > $results/reports/synth_cells.txt
report_checks -path_count 20 > $results/reports/synth_paths.txt
report_estimate > $results/reports/synth_estimate.txt
write_netlist $results/synth.v
