# SETTINGS
foreach name {FLAT_MODE FLAT_CORNER FLAT_OUT FLAT_TOP FLAT_BLOCK FLAT_LIBERTY FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST
    FLAT_TOP_SPEF FLAT_BLOCK_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set block $::env(FLAT_BLOCK)
set started [clock milliseconds]
file mkdir $out

# LIBRARIES
# One corner per session, so that no view of the other corner is linked.
define_corners $corner
foreach lib $::env(FLAT_LIBERTY) {
    read_liberty -corner $corner $lib
}

# NETLISTS
# The partitions link from their own netlist. Their abstract timing views must
# not be read, since an instance would then link as a box.
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set partitions [get_cells * -filter "ref_name == $block"]
if {![llength $partitions]} {
    error "no instance of $block in $top"
}
foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} {
        error "[get_full_name $partition] is linked as a box, not from the netlist of $block"
    }
}
set partition_names [lsort [lmap partition $partitions { get_full_name $partition }]]

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
foreach name $partition_names {
    read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}

# CONSTRAINTS
# The mode's SDC places the port budgets at the mean clock arrival of the
# built tree, which its helper measures only once told that the tree exists.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The functional file bounds each reset pin to its synchronizers by a maximum
# delay alone. An arrival at the start of the cycle lets that bound be timed,
# as the flow does, instead of leaving the first stages unconstrained.
if {$mode eq "func"} {
    set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
    set_input_delay 0.0 -clock link_clk [get_ports link_rst_n]
}

# LEVEL OF A PIN
proc level_of {name} {
    foreach partition $::partition_names {
        if {[string first "$partition/" $name] == 0} {
            return $partition
        }
    }
    return $::top
}

# ENDPOINT SLACK
# Each endpoint counts once, at its worst path, in its own level and in the total.
set levels [concat [list $top] $partition_names]
foreach level [concat $levels total] {
    foreach side {setup hold} {
        set worst($level,$side) ""
        set negative($level,$side) 0.0
        set failing($level,$side) 0
    }
    set endpoints($level) 0
}
foreach pin [sta::endpoints] {
    set level [level_of [get_full_name $pin]]
    set timed 0
    foreach side {setup hold} property {slack_max slack_min} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        set timed 1
        foreach key [list $level total] {
            if {$worst($key,$side) eq "" || $slack < $worst($key,$side)} {
                set worst($key,$side) $slack
            }
            if {$slack < 0.0} {
                set negative($key,$side) [expr {$negative($key,$side) + $slack}]
                incr failing($key,$side)
            }
        }
    }
    if {$timed} {
        incr endpoints($level)
        incr endpoints(total)
    }
}

# CONSTRAINT GAPS
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
set file [open $out/check_setup.txt w]
puts -nonewline $file $gaps
close $file

# PARASITIC COVERAGE
# A driver without parasitics counts only where its net has a load, because
# the kit's two-port SRAMs leave the outputs of their write port open and the
# tree keeps a few leaf buffers without sinks.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "unannotated driver '$name' is neither a pin nor a port"
    }
    with_output_to_variable net_report {
        report_net [get_full_name [get_nets -of_objects $pin]]
    }
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
        error "no load count for the net of $name"
    }
    if {$loads > 0} {
        lappend unannotated $name
    }
}
set file [open $out/parasitics.txt w]
puts $file "loaded drivers without parasitics [llength $unannotated]"
foreach name $unannotated {
    puts $file "  $name"
}
close $file

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 3 > $out/hold_paths.txt

# BOUNDARY PATHS
# Paths that enter or leave a partition through its ports, which the
# partition's timing views stand in for at the top.
set into {}
set from {}
foreach partition $partition_names {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend from $pin
        }
    }
}
foreach side {setup hold} delay {max min} {
    report_checks -path_delay $delay -through $into -group_path_count 5 -endpoint_path_count 1 -digits 3 \
        > $out/${side}_into_partitions.txt
    report_checks -path_delay $delay -through $from -group_path_count 5 -endpoint_path_count 1 -digits 3 \
        > $out/${side}_from_partitions.txt
}

# CLOCK LATENCY BY LEVEL
# A sink's latency is the mean of its early and late arrival, so that the
# derates cancel. Registers and SRAM clock pins of each level are kept apart,
# and the group "all" holds every sink of the clock. Clock gates are left out
# because they pass the clock on to sinks of their own.
set sinks {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_memory]} {
        continue
    }
    lappend sinks [list $pin [level_of [get_full_name $pin]]]
}
foreach cell [get_cells -hierarchical * -filter "is_memory"] {
    set level "[level_of [get_full_name $cell]] sram"
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend sinks [list $pin $level]
        }
    }
}

array set latency {}
foreach sink $sinks {
    lassign $sink pin level
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        foreach group [list $level all] {
            lappend latency([get_name $clock],$group) [expr {($early + $late) / 2.0}]
        }
    }
}

set file [open $out/clocks.txt w]
puts $file [format "%-10s %-16s %6s %8s %8s %8s %8s" clock group sinks min max mean skew]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    foreach level [concat all $levels [lmap level $levels { string cat $level " sram" }]] {
        if {![info exists latency($clock,$level)]} {
            continue
        }
        set values $latency($clock,$level)
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $file [format "%-10s %-16s %6d %8.3f %8.3f %8.3f %8.3f" $clock [string map {" " _} $level] \
            [llength $values] $low $high $mean [expr {$high - $low}]]
    }
}
close $file

with_output_to_variable text {
    report_clock_skew -setup -digits 3
    report_clock_skew -hold -digits 3
    report_clock_latency -digits 3
}
set file [open $out/clock_skew.txt w]
puts -nonewline $file $text
close $file

# SUMMARY
set file [open $out/timing.txt w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "partitions [join $partition_names ,]"
foreach level [concat $levels total] {
    foreach side {setup hold} {
        set value none
        if {$worst($level,$side) ne ""} {
            set value [format %.3f $worst($level,$side)]
        }
        puts $file [format "%s %s endpoints %d worst %s tns %.3f failing %d" $level $side $endpoints($level) $value \
            $negative($level,$side) $failing($level,$side)]
    }
}
puts $file "seconds [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
close $file
