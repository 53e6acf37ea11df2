source flow/common.tcl

# DATABASE
# The release's routed top, with its parasitics for the timing of the nets
# that the change leaves alone.
read_db $::env(ECO_START_DB)
apply_technology
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_START_RESULTS)/final_$corner.spef
}
report_stage eco_start

set db [ord::get_db]
set block [ord::get_db_block]
set eco_dir $results/eco
source $eco_dir/patch.tcl

# START STATE
# Pins of every net and place of every cell, to find what the change touched.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set start_pins [dict create]
foreach net [$block getNets] {
    dict set start_pins [$net getName] [net_pins $net]
}
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc pin_places {} {
    set places [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
            }
            dict set places [$net getName] [lsort $pins]
        }
    }
    return $places
}

set start_routed [pin_places]

# FILL
# Fill cells are taken out for the new cells and put back afterwards where
# they still fit, under their own names.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "eco: [llength $fillers] fill cells taken out"

global_route -start_incremental

# NEW LOGIC
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    return $inst
}

set new_cells {}
set tie_count 0
proc reference_net {reference anchor} {
    lassign $reference kind name pin
    switch $kind {
        new {
            return [$::block findNet $name]
        }
        driver {
            set iterm [[find_instance $name] findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "eco: no net on $name/$pin"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "eco: no port $name"
            }
            return [$bterm getNet]
        }
        tie {
            set master [$::db findMaster [expr {$name eq "hi" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set cell_name eco_tie_$::tie_count
            set net [odb::dbNet_create $::block eco_tie_net_$::tie_count]
            incr ::tie_count
            set inst [odb::dbInst_create $::block $master $cell_name]
            [$inst findITerm [expr {$name eq "hi" ? "L_HI" : "L_LO"}]] connect $net
            lappend ::new_cells $inst
            dict set ::anchors $cell_name $anchor
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

set anchors [dict create]
foreach cell $eco_cells {
    lassign $cell name master_name pin net_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $pin] connect $net
    lappend new_cells $inst
}
foreach cell $eco_cells {
    lassign $cell name master_name pin net_name inputs
    set inst [$block findInst $name]
    foreach input $inputs {
        lassign $input input_pin reference
        [$inst findITerm $input_pin] connect [reference_net $reference $name]
    }
}

# REGISTER INPUTS
set released_nets {}
foreach register_pin $eco_register_pins {
    lassign $register_pin name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [reference_net $reference $name]
    lappend released_nets $old_net
}

# DEAD LOGIC
# A net without loads loses its driver, and the driver's inputs are looked at
# in turn. Diodes count as no load, since they served the net alone.
proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne [$::db findMaster sg13g2_antennanp]} {
            lappend result $iterm
        }
    }
    return [concat $result [$net getBTerms]]
}

set removed {}
set queue {}
foreach net $released_nets {
    lappend queue [$net getName]
}
while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [llength [loads $net]] > 0} {
        continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
            continue
        }
        set busy 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]] > 0} {
                set busy 1
            }
        }
        if {$busy} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend queue [[$iterm getNet] getName]
            }
        }
        lappend removed [list [$inst getName] [$master getName]]
        odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq [$db findMaster sg13g2_antennanp]} {
            lappend removed [list [[$iterm getInst] getName] sg13g2_antennanp]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: [llength $new_cells] cells added, [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, new
# cells last, and is legalized with every other cell locked.
set new_names {}
foreach inst $new_cells {
    lappend new_names [$inst getName]
}
proc neighbour_mean {inst placed_only} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {$placed_only && [lsearch -exact $::new_names [$other_inst getName]] >= 0} {
                continue
            }
            if {[$other_inst getPlacementStatus] eq "NONE" || [$other_inst getPlacementStatus] eq "UNPLACED"} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {$found} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set waiting $new_cells
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
    set still {}
    foreach inst $waiting {
        set point [neighbour_mean $inst [expr {$round == 0}]]
        if {$point eq {}} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}$point
        $inst setPlacementStatus PLACED
    }
    set waiting $still
}
if {[llength $waiting] > 0} {
    error "eco: [llength $waiting] new cells have no placed neighbour"
}

