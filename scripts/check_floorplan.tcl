# INPUTS
set failures 0
set required {CHECK_LEVEL CHECK_STAGE CHECK_DEF CHECK_CONFIG CHECK_TECH_DIR CHECK_TECH_LEF CHECK_CELL_LEF
    CHECK_SRAM_LEF_DIR}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL inputs: $name is not set"
        exit 2
    }
}
set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
if {$stage ni {place final}} {
    puts "FAIL inputs: stage '$stage' is neither place nor final"
    exit 2
}

# LEVEL TARGETS
# Chains are listed by scan port with the clock that each must hold.
switch -- $level {
    wedge {
        set aspect_target 1.30
        set layer_role block
        set signal_top Metal5
        set power_top TopMetal1
        set srams {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
        set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
        set partition_chains {}
        set async_ports {}
        set scan_settings {SCAN_CHAINS 4 SCAN_FIRST_PORT 0 SCAN_SKIP {}}
    }
    spitfire {
        set aspect_target 1.60
        set layer_role top
        set signal_top TopMetal1
        set power_top TopMetal2
        set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
        set chain_clocks {16 core_clk 17 core_clk 18 core_clk 19 link_clk}
        set partition_chains 4
        set async_ports {core_rst_n link_rst_n}
        set scan_settings {SCAN_CHAINS {core_clk:3 link_clk:1} SCAN_FIRST_PORT 16 SCAN_SKIP {}}
    }
    default {
        puts "FAIL inputs: level '$level' is neither wedge nor spitfire"
        exit 2
    }
}

# UTILIZATION BAND
# A finished level must lie within 4 points of 62%. Below that the outline
# wastes area against the die allocation, and above it repair and the tree have
# too little room. A placed level still lacks the clock tree, hold repair and
# the top's partition-input diodes, for which the outlines keep 15% of the cell
# area, so its band reaches down to 62 / 1.15, about 54%.
if {$stage eq "place"} {
    set utilization_band {54.0 66.0}
} else {
    set utilization_band {58.0 66.0}
}

# LIMITS
# The floorplan ties the partition's aspect to the die's, so the aspect band is
# the smallest equal tolerance about both targets that one partition shape
# meets at both levels, rounded up to a whole percent. The SRAM halo is the
# narrowest that either level gives, and it is held even where the DEF has lost
# a blockage. The spine's free run beside the SRAM column carries the top's
# north-south wiring, and the global route overflowed below 295.5 um. Chains
# of one clock may differ by 5%, because the longest sets the shift time.
set aspect_band 0.05
set channel_limit 25.0
set sram_halo 10.0
set register_reach 100.0
set spine_free_limit 295.5
set chain_spread 1.05

set lefs [list $::env(CHECK_TECH_LEF) $::env(CHECK_CELL_LEF)]
foreach master $srams {
    lappend lefs [file join $::env(CHECK_SRAM_LEF_DIR) $master.lef]
}
if {$level eq "spitfire"} {
    if {![info exists ::env(CHECK_PARTITION_LEF)]} {
        puts "FAIL inputs: CHECK_PARTITION_LEF is not set"
        exit 2
    }
    lappend lefs $::env(CHECK_PARTITION_LEF)
}
set layers_file [file join $::env(CHECK_TECH_DIR) layers_$layer_role.tcl]
foreach file [concat $lefs [list $::env(CHECK_DEF) $::env(CHECK_CONFIG) $layers_file]] {
    if {![file isfile $file]} {
        puts "FAIL inputs: missing $file"
        exit 2
    }
}

# REPORTING
proc result {name passed text} {
    if {$passed} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr ::failures
    }
}

# Each item runs on its own, so that one that cannot be evaluated fails
# alone and the others still report.
proc item {name body} {
    set code [catch {uplevel #0 $body} outcome]
    if {$code != 0 && $code != 2} {
        result $name 0 "could not be evaluated: [lindex [split $outcome \n] 0]"
        return
    }
    lassign $outcome passed text
    if {[llength $outcome] != 2 || ![string is boolean -strict $passed]} {
        result $name 0 "could not be evaluated: no verdict"
        return
    }
    result $name $passed $text
}

proc first {names {count 3}} {
    set shown [join [lrange $names 0 [expr {$count - 1}]] ", "]
    if {[llength $names] > $count} {
        append shown ", ..."
    }
    return $shown
}

# DESIGN
set_thread_count 1
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} message]} {
    puts "FAIL inputs: could not read the design: $message"
    exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL inputs: no design in $::env(CHECK_DEF)"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc grow {box margin} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Master roles from the LEF pins
proc master_role {master} {
    if {[dict exists $::roles $master]} {
        return [dict get $::roles $master]
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            lappend outputs [$mterm getName]
        }
    }
    if {[$master isBlock]} {
        set role block
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set role spacer
    } elseif {"GCLK" in $outputs} {
        set role clock_gate
    } elseif {"SCD" in $inputs} {
        set role scan_flop
    } elseif {"CLK" in $inputs || "GATE" in $inputs || "GATE_N" in $inputs} {
        set role plain_sequential
    } elseif {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set role buffer
    } else {
        set role logic
    }
    dict set ::roles $master $role
    return $role
}
set roles {}

