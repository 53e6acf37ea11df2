# ABSTRACT VIEWS
# One corner a session: with several loaded, each view would take the slow
# clock to output. ABSTRACT_VIEW picks a view beside the LEF and the timing
# views: the scan netlist, or the constraints of one mode.
set top $::env(TOP)
set results $::env(RESULTS)
set corner $::env(ABSTRACT_CORNER)
set view [expr {[info exists ::env(ABSTRACT_VIEW)] ? $::env(ABSTRACT_VIEW) : ""}]
if {$view eq ""} {
    set view [expr {$corner eq "none" ? "lef" : "timing"}]
}
set_thread_count $::env(THREADS)

if {$corner ne "none"} {
    foreach lib [concat $::env(LIB_[string toupper $corner]) $::env(MACRO_LIB_[string toupper $corner])] {
        read_liberty $lib
    }
}
read_db $results/final.odb

# Reads a copy of a mode's constraints without the lines whose first word
# matches one of the patterns.
proc read_constraints_without {sdc copy patterns} {
    set in [open $sdc]
    set text {}
    foreach line [split [read $in] \n] {
        set keep 1
        foreach pattern $patterns {
            if {[string match $pattern [string trimleft $line]]} {
                set keep 0
            }
        }
        if {$keep} {
            lappend text $line
        }
    }
    close $in
    set out [open $copy w]
    puts $out [join $text \n]
    close $out
    uplevel #0 [list read_sdc $copy]
}

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $results/$top.lef
    }
    scan {
        # LOGIC NETLIST
        # The netlist for test tools keeps the stitched chains and leaves out
        # the fill cells, which have no function.
        remove_fillers
        write_verilog $results/${top}_scan.v
    }
    func -
    shift {
        # MODE CONSTRAINTS
        # Written out after the clock tree, so that the port budgets carry
        # their reference pins and need no sourced procedures.
        set clock_tree_built 1
        read_constraints_without $::env(SDC_[string toupper $view]) $results/abstract_$view.sdc {}
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $results/${top}_$view.sdc
    }
    timing {
        # MERGED TIMING VIEW
        # The view is written from the functional constraints without the
        # input drivers, which would add the driver's delay to every arc, and
        # without case analysis. scan_en, test_mode and the scan ports then
        # keep their shift and capture arcs, so that one view serves every
        # mode and the integrator holds the mode pins by case analysis.
        set clock_tree_built 1
        read_constraints_without $::env(SDC_FUNC) $results/abstract_$corner.sdc {set_driving_cell* set_case_analysis*}
        set_propagated_clock [all_clocks]
        set spef $results/final_$corner.spef
        if {![file exists $spef]} {
            set spef $results/final.spef
        }
        read_spef $spef
        write_timing_model -library_name ${top}_$corner $results/${top}_$corner.lib
    }
    default {
        error "abstract: unknown view $view"
    }
}