# Chains of new cells are drawn together by a few rounds in which every new
# cell moves to the mean of all its neighbours.
for {set round 0} {$round < 10} {incr round} {
    foreach inst $new_cells {
        $inst setLocation {*}[neighbour_mean $inst 0]
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# HOLDING THE RELEASE
# Only the new cells and their nets may change: every cell and net of the
# release is held, so repair sizes and buffers the new logic alone.
proc hold_release {flag} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_places [$inst getName]]} {
            $inst setDoNotTouch $flag
        }
    }
    foreach net [$::block getNets] {
        if {[dict exists $::start_pins [$net getName]]} {
            $net setDoNotTouch $flag
        }
    }
}

# NEW CELLS IN PLACE
# New and resized cells are legalized with every other cell locked. A fill
# cell of the release goes back where no new cell took its sites, and the
# filler placement fills what is left under names of its own.
proc place_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            odb::dbInst_destroy $inst
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $::start_places $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set new_boxes {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::start_places [$inst getName]]} {
            set box [$inst getBBox]
            lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set restored 0
    foreach filler $::fillers {
        lassign $filler name master_name x y orient
        set master [$::db findMaster $master_name]
        set x_max [expr {$x + [$master getWidth]}]
        set y_max [expr {$y + [$master getHeight]}]
        set free 1
        foreach box $new_boxes {
            lassign $box box_x box_y box_x_max box_y_max
            if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
                set free 0
                break
            }
        }
        if {$free} {
            set inst [odb::dbInst_create $::block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr restored
        }
    }
    puts "eco: $restored of [llength $::fillers] fill cells put back"
    filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
}

# ROUTING OF TOUCHED NETS
# A net whose pins changed or moved since the last routing loses its wires,
# and is routed again with the rest held.
proc route_touched {routed name} {
    set touched {}
    foreach {net_name pins} [pin_places] {
        if {![dict exists $routed $net_name] || [dict get $routed $net_name] ne $pins} {
            lappend touched $net_name
            set wire [[$::block findNet $net_name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    puts "eco: [llength $touched] nets routed again in $name"
    set out [open $::eco_dir/${name}_nets.txt w]
    puts $out [join [lsort $touched] \n]
    close $out
    global_route -end_incremental -congestion_report_file $::reports/${name}_congestion.rpt
    detailed_route -output_drc $::reports/${name}_drc.rpt -verbose 1
}

# EXTRACTION
# As in the finish stage: nominal extraction, and a copy for each corner
# with the capacitance scaled as sign-off scales it.
define_process_corner -ext_model_index 0 nominal
source $tech_dir/corners.tcl
proc extract {name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::eco_dir/$name.spef
    foreach corner {slow fast} {
        exec python3 flow/spef_scale.py $::eco_dir/$name.spef $::eco_dir/${name}_$corner.spef \
            $::corner_capacitance($corner)
        read_spef -corner $corner $::eco_dir/${name}_$corner.spef
    }
    report_stage $name
}

# FIRST ROUND
# The release's nets keep their extracted parasitics, and the new ones are
# estimated from placement.
hold_release 1
report_stage eco_placed
set_max_transition -data_path 0.8 [all_clocks]
repair_design -cap_margin 15
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hold_release 0
place_new_cells
route_touched $start_routed eco_round1

# SECOND ROUND
# Placement estimates of the new nets ran up to 0.3 ns short of extraction,
# so repair runs again on extracted wires, and only what it changed is
# routed again.
extract eco_round1
set routed [pin_places]
global_route -start_incremental
hold_release 1
repair_timing -setup -setup_margin $::env(ECO_ROUTED_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
hold_release 0
place_new_cells
route_touched $routed eco_round2
check_antennas -report_file $reports/eco_antennas.rpt

# CHANGE RECORD
set out [open $eco_dir/cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $start_places $name]} {
        puts $out "added $name $place"
    } elseif {[dict get $start_places $name] ne $place} {
        puts $out "changed $name [dict get $start_places $name] -> $place"
    }
}
foreach {name place} $start_places {
    if {[$block findInst $name] eq "NULL"} {
        puts $out "removed $name $place"
    }
}
close $out

save_stage eco