proc role {inst} {
    master_role [$inst getMaster]
}

set cells {}
set macros {}
set scan_flops {}
set plain_sequential {}
foreach inst [$block getInsts] {
    switch -- [role $inst] {
        block {
            lappend macros $inst
            continue
        }
        scan_flop {
            lappend scan_flops $inst
        }
        plain_sequential {
            lappend plain_sequential $inst
        }
    }
    lappend cells $inst
}

set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

# The DEF keeps no core outline, so the core is taken as the extent of the
# rows and the macros together. Rows under halos are cut, but every core edge
# still has a row or a macro on it.
set core_box {}
foreach object [concat [$block getRows] $macros] {
    set box [box_of $object]
    if {$core_box eq ""} {
        set core_box $box
    } else {
        lassign $core_box x0 y0 x1 y1
        lassign $box bx0 by0 bx1 by1
        set core_box [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
}
if {$core_box eq ""} {
    puts "FAIL inputs: no rows and no macros in $::env(CHECK_DEF)"
    exit 2
}
lassign $core_box core_x0 core_y0 core_x1 core_y1

set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend blockages [box_of $blockage]
}

set sram_insts {}
set partitions {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master in $srams} {
        lappend sram_insts $inst
    } elseif {$master eq "wedge"} {
        lappend partitions $inst
    }
}

# NETLIST TRACING
# Buffers, inverters and delay cells are passed through. A trace forward
# returns the pins and ports that end it, a trace back the pin or port that
# drives the net.
proc trace_forward {net} {
    set ends {}
    set front [list $net]
    set seen [dict create $net 1]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend ends $bterm
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[role $inst] ne "buffer"} {
                    lappend ends $iterm
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [$out getNet]]} {
                        dict set seen [$out getNet] 1
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $ends
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc trace_back {net} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        if {[role $inst] ne "buffer"} {
            return $driver
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "NULL"} {
            return NULL
        }
    }
    return NULL
}

# The clock of a register is the port found behind its clock pin through
# buffers and clock gates.
proc clock_of {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    set path {}
    while {1} {
        if {[dict exists $::clock_nets $net]} {
            set clock [dict get $::clock_nets $net]
            break
        }
        lappend path $net
        set driver [trace_back $net]
        if {$driver eq "NULL"} {
            set clock ""
            break
        }
        if {[string match *dbBTerm* $driver]} {
            set clock [$driver getName]
            break
        }
        set gate [$driver getInst]
        if {[role $gate] ne "clock_gate" || [[$gate findITerm CLK] getNet] eq "NULL"} {
            set clock ""
            break
        }
        set net [[$gate findITerm CLK] getNet]
    }
    foreach net $path {
        dict set ::clock_nets $net $clock
    }
    return $clock
}
set clock_nets {}

# UTILIZATION
# Exact area of a union of boxes, swept in slabs between box edges
proc union_area {boxes} {
    set ys {}
    foreach box $boxes {
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i + 1 < [llength $ys]} {incr i} {
        set y0 [lindex $ys $i]
        set y1 [lindex $ys [expr {$i + 1}]]
        set spans {}
        foreach box $boxes {
            lassign $box x0 by0 x1 by1
            if {$by0 <= $y0 && $by1 >= $y1 && $x1 > $x0} {
                lappend spans [list $x0 $x1]
            }
        }
        set covered 0
        set reach -1e18
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            set x0 [expr {max($x0, $reach)}]
            if {$x1 > $x0} {
                incr covered [expr {$x1 - $x0}]
                set reach $x1
            }
        }
        set area [expr {$area + double($covered) * ($y1 - $y0)}]
    }
    return $area
}

proc clip {box} {
    lassign $box x0 y0 x1 y1
    list [expr {max($x0, $::core_x0)}] [expr {max($y0, $::core_y0)}] \
        [expr {min($x1, $::core_x1)}] [expr {min($y1, $::core_y1)}]
}

