# UTILIZATION
# Standard-cell area over the core less macros, their halos and the blocked
# channels between them. Fill and decap cells do not count.
proc union_area {boxes} {
    set xs {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
    }
    set xs [lsort -real -unique $xs]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 <= $left && $x2 >= $right} {
                lappend spans [list $y1 $y2]
            }
        }
        set covered 0.0
        set top -1e30
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y1 y2
            if {$y1 > $top} {
                set covered [expr {$covered + $y2 - $y1}]
                set top $y2
            } elseif {$y2 > $top} {
                set covered [expr {$covered + $y2 - $top}]
                set top $y2
            }
        }
        set area [expr {$area + ($right - $left) * $covered}]
    }
    return $area
}

proc report_utilization {file} {
    set block [ord::get_db_block]
    set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cx1 cy1 cx2 cy2
    set taken {}
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set area [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
            set cells [expr {$cells + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        }
    }
    foreach blockage [$block getBlockages] {
        # A partial blockage only thins the cells, so its area stays free.
        if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
            continue
        }
        set box [$blockage getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set clipped {}
    foreach box $taken {
        lassign $box x1 y1 x2 y2
        lappend clipped [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
    }
    set core_area [expr {($cx2 - $cx1) * double($cy2 - $cy1) / $dbu / $dbu}]
    set blocked [expr {[union_area $clipped] / $dbu / $dbu}]
    set free [expr {$core_area - $blocked}]
    set lines [list \
        [format "core_um2 %.0f" $core_area] \
        [format "core_um %.2f x %.2f" [expr {($cx2 - $cx1) / $dbu}] [expr {($cy2 - $cy1) / $dbu}]] \
        [format "macro_um2 %.0f" $macros] \
        [format "macros_halos_channels_um2 %.0f" $blocked] \
        [format "free_um2 %.0f" $free] \
        [format "cell_um2 %.0f" $cells] \
        [format "utilization_pct %.1f" [expr {100.0 * $cells / $free}]]]
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
    puts "utilization: [join $lines {, }]"
}
