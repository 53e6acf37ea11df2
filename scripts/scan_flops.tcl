proc fail {message} {
    puts stderr "FAIL scan flops: $message"
    exit 1
}

# Returns a dict from scan port to the chain's flops, scan input first.
proc read_chains {file} {
    if {![file exists $file]} {
        fail "no chain list $file"
    }
    set chains {}
    set stated {}
    set port ""
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {[regexp {^chain ([0-9]+) length ([0-9]+) in scan_in\[([0-9]+)\] out scan_out\[([0-9]+)\]$} $line -> port length first last]} {
            if {$first != $port || $last != $port || [dict exists $chains $port]} {
                fail "$file: chain $port has ports $first and $last"
            }
            dict set stated $port $length
            dict set chains $port {}
        } elseif {[regexp {^  (\S+)$} $line -> flop] && $port ne ""} {
            set name [string map {\\[ [ \\] ]} $flop]
            if {[string first \\ $name] >= 0} {
                fail "$file: unexpected escape in '$flop'"
            }
            dict lappend chains $port $name
        } else {
            fail "$file: unparsed line '$line'"
        }
    }
    close $in

    if {[dict size $chains] == 0} {
        fail "$file: no chain"
    }
    dict for {port flops} $chains {
        if {[llength $flops] == 0 || [llength $flops] != [dict get $stated $port]} {
            fail "$file: chain $port states [dict get $stated $port] flops and lists [llength $flops]"
        }
    }
    return $chains
}

lassign $argv level build output
set chain_file [file join $build $level scan_chains.txt]

# FLOP PATHS
# A flop is named by its cell's escaped instance name below the design.
set paths {}
dict for {port flops} [read_chains $chain_file] {
    set list {}
    foreach flop $flops {
        lappend list "dut.\\$flop "
    }
    dict set paths $port $list
}

# PARTITION CHAINS
# At the top, wedge w owns scan ports 4w to 4w+3 and passes them straight to
# its own chains, so their flops lie under u_wedge<w>.
if {$level eq "spitfire"} {
    set partition_file [file join $build wedge scan_chains.txt]
    set partition [read_chains $partition_file]
    set size [dict size $partition]
    for {set wedge 0} {$wedge < 4} {incr wedge} {
        dict for {port flops} $partition {
            set top_port [expr {$wedge * $size + $port}]
            if {[dict exists $paths $top_port]} {
                fail "scan port $top_port is both a top and a partition chain"
            }
            set list {}
            foreach flop $flops {
                lappend list "dut.u_wedge$wedge.\\$flop "
            }
            dict set paths $top_port $list
        }
    }
}

# INCLUDE FILE
set count [dict size $paths]
set firsts {}
set lengths {}
set total 0
for {set port 0} {$port < $count} {incr port} {
    if {![dict exists $paths $port]} {
        fail "no chain on scan port $port"
    }
    lappend firsts $total
    lappend lengths [llength [dict get $paths $port]]
    incr total [llength [dict get $paths $port]]
}

set out [open $output w]
puts $out "// Written by scripts/scan_flops.tcl from $chain_file."
puts $out "localparam int FLOP_CHAINS = $count;"
puts $out "localparam int FLOPS = $total;"
puts $out "localparam int FLOP_FIRST \[FLOP_CHAINS\] = '{[join $firsts {, }]};"
puts $out "localparam int FLOP_LENGTH \[FLOP_CHAINS\] = '{[join $lengths {, }]};"

puts $out "task automatic sample_flop_inputs();"
set index 0
for {set port 0} {$port < $count} {incr port} {
    foreach path [dict get $paths $port] {
        puts $out "  flop_d\[$index\] = $path.D;"
        puts $out "  flop_q\[$index\] = $path.Q;"
        puts $out "  flop_clock_before\[$index\] = $path.CLK;"
        incr index
    }
}
puts $out "endtask"

puts $out "task automatic sample_flop_clocks();"
set index 0
for {set port 0} {$port < $count} {incr port} {
    foreach path [dict get $paths $port] {
        puts $out "  flop_clock_pulse\[$index\] = $path.CLK;"
        incr index
    }
}
puts $out "endtask"
close $out