item utilization {
    set taken {}
    foreach inst $macros {
        set box [box_of $inst]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set box [list [expr {[lindex $box 0] - [$halo xMin]}] [expr {[lindex $box 1] - [$halo yMin]}] \
                [expr {[lindex $box 2] + [$halo xMax]}] [expr {[lindex $box 3] + [$halo yMax]}]]
        }
        lappend taken [clip $box]
    }
    foreach box $blockages {
        lappend taken [clip $box]
    }
    set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
    set free [expr {$core_area - [union_area $taken]}]
    set cell_area 0.0
    foreach inst $cells {
        if {[role $inst] eq "spacer"} continue
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    if {$free <= 0} {
        error "no free core area"
    }
    set percent [expr {100.0 * $cell_area / $free}]
    lassign $utilization_band low high
    list [expr {$percent >= $low && $percent <= $high}] \
        [format "%.1f%% (%.0f um2 of cells in %.0f um2 free of macros, halos and blockages, core %s x %s um,\
            band %.0f to %.0f%% at %s)" $percent [expr {$cell_area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] \
            [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $low $high $stage]
}

# OUTLINE
item aspect {
    set width [expr {double($die_x1 - $die_x0)}]
    set height [expr {double($die_y1 - $die_y0)}]
    set ratio [expr {$width / $height}]
    set low [expr {$aspect_target * (1 - $aspect_band)}]
    set high [expr {$aspect_target * (1 + $aspect_band)}]
    list [expr {$ratio >= $low && $ratio <= $high}] \
        [format "die %s x %s um, %.3f:1 width to height (%.3f to %.3f)" \
            [um $width] [um $height] $ratio $low $high]
}

# PARTITIONS AND CHANNELS
if {$level eq "spitfire"} {
    set wedge_names [lsort [lmap inst $partitions { $inst getName }]]
    proc partition {index} {
        [ord::get_db_block] findInst u_wedge$index
    }

    item "partition placement" {
        if {$wedge_names ne {u_wedge0 u_wedge1 u_wedge2 u_wedge3}} {
            error "partitions found: [join $wedge_names {, }]"
        }
        set faults {}
        set centre_x [expr {($die_x0 + $die_x1) / 2.0}]
        foreach index {0 1 2 3} {
            set inst [partition $index]
            set side [expr {$index < 2 ? "west" : "east"}]
            set wanted [expr {$index < 2 ? "R0" : "MY"}]
            lassign [box_of $inst] x0 y0 x1 y1
            if {[$inst getOrient] ne $wanted} {
                lappend faults "u_wedge$index is [$inst getOrient], not $wanted"
            }
            if {($side eq "west" && $x1 > $centre_x) || ($side eq "east" && $x0 < $centre_x)} {
                lappend faults "u_wedge$index is not on the $side side"
            }
        }
        foreach {south north} {0 1 2 3} {
            if {[lindex [box_of [partition $south]] 3] > [lindex [box_of [partition $north]] 1]} {
                lappend faults "u_wedge$south is not below u_wedge$north"
            }
        }
        list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
            "u_wedge0 and u_wedge1 R0 on the west, u_wedge2 and u_wedge3 MY on the east, south below north"}]
    }

    item channels {
        set passed 1
        set figures {}
        foreach {south north column} {0 1 west 2 3 east} {
            set gap [expr {[lindex [box_of [partition $north]] 1] - [lindex [box_of [partition $south]] 3]}]
            if {$gap <= 0} {
                set passed 0
                lappend figures "$column partitions overlap by [um [expr {-$gap}]] um"
            } else {
                if {$gap > $channel_limit * $dbu} {
                    set passed 0
                }
                lappend figures "$column [um $gap] um"
            }
        }
        list $passed "[join $figures {, }] between the north and south partitions (at most $channel_limit um)"
    }
}

# KEEP-OUTS
item keep-outs {
    set zones {}
    foreach inst $sram_insts {
        lappend zones [list "halo of [$inst getName]" [grow [box_of $inst] [expr {round($sram_halo * $dbu)}]]]
    }
    foreach box $blockages {
        lappend zones [list "blockage at ([um [lindex $box 0]], [um [lindex $box 1]])" $box]
    }
    foreach inst $partitions {
        lappend zones [list "partition [$inst getName]" [box_of $inst]]
    }
    if {$level eq "spitfire"} {
        foreach {south north} {0 1 2 3} {
            set below [box_of [partition $south]]
            set above [box_of [partition $north]]
            if {[lindex $above 1] > [lindex $below 3]} {
                lappend zones [list "channel above u_wedge$south" \
                    [list [lindex $below 0] [lindex $below 3] [lindex $below 2] [lindex $above 1]]]
            }
        }
    }
    set intruders {}
    foreach inst $cells {
        set box [box_of $inst]
        foreach zone $zones {
            if {[overlap $box [lindex $zone 1]]} {
                lappend intruders "[$inst getName] in [lindex $zone 0]"
                break
            }
        }
    }
    list [expr {![llength $intruders]}] [format "%d of %d standard cells in %d halos, blockages, channels and partitions%s" \
        [llength $intruders] [llength $cells] [llength $zones] \
        [expr {[llength $intruders] ? " (first: [first $intruders])" : ""}]]
}

# PINS
set signal_bterms {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend signal_bterms $bterm
}

