source flow/common.tcl

set stage $::env(MARGIN_STAGE)
set out_file $::env(MARGIN_OUT)

# DATABASE
# The route database keeps the global routes next to the detailed wires, so
# its global-route estimate is the timing that the route stage repaired to.
# It also holds the antenna diodes and fill cells placed after that repair.
set database [dict get {place place cts cts global_route route final final} $stage]
read_db $results/$database.odb
apply_technology
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_constraints
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
switch $stage {
    place -
    cts {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            error "stage margins: $results/route.odb holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    final {
        foreach corner {slow fast} {
            read_spef -corner $corner $results/final_$corner.spef
        }
    }
}

# ENDPOINT SLACK
# One line for each endpoint and path group: the worst path's slack in ns,
# setup at the slow corner and hold at the fast corner.
set out [open $out_file.new w]
foreach {side corner} {max slow min fast} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            continue
        }
        puts $out [format "%s %s %.4f %s" $side $corner $slack [get_full_name [get_property $path endpoint]]]
        incr count
    }
    if {$count == 0} {
        close $out
        error "stage margins: no $side paths at the $corner corner"
    }
    puts "stage margins: $stage $side $corner $count endpoints"
}
close $out
file rename -force $out_file.new $out_file
