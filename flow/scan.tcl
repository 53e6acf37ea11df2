# SCAN CELLS
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc scan_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc scan_skipped {name} {
    foreach pattern $::env(SCAN_SKIP) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# SWAP
# Every plain flop takes its scan twin, with SCE on scan_en. SCD stays open
# until the chains are stitched after the first global placement.
proc scan_swap {} {
    set db [ord::get_db]
    set enable [scan_port_net scan_en]
    set swapped 0
    set skipped 0
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        if {[scan_skipped [$inst getName]]} {
            incr skipped
            continue
        }
        # The scan twin has more pins, so the flop is made anew under its
        # own name with the same connections.
        set twin [$db findMaster [dict get $::scan_twins $master]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $pins {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $enable
        incr swapped
    }
    puts "scan: swapped $swapped flops, left $skipped plain"
    if {$swapped == 0} {
        error "scan: no flop to swap"
    }
}

# STITCH
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact [dict values $::scan_twins] $master] < 0} continue
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend flops [list $inst $x $y]
    }
    return $flops
}

proc scan_no_end {inst} {
    foreach pattern $::env(SCAN_NO_END) {
        if {[regexp -- $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The level's chains: a count, or clock and count pairs (core_clk:3 link_clk:1)
# so that no chain crosses a clock domain. Their ports start at SCAN_FIRST_PORT.
proc scan_groups {} {
    set groups {}
    foreach entry $::env(SCAN_CHAINS) {
        if {[string is integer -strict $entry]} {
            lappend groups [list "" $entry]
        } else {
            lassign [split $entry :] clock count
            lappend groups [list $clock $count]
        }
    }
    return $groups
}

# Chains take equal shares of a domain's flops in horizontal bands from south
# to north. Inside a band the chain snakes west and back east through an even
# number of strips, so that it starts and ends on the same side.
proc scan_order {band strip_height} {
    set low [lindex $band 0 2]
    set high [lindex $band end 2]
    set strips [expr {max(2, 2 * int(ceil(($high - $low) / (2.0 * $strip_height))))}]
    set step [expr {max(1, ($high - $low + 1) / double($strips))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members {}
        foreach flop $band {
            set index [expr {min($strips - 1, int(([lindex $flop 2] - $low) / $step))}]
            if {$index == $strip} {
                lappend members $flop
            }
        }
        if {$strip % 2 == 0} {
            set members [lsort -integer -decreasing -index 1 $members]
        } else {
            set members [lsort -integer -index 1 $members]
        }
        lappend order {*}$members
    }
    set order [lmap flop $order { lindex $flop 0 }]

    # A chain must not end on a synchronizer's first stage, whose value is not
    # settled when it is shifted out.
    if {[scan_no_end [lindex $order end]]} {
        set position [expr {[llength $order] - 2}]
        while {$position >= 0 && [scan_no_end [lindex $order $position]]} {
            incr position -1
        }
        if {$position < 0} {
            error "scan: a chain holds only synchronizer first stages"
        }
        set swap [lindex $order $position]
        set order [lreplace $order $position $position [lindex $order end]]
        set order [lreplace $order end end $swap]
    }
    return $order
}

proc scan_link {order port out} {
    # SCAN INPUT AND LINKS
    set previous [scan_port_net "scan_in\[$port\]"]
    foreach inst $order {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $previous
        set previous [scan_q_net $inst]
    }

    # SCAN OUTPUT
    # The RTL ties the scan outputs low. The tie is removed and the port
    # moves onto the last flop's output net.
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$port\]"]
    if {$bterm eq "NULL"} {
        error "scan: no port scan_out\[$port\]"
    }
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set users [$old getITerms]
        if {[llength $users] == 1} {
            set driver [[lindex $users 0] getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        } elseif {[$old getName] eq [$bterm getName]} {
            # A net that keeps the port's name without the port reads as the
            # port's bit in a netlist or DEF: a buffer after the RTL's tie
            # would seem to drive the port beside the chain's last flop.
            $old rename "[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]unstitched"
        }
    }
    $bterm connect $previous

    puts $out "chain $port length [llength $order] in scan_in\[$port\] out scan_out\[$port\]"
    foreach inst $order {
        puts $out "  [$inst getName]"
    }
    puts "scan: chain $port has [llength $order] flops"
}

proc scan_stitch {report} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set strip_height [expr {int($::env(SCAN_STRIP_UM) * $dbu)}]
    set flops [scan_flops]
    set port $::env(SCAN_FIRST_PORT)
    set out [open $report w]
    foreach group [scan_groups] {
        lassign $group clock chains
        set members $flops
        if {$clock ne ""} {
            set clocked {}
            foreach cell [all_registers -clock $clock -cells] {
                dict set clocked [[sta::sta_to_db_inst $cell] getName] 1
            }
            set members [lmap flop $flops {
                expr {[dict exists $clocked [[lindex $flop 0] getName]] ? $flop : [continue]}
            }]
        }
        set members [lsort -integer -index 2 $members]
        set count [llength $members]
        if {$count < $chains} {
            error "scan: $count flops on clock '$clock' for $chains chains"
        }
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$count * $chain / $chains}]
            set last [expr {$count * ($chain + 1) / $chains - 1}]
            scan_link [scan_order [lrange $members $first $last] $strip_height] $port $out
            incr port
        }
    }
    close $out
}