item "pin sides" {
    set edge [expr {$level eq "wedge" ? "east" : "south"}]
    set wrong {}
    foreach bterm $signal_bterms {
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "[$bterm getName] (no pin)"
            continue
        }
        foreach pin $pins {
            lassign [box_of $pin] x0 y0 x1 y1
            if {($edge eq "east" && $x1 != $die_x1) || ($edge eq "south" && $y0 != $die_y0)} {
                lappend wrong [$bterm getName]
                break
            }
        }
    }
    list [expr {![llength $wrong]}] [format "%d of %d signal pins off the %s edge%s" \
        [llength $wrong] [llength $signal_bterms] $edge \
        [expr {[llength $wrong] ? " ([first $wrong])" : ""}]]
}

if {$level eq "spitfire"} {
    proc bus {name} {
        set bits {}
        for {set i 0} {[[ord::get_db_block] findBTerm "$name\[$i\]"] ne "NULL"} {incr i} {
            lappend bits "$name\[$i\]"
        }
        return $bits
    }

    # Link lanes west to east, each with data from bit 0, valid and ready,
    # then clock, reset and test pins with the scan ports paired by chain.
    item "pin order" {
        set order {}
        foreach stream {strip0 strip1 strip2 strip3 seed track} {
            lappend order {*}[bus ${stream}_data] ${stream}_valid ${stream}_ready
        }
        lappend order core_clk link_clk core_rst_n link_rst_n test_mode scan_en
        foreach scan_input [bus scan_in] scan_output [bus scan_out] {
            lappend order $scan_input $scan_output
        }
        set names [lmap bterm $signal_bterms { $bterm getName }]
        set missing [lmap name $order { expr {$name in $names ? [continue] : $name} }]
        set extra [lmap name $names { expr {$name in $order ? [continue] : $name} }]
        if {[llength $missing] || [llength $extra]} {
            return [list 0 "ports and the specified order differ (missing: [first $missing], extra: [first $extra])"]
        }
        set previous ""
        set last -1e18
        set swaps {}
        foreach name $order {
            set x [lindex [centre [box_of [$block findBTerm $name]]] 0]
            if {$x <= $last} {
                lappend swaps "$name west of $previous"
            }
            set last $x
            set previous $name
        }
        list [expr {![llength $swaps]}] [format "%d pins, %d out of order west to east%s" \
            [llength $order] [llength $swaps] [expr {[llength $swaps] ? " ([first $swaps])" : ""}]]
    }

    # The registers of a port are the first ones on every path between it and
    # the core logic, passing buffers and at most three other cells, so that an
    # enable multiplexer or a ready gate at the port does not hide them.
    proc port_registers {bterm} {
        set registers {}
        set front [list [$bterm getNet]]
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
            set ends {}
            foreach net $front {
                if {$input} {
                    lappend ends {*}[trace_forward $net]
                } else {
                    lappend ends [trace_back $net]
                }
            }
            set front {}
            foreach end $ends {
                if {$end eq "NULL" || [string match *dbBTerm* $end]} continue
                set inst [$end getInst]
                switch -- [role $inst] {
                    scan_flop - plain_sequential {
                        lappend registers $inst
                    }
                    logic {
                        foreach iterm [$inst getITerms] {
                            set onward [expr {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
                            if {$onward && [$iterm getNet] ne "NULL"} {
                                lappend front [$iterm getNet]
                            }
                        }
                    }
                }
            }
            set front [lsort -unique $front]
        }
        lsort -unique $registers
    }

    item "port registers" {
        set worst 0.0
        set worst_text ""
        set far {}
        set unregistered {}
        set ports 0
        set seen {}
        foreach stream {strip0 strip1 strip2 strip3 seed track} {
            foreach name [concat [bus ${stream}_data] ${stream}_valid ${stream}_ready] {
                set bterm [$block findBTerm $name]
                incr ports
                if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                    lappend unregistered $name
                    continue
                }
                set registers [port_registers $bterm]
                if {![llength $registers]} {
                    lappend unregistered $name
                    continue
                }
                lassign [centre [box_of $bterm]] pin_x pin_y
                foreach inst $registers {
                    lassign [centre [box_of $inst]] x y
                    set distance [expr {hypot($x - $pin_x, $y - $pin_y) / $dbu}]
                    dict set seen $inst 1
                    if {$distance > $worst} {
                        set worst $distance
                        set worst_text "$name to [$inst getName]"
                    }
                    if {$distance > $register_reach} {
                        lappend far [format "%s to %s %.0f um" $name [$inst getName] $distance]
                    }
                }
            }
        }
        set passed [expr {![llength $far] && ![llength $unregistered] && [dict size $seen] > 0}]
        set text [format "%d registers behind %d link ports, %d pairs beyond %.0f um, farthest %.1f um (%s)" \
            [dict size $seen] $ports [llength $far] $register_reach $worst $worst_text]
        if {[llength $far]} {
            append text "; beyond: [first $far]"
        }
        if {[llength $unregistered]} {
            append text "; no register found for [first $unregistered]"
        }
        list $passed $text
    }
}

