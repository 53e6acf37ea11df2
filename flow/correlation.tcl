# RC CORRELATION
# Nets whose pins span 100 um or more, by half perimeter, are compared on wire
# capacitance at the slow corner. The same nets are chosen at both stages.
proc long_nets {} {
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        set boxes {}
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend boxes [$bterm getBBox]
        }
        if {[llength $boxes] < 2} continue
        set xs {}
        set ys {}
        foreach box $boxes {
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {$span >= 100.0} {
            lappend nets [list [$net getName] $span]
        }
    }
    return $nets
}

# Each line: net, span, wire capacitance in fF, then the global route's
# length on each routing layer in um where it has routes.
proc write_net_capacitance {file} {
    set scene [sta::find_corner slow]
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set layers [[ord::get_db_tech] getLayers]
    set out [open $file w]
    foreach entry [long_nets] {
        lassign $entry name span
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} continue
        set line [format "%s %.1f %.4f" $name $span [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]]
        if {[grt::have_routes]} {
            set index 0
            foreach length [grt::route_layer_lengths [$block findNet $name]] {
                set layer [lindex $layers $index]
                if {$length > 0 && $layer ne "" && [$layer getType] eq "ROUTING"} {
                    append line [format " %s=%.1f" [$layer getName] [expr {$length / $dbu}]]
                }
                incr index
            }
        }
        puts $out $line
    }
    close $out
}

# The worst endpoints over all path groups, by setup slack at the slow corner.
proc write_endpoint_slack {file count} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    set out [open $file w]
    foreach end [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]] {
        puts $out [format "%s %.4f" {*}$end]
    }
    close $out
}

proc read_pairs {file} {
    set values {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[llength $line] >= 2} {
            dict set values [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $in
    return $values
}

# Both figures of the requirement: the share of long nets whose estimated
# capacitance lies within 10% of the extracted, and the largest slack change
# of the worst endpoints from global routing to extraction.
proc report_correlation {estimated_nets estimated_ends file} {
    set scene [sta::find_corner slow]
    set estimate [read_pairs $estimated_nets]
    set count 0
    set inside 0
    set ratios {}
    dict for {name values} $estimate {
        set net [sta::find_net $name]
        if {$net eq "NULL" || $net eq ""} continue
        set extracted [expr {[sta::Net_wire_capacitance $net $scene max] * 1e15}]
        if {$extracted <= 0} continue
        set ratio [expr {[lindex $values 1] / $extracted}]
        incr count
        if {abs($ratio - 1.0) <= 0.10} {
            incr inside
        }
        lappend ratios [list $ratio $name [lindex $values 0]]
    }
    set ratios [lsort -real -index 0 $ratios]
    set dump [open [file rootname $file]_ratios.txt w]
    foreach entry $ratios {
        puts $dump [format "%s %.4f" [lindex $entry 1] [lindex $entry 0]]
    }
    close $dump

    set ends [read_pairs $estimated_ends]
    set worst_change 0.0
    set worst_end ""
    set changes {}
    set dump [open [file rootname $file]_endpoints.txt w]
    # Output ports are endpoints too, and get_pins does not find them.
    dict for {name values} $ends {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "correlation: endpoint $name not found after extraction"
        }
        set slack [get_property $pin slack_max]
        set change [expr {$slack - [lindex $values 0]}]
        lappend changes $change
        puts $dump [format "%s %.4f %.4f %+.4f" $name [lindex $values 0] $slack $change]
        if {abs($change) > abs($worst_change)} {
            set worst_change $change
            set worst_end $name
        }
    }
    close $dump

    set out [open $file w]
    if {$count == 0 || [llength $changes] == 0} {
        puts $out "correlation: nothing compared"
        close $out
        error "correlation: nothing compared"
    }
    set median [lindex $ratios [expr {$count / 2}] 0]
    puts $out [format "long_nets %d" $count]
    puts $out [format "within_10_pct %.1f" [expr {100.0 * $inside / $count}]]
    puts $out [format "median_estimate_over_extracted %.3f" $median]
    puts $out [format "endpoints %d" [llength $changes]]
    puts $out [format "largest_slack_change_ns %.3f at %s" $worst_change $worst_end]
    puts $out [format "mean_slack_change_ns %.3f" [expr {[tcl::mathop::+ {*}$changes] / [llength $changes]}]]
    puts $out "lowest ratios"
    foreach entry [lrange $ratios 0 4] {
        puts $out [format "  %.3f %s %.0f um" {*}$entry]
    }
    puts $out "highest ratios"
    foreach entry [lrange $ratios end-4 end] {
        puts $out [format "  %.3f %s %.0f um" {*}$entry]
    }
    close $out
}
