# SETTINGS
set top $::env(TOP)
set run_dir [file normalize $::env(EQUIV_DIR)]
set input_dir $run_dir/in
file mkdir $input_dir
set_thread_count $::env(THREADS)

# LIBRARIES
# The job names every library by its resolved path, because eqcheck refuses a
# path through a symbolic link.
set libraries {}
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
    read_liberty $lib
    lappend libraries '[file normalize $lib]'
}

# REFERENCE
# The RTL ties scan_out off while the netlist drives it from the stitched
# chains, so the port is taken off every design. The jobs hold scan_en low.
# EQUIV_BASE_FILES names an earlier release's RTL, which the release job
# proves the synthesis netlist against.
set reference_files $::env(RTL_FILES)
if {[info exists ::env(EQUIV_BASE_FILES)]} {
    set reference_files $::env(EQUIV_BASE_FILES)
}
read_rtl -top $top {*}$reference_files
remove_ports scan_out
write_reference -findings $input_dir/findings.txt $input_dir/ref.v

# NETLISTS
proc copy_without_scan_out {source_path target_path} {
    set source [open $source_path]
    set netlist [read $source]
    close $source
    if {![regsub {(module\s+\S+\s*\([^;]*?)\s*scan_out,} $netlist {\1} netlist]
        && ![regsub {(module\s+\S+\s*\([^;]*?),\s*scan_out\s*\)} $netlist {\1)} netlist]} {
        error "no scan_out in the port list of $source_path"
    }
    if {![regsub {\n\s*output\s+(\[[0-9]+:[0-9]+\]\s*)?scan_out\s*;} $netlist "\n wire \\1scan_out;" netlist]} {
        error "no scan_out declaration in $source_path"
    }
    set target [open $target_path w]
    puts -nonewline $target $netlist
    close $target
}

copy_without_scan_out $::env(EQUIV_SYNTH) $input_dir/synth.v
copy_without_scan_out $::env(EQUIV_NETLIST) $input_dir/net.v

# SYNTHESIS STAGES
file delete -force $input_dir/stages
file copy $::env(RESULTS)/synth_stages $input_dir/stages

# CLOCKS AND RESETS
set source [open $::env(SDC_FUNC)]
set constraints [read $source]
close $source
set clocks {}
foreach {match port} [regexp -all -inline {create_clock[^\n]*get_ports\s+\{?([A-Za-z_][A-Za-z0-9_]*)} $constraints] {
    if {$port ni $clocks} {
        lappend clocks $port
    }
}
if {[llength $clocks] == 0} {
    error "no clock port in $::env(SDC_FUNC)"
}

set resets {}
foreach port $::env(RESET_INPUTS) {
    lappend resets "$port: [expr {[string match *_n $port] ? 0 : 1}]"
}

# A reference that holds x (reads past the end of an array) is compared with
# its x as don't-care, as the synthesis netlist takes any value there.
set source [open $input_dir/findings.txt]
set findings [read $source]
close $source
set golden_x free
if {[regexp -line {^(x|undriven|full_case|parallel_case) } $findings]} {
    set golden_x dont_care
}

# JOBS
# The proof runs in two steps with the same reset and constants, RTL against
# the synthesis netlist and that netlist against the routed one. Timing repair
# remaps gates inside the multiplier and adder cones, and a direct proof of the
# routed netlist against the RTL ended undecided there.
proc write_job {name golden candidate keys} {
    global run_dir top libraries clocks resets
    set job [open $run_dir/$name.yaml w]
    puts $job "input_paths:"
    puts $job "  - \['$golden', 'in/ref.v.boxes'\]"
    puts $job "  - \['$candidate', 'in/ref.v.boxes'\]"
    puts $job "verilog_design1_top: '$top'"
    puts $job "verilog_design2_top: '$top'"
    puts $job "liberty_files: \[[join $libraries {, }]\]"
    puts $job "mode: replace"
    foreach line $keys {
        puts $job $line
    }
    puts $job "clock: \[[join $clocks {, }]\]"
    puts $job "constants: {scan_en: 0}"
    puts $job "reset: {[join $resets {, }]}"
    puts $job "reset_cycles: 2"
    # The control rule cannot follow the crossings between asynchronous clocks.
    # Crossings are covered by the sign-off clock-domain check instead.
    if {[llength $clocks] > 1} {
        puts $job "control_rule: off"
    }
    puts $job "budget_wall_s: $::env(EQUIV_BUDGET)"
    puts $job "threads: $::env(THREADS)"
    puts $job "report_json: '$name.json'"
    puts $job "log_file: '$name.log'"
    close $job
}

if {[info exists ::env(EQUIV_BASE_FILES)]} {
    # The release job lets a clock gate of the netlist stand for a load
    # enable of the earlier RTL. The synthesis hints describe the current RTL,
    # so they are not given.
    write_job release in/ref.v in/synth.v [list "golden_x: $golden_x" "coarse_cells: true" "clock_gates: as_enables" "hints: \['in/stages'\]"]
} else {
    write_job synthesis in/ref.v in/synth.v [list "golden_x: $golden_x" "coarse_cells: true" "hints: \['in/stages'\]"]
    write_job layout in/synth.v in/net.v {}
}