# MACROS
proc is_upright {inst} {
    expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}
}

proc flush {value edge} {
    expr {abs($value - $edge) <= $::dbu}
}

if {$level eq "wedge"} {
    item "macro placement" {
        set hits {}
        set constants {}
        foreach inst $sram_insts {
            if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x16_c2_bm_bist"} {
                lappend hits $inst
            } else {
                lappend constants $inst
            }
        }
        if {[llength $hits] != 5 || [llength $constants] != 1 || [llength $macros] != 6} {
            error "found [llength $hits] hit and [llength $constants] constant SRAMs in [llength $macros] macros"
        }
        set north {}
        set south {}
        set west {}
        set faults {}
        foreach inst $hits {
            lassign [box_of $inst] x0 y0 x1 y1
            set orient [$inst getOrient]
            if {$orient eq "R0" && [flush $y1 $core_y1]} {
                lappend north $inst
            } elseif {$orient eq "MX" && [flush $y0 $core_y0]} {
                lappend south $inst
            } elseif {$orient eq "R90" && [flush $x0 $core_x0]} {
                lappend west $inst
            } else {
                lappend faults "[$inst getName] is $orient at ([um $x0], [um $y0])"
            }
        }
        set constant [lindex $constants 0]
        lassign [box_of $constant] x0 y0
        if {[$constant getOrient] ne "MX" || ![flush $y0 $core_y0]} {
            lappend faults "constant SRAM is [$constant getOrient] at ([um $x0], [um $y0])"
        }
        if {[llength $north] != 3 || [llength $south] != 1 || [llength $west] != 1} {
            lappend faults [format "rows hold %d north R0, %d south MX and %d west R90 hit SRAMs" \
                [llength $north] [llength $south] [llength $west]]
        } else {
            set y0 [lindex [box_of [lindex $west 0]] 1]
            set y1 [lindex [box_of [lindex $west 0]] 3]
            set band_low [expr {max([lindex [box_of [lindex $south 0]] 3], [lindex [box_of $constant] 3])}]
            set band_high [tcl::mathfunc::min {*}[lmap inst $north { lindex [box_of $inst] 1 }]]
            if {$y0 < $band_low || $y1 > $band_high} {
                lappend faults "the R90 hit SRAM is not in the middle band"
            }
        }
        foreach a $macros {
            foreach b $macros {
                if {[string compare [$a getName] [$b getName]] < 0 && [overlap [box_of $a] [box_of $b]]} {
                    lappend faults "[$a getName] overlaps [$b getName]"
                }
            }
        }
        set names [lmap inst [concat $north $south $west] { lindex [split [$inst getName] .] end-1 }]
        set text [format "north R0 %s, south MX %s and the constant SRAM, west R90 %s" \
            [join [lrange $names 0 2] {, }] [lindex $names 3] [lindex $names 4]]
        list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : $text}]
    }
} else {
    item "macro placement" {
        set spine_x0 [expr {max([lindex [box_of [partition 0]] 2], [lindex [box_of [partition 1]] 2])}]
        set spine_x1 [expr {min([lindex [box_of [partition 2]] 0], [lindex [box_of [partition 3]] 0])}]
        set faults {}
        if {[llength $sram_insts] != 3 || [llength $macros] != 7} {
            lappend faults "found [llength $sram_insts] SRAMs and [llength $macros] macros, expected 3 and 7"
        }
        foreach inst $sram_insts {
            lassign [box_of $inst] x0 y0 x1 y1
            if {![is_upright $inst]} {
                lappend faults "[$inst getName] is [$inst getOrient]"
            }
            if {$x0 < $spine_x0 || $x1 > $spine_x1} {
                lappend faults "[$inst getName] leaves the spine"
            }
        }
        list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
            "[llength $sram_insts] SRAMs upright inside the spine from [um $spine_x0] to [um $spine_x1] um"}]
    }

    # The free width at a height is the widest run of the spine that no SRAM
    # and no hard blockage covers.
    item "spine width" {
        set spine_x0 [expr {max([lindex [box_of [partition 0]] 2], [lindex [box_of [partition 1]] 2])}]
        set spine_x1 [expr {min([lindex [box_of [partition 2]] 0], [lindex [box_of [partition 3]] 0])}]
        set boxes {}
        foreach inst $sram_insts {
            lappend boxes [box_of $inst]
        }
        foreach box $blockages {
            lassign $box x0 y0 x1 y1
            if {$x1 > $spine_x0 && $x0 < $spine_x1} {
                lappend boxes $box
            }
        }
        set ys [list $core_y0 $core_y1]
        foreach box $boxes {
            lappend ys [lindex $box 1] [lindex $box 3]
        }
        set ys [lsort -integer -unique [lmap y $ys { expr {$y >= $core_y0 && $y <= $core_y1 ? $y : [continue]} }]]
        set narrowest 1e18
        set where 0
        for {set i 0} {$i + 1 < [llength $ys]} {incr i} {
            set y0 [lindex $ys $i]
            set y1 [lindex $ys [expr {$i + 1}]]
            set spans {}
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$by0 <= $y0 && $by1 >= $y1} {
                    lappend spans [list [expr {max($bx0, $spine_x0)}] [expr {min($bx1, $spine_x1)}]]
                }
            }
            set widest 0
            set reach $spine_x0
            foreach span [concat [lsort -integer -index 0 $spans] [list [list $spine_x1 $spine_x1]]] {
                lassign $span x0 x1
                set widest [expr {max($widest, $x0 - $reach)}]
                set reach [expr {max($reach, $x1)}]
            }
            if {$widest < $narrowest} {
                set narrowest $widest
                set where $y0
            }
        }
        list [expr {$narrowest >= $spine_free_limit * $dbu}] \
            [format "narrowest free run %s um of the %s um spine, at y %s um (at least %.1f um)" \
                [um $narrowest] [um [expr {$spine_x1 - $spine_x0}]] [um $where] $spine_free_limit]
    }
}

