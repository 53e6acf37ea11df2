proc fail {message} {
    puts stderr "FAIL scan lengths: $message"
    exit 1
}

proc read_chains {file} {
    if {![file exists $file]} {
        fail "no chain list $file"
    }
    set stated {}
    set listed {}
    set port ""
    set in [open $file r]
    while {[gets $in line] >= 0} {
        if {[regexp {^chain ([0-9]+) length ([0-9]+) in scan_in\[([0-9]+)\] out scan_out\[([0-9]+)\]$} $line -> port length first last]} {
            if {$first != $port || $last != $port || [dict exists $stated $port]} {
                fail "$file: chain $port has ports $first and $last"
            }
            dict set stated $port $length
            dict set listed $port 0
        } elseif {[regexp {^  \S+$} $line] && $port ne ""} {
            dict incr listed $port
        } else {
            fail "$file: unparsed line '$line'"
        }
    }
    close $in

    # STATED AGAINST LISTED
    if {[dict size $stated] == 0} {
        fail "$file: no chain"
    }
    dict for {port length} $stated {
        if {$length == 0 || $length != [dict get $listed $port]} {
            fail "$file: chain $port states $length flops and lists [dict get $listed $port]"
        }
    }
    return $stated
}

lassign $argv level build output
set lengths [read_chains [file join $build $level scan_chains.txt]]

# PARTITION CHAINS
# At the top, wedge w owns scan ports 4w to 4w+3 and passes them straight to
# its own chains.
if {$level eq "spitfire"} {
    set partition [read_chains [file join $build wedge scan_chains.txt]]
    set size [dict size $partition]
    for {set wedge 0} {$wedge < 4} {incr wedge} {
        dict for {port length} $partition {
            set top_port [expr {$wedge * $size + $port}]
            if {[dict exists $lengths $top_port]} {
                fail "scan port $top_port is both a top and a partition chain"
            }
            dict set lengths $top_port $length
        }
    }
}

# PLUSARGS
set count [dict size $lengths]
for {set port 0} {$port < $count} {incr port} {
    if {![dict exists $lengths $port]} {
        fail "no chain on scan port $port"
    }
}
set out [open $output w]
puts $out "+scan_chains=$count"
for {set port 0} {$port < $count} {incr port} {
    puts $out "+scan_length$port=[dict get $lengths $port]"
}
close $out
