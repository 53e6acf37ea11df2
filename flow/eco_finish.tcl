source flow/common.tcl

# The ECO has no global-route stage of its own, so it has no estimates to hold
# to extraction, and the rest follows the finish stage.

# DATABASE
read_db $results/eco.odb
apply_technology
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef

# CORNER TIMING
# The kit's rules are nominal. Each corner reads a copy with the capacitance
# scaled as sign-off scales it.
source $tech_dir/corners.tcl
foreach corner {slow fast} {
    exec python3 flow/spef_scale.py $results/final.spef $results/final_$corner.spef $corner_capacitance($corner)
    read_spef -corner $corner $results/final_$corner.spef
}
report_stage final
source flow/utilization.tcl
report_utilization $reports/final_utilization.txt

# CHECKS
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks \
    > $reports/final_check_setup.txt

# Supply nets in one piece, and every signal net with a load carries wires.
set checks [open $reports/final_checks.txt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts $checks "supply $net open: $message"
    } else {
        puts $checks "supply $net connected"
    }
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts $checks "unrouted net [$net getName]"
    }
}
puts $checks "unrouted nets $unrouted"
close $checks

# RESULTS
write_verilog $results/final.v
write_sdc -no_timestamp $results/final.sdc
save_stage final