# SCAN CHAINS
# A synchronizer first stage is a register that the wrappers name meta, or one
# whose data comes straight from another clock's register or a reset pin.
proc is_first_stage {inst} {
    if {[dict exists $::first_stages $inst]} {
        return [dict get $::first_stages $inst]
    }
    set stage [regexp {\.meta(\\?\[[0-9]+\\?\])?(\$|$)} [$inst getName]]
    set d [$inst findITerm D]
    if {!$stage && $d ne "NULL" && [$d getNet] ne "NULL"} {
        set driver [trace_back [$d getNet]]
        if {$driver ne "NULL" && [string match *dbBTerm* $driver]} {
            set stage [expr {[$driver getName] in $::async_ports}]
        } elseif {$driver ne "NULL" && [role [$driver getInst]] in {scan_flop plain_sequential}} {
            set stage [expr {[clock_of [$driver getInst]] ne [clock_of $inst]}]
        }
    }
    dict set ::first_stages $inst $stage
    return $stage
}
set first_stages {}

# Each chain is followed from its scan input through the scan-data pin of
# every flop to its scan output. The ends that count are scan-data pins,
# scan outputs and the scan pins of a partition.
proc scan_end {end} {
    if {[string match *dbBTerm* $end]} {
        return [string match scan_out* [$end getName]]
    }
    set inst [$end getInst]
    set pin [[$end getMTerm] getName]
    expr {([role $inst] eq "scan_flop" && $pin eq "SCD") || ([role $inst] eq "block" && [string match scan_in* $pin])}
}

proc scan_ends {net} {
    if {$net eq "NULL"} {
        return {}
    }
    lmap end [trace_forward $net] { expr {[scan_end $end] ? $end : [continue]} }
}

proc follow_chain {port} {
    set bterm [[ord::get_db_block] findBTerm "scan_in\[$port\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return [list {} "scan_in\[$port\] is missing or open"]
    }
    set net [$bterm getNet]
    set flops {}
    set seen {}
    while {1} {
        set ends [scan_ends $net]
        if {[llength $ends] != 1} {
            set from [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$port\]"}]
            return [list $flops "[llength $ends] scan loads $from"]
        }
        set end [lindex $ends 0]
        if {[string match *dbBTerm* $end]} {
            if {[$end getName] ne "scan_out\[$port\]"} {
                return [list $flops "ends on [$end getName]"]
            }
            return [list $flops ""]
        }
        set inst [$end getInst]
        if {[role $inst] eq "block"} {
            return [list $flops "block [$inst getName] [[$end getMTerm] getName]"]
        }
        if {[dict exists $seen $inst]} {
            return [list $flops "loops back to [$inst getName]"]
        }
        dict set seen $inst 1
        lappend flops $inst
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            return [list $flops "[$inst getName] has no output net"]
        }
        set net [$q getNet]
    }
}

set chains {}
set chain_faults {}
foreach {port clock} $chain_clocks {
    lassign [follow_chain $port] flops fault
    dict set chains $port $flops
    if {$fault ne ""} {
        lappend chain_faults "chain $port: $fault"
    }
}

item "scan chains" {
    set lengths [lmap {port clock} $chain_clocks { llength [dict get $chains $port] }]
    list [expr {![llength $chain_faults]}] [expr {[llength $chain_faults] ? [join $chain_faults "; "] : \
        "[llength $lengths] chains traced from scan_in to scan_out on ports [join [dict keys $chains] {, }]"}]
}

item "scan membership" {
    set count {}
    dict for {port flops} $chains {
        foreach inst $flops {
            dict incr count $inst
        }
    }
    set off {}
    set twice {}
    foreach inst $scan_flops {
        if {![dict exists $count $inst]} {
            lappend off [$inst getName]
        } elseif {[dict get $count $inst] > 1} {
            lappend twice [$inst getName]
        }
    }
    set text [format "%d scan flops, %d on no chain, %d on more than one" \
        [llength $scan_flops] [llength $off] [llength $twice]]
    if {[llength $off]} {
        append text " (off: [first $off])"
    }
    list [expr {![llength $off] && ![llength $twice] && [llength $scan_flops] > 0}] $text
}

item "full scan" {
    set names [lmap inst $plain_sequential { $inst getName }]
    list [expr {![llength $names]}] [format "%d plain flops or latches%s" [llength $names] \
        [expr {[llength $names] ? " ([first $names])" : ""}]]
}

item "scan domains" {
    set faults {}
    set unclocked {}
    foreach {port clock} $chain_clocks {
        set found {}
        foreach inst [dict get $chains $port] {
            set domain [clock_of $inst]
            if {$domain eq ""} {
                lappend unclocked [$inst getName]
            }
            dict incr found $domain
        }
        set domains [dict keys $found]
        if {[llength $domains] > 1 || ([llength $domains] == 1 && $domains ne $clock)} {
            set counts [lmap {domain number} $found {
                format "%d %s" $number [expr {$domain eq "" ? "unclocked" : $domain}]
            }]
            lappend faults "chain $port holds [join $counts {, }], expected $clock"
        }
    }
    foreach inst $scan_flops {
        if {[clock_of $inst] eq ""} {
            lappend unclocked [$inst getName]
        }
    }
    set unclocked [lsort -unique $unclocked]
    if {[llength $unclocked]} {
        lappend faults "[llength $unclocked] scan flops reach no clock port ([first $unclocked])"
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        "every chain holds one clock: [join [lmap {port clock} $chain_clocks { format {%s %s} $port $clock }] {, }]"}]
}

item "scan ends" {
    set count 0
    foreach inst [concat $scan_flops $plain_sequential] {
        incr count [is_first_stage $inst]
    }
    set faults {}
    dict for {port flops} $chains {
        if {[llength $flops] && [is_first_stage [lindex $flops end]]} {
            lappend faults "chain $port ends on [[lindex $flops end] getName]"
        }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        "no chain ends on one of the $count synchronizer first stages"}]
}

item "scan lengths" {
    set groups {}
    foreach {port clock} $chain_clocks {
        dict lappend groups $clock [llength [dict get $chains $port]]
    }
    set passed 1
    set figures {}
    dict for {clock lengths} $groups {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest [tcl::mathfunc::max {*}$lengths]
        if {$shortest == 0 || $longest > $shortest * $chain_spread} {
            set passed 0
        }
        lappend figures "$clock [join $lengths /]"
    }
    set margin [expr {round(($chain_spread - 1) * 100)}]
    list $passed "[join $figures {, }] flops (longest at most $margin% over the shortest of its clock)"
}

item "scan enable" {
    set enable [$block findBTerm scan_en]
    if {$enable eq "NULL"} {
        error "no port scan_en"
    }
    set loose {}
    set count 0
    foreach inst $cells {
        if {[role $inst] ni {scan_flop clock_gate}} continue
        incr count
        set sce [$inst findITerm SCE]
        if {$sce eq "NULL" || [$sce getNet] eq "NULL" || [trace_back [$sce getNet]] ne $enable} {
            lappend loose [$inst getName]
        }
    }
    list [expr {![llength $loose]}] [format "%d scan flops and clock gates, %d not driven from scan_en through buffers%s" \
        $count [llength $loose] [expr {[llength $loose] ? " ([first $loose])" : ""}]]
}

if {$level eq "spitfire"} {
    # Ports 4w to 4w+3 reach the scan pins of u_wedge<w> in order, through
    # buffers alone.
    item "partition scan ports" {
        set faults {}
        for {set port 0} {$port < 4 * $partition_chains} {incr port} {
            set inst [partition [expr {$port / $partition_chains}]]
            set pin [expr {$port % $partition_chains}]
            set ends [scan_ends [[$block findBTerm "scan_in\[$port\]"] getNet]]
            set end [lindex $ends 0]
            if {[llength $ends] != 1 || [string match *dbBTerm* $end] || [$end getInst] ne $inst
                || [[$end getMTerm] getName] ne "scan_in\[$pin\]"} {
                lappend faults "scan_in\[$port\]"
            }
            set ends [scan_ends [[$inst findITerm "scan_out\[$pin\]"] getNet]]
            set end [lindex $ends 0]
            if {[llength $ends] != 1 || ![string match *dbBTerm* $end] || [$end getName] ne "scan_out\[$port\]"} {
                lappend faults "scan_out\[$port\]"
            }
        }
        list [expr {![llength $faults]}] [format "%d of %d scan ports not joined to their partition pins in order%s" \
            [llength $faults] [expr {8 * $partition_chains}] [expr {[llength $faults] ? " ([first $faults])" : ""}]]
    }
}

# FLOW SETTINGS
proc make_value {text name} {
    if {![regexp -line "^$name\\s*\[:?\]?=\[ \t\]*(.*)\$" $text - value]} {
        error "no $name in the level settings"
    }
    string trim $value
}

item "scan settings" {
    set channel [open $::env(CHECK_CONFIG)]
    set text [read $channel]
    close $channel
    set faults {}
    dict for {name wanted} $scan_settings {
        set value [make_value $text $name]
        if {$value ne $wanted} {
            lappend faults "$name is '$value', not '$wanted'"
        }
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        "[join [lmap {name value} $scan_settings { format {%s '%s'} $name $value }] {, }] as specified"}]
}

proc level_of {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        error "$name is not a routing layer"
    }
    $layer getRoutingLevel
}

item "layer settings" {
    set channel [open $::env(CHECK_CONFIG)]
    set role [make_value [read $channel] LAYER_ROLE]
    close $channel
    set channel [open $layers_file]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_routing_layers\s.*-signal\s+(\S+)-(\S+)} $text - signal_low signal_high]
        || ![regexp -line {^set_routing_layers\s.*-clock\s+(\S+)-(\S+)} $text - clock_low clock_high]
        || ![regexp -line {^set\s+power_top_layer\s+(\S+)} $text - power_layer]} {
        error "no signal, clock or power layers in [file tail $layers_file]"
    }
    set faults {}
    if {$role ne $layer_role} {
        lappend faults "LAYER_ROLE is '$role', not '$layer_role'"
    }
    foreach {kind high} [list signal $signal_high clock $clock_high] {
        if {[level_of $high] > [level_of $signal_top]} {
            lappend faults "$kind layers reach $high"
        }
    }
    if {[level_of $signal_low] < [level_of Metal1] || [level_of $clock_low] < [level_of Metal1]} {
        lappend faults "layers start below Metal1"
    }
    if {$power_layer ne $power_top} {
        lappend faults "power reaches $power_layer, not $power_top"
    }
    list [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : \
        "signal $signal_low-$signal_high, clock $clock_low-$clock_high, power up to $power_layer ($layer_role)"}]
}

# Layers of a routed net, from its paths and the top layers of its vias
proc wire_layers {net} {
    set found {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} {
            dict set found [[$decoder getLayer] getName] 1
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            dict set found [[[$decoder getTechVia] getTopLayer] getName] 1
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            dict set found [[[$decoder getVia] getTopLayer] getName] 1
        }
    }
    dict keys $found
}

item "signal layers" {
    set limit [level_of $signal_top]
    set high {}
    set layers {}
    foreach bterm $signal_bterms {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                dict set layers $layer 1
                if {[level_of $layer] > $limit} {
                    lappend high "pin [$bterm getName] on $layer"
                }
            }
        }
    }
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        incr routed
        foreach layer [wire_layers $net] {
            dict set layers $layer 1
            if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > $limit} {
                lappend high "net [$net getName] on $layer"
            }
        }
    }
    set used [lsort -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} \
        [lmap layer [dict keys $layers] { expr {[[$tech findLayer $layer] getRoutingLevel] ? $layer : [continue]} }]]
    if {$stage eq "final" && $routed == 0} {
        return [list 0 "the final design has no routed signal net"]
    }
    list [expr {![llength $high]}] [format "%d routed signal nets and the pins on %s, %d above %s%s" \
        $routed [join $used ", "] [llength $high] $signal_top [expr {[llength $high] ? " ([first $high])" : ""}]]
}

item "power layers" {
    set layers {}
    set strays {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {[$net getSigType] in {POWER GROUND}} {
                    dict set layers $layer 1
                } elseif {[level_of $layer] > [level_of $signal_top]} {
                    lappend strays "[$net getName] on $layer"
                }
            }
        }
    }
    set used [lsort -command {apply {{a b} { expr {[level_of $a] - [level_of $b]} }}} [dict keys $layers]]
    if {![llength $used]} {
        error "no supply wiring in the design"
    }
    set highest [lindex $used end]
    set passed [expr {$highest eq $power_top && ![llength $strays]}]
    list $passed [format "supply on %s, top layer %s (%s wanted)%s" [join $used ", "] $highest $power_top \
        [expr {[llength $strays] ? "; signal special wires above $signal_top: [first $strays]" : ""}]]
}

# SUMMARY
puts [format "%s %s %s: %d failed" [expr {$failures ? "FAIL" : "PASS"}] $level $stage $failures]
exit [expr {$failures ? 1 : 0}]
