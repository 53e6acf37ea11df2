# The damages of wedge_pin_north and wedge_enable_open together, of which expected.txt names only the first
source [file join [file dirname $::env(CASE_SCRIPT)] wedge_pin_north.tcl]
source [file join [file dirname $::env(CASE_SCRIPT)] wedge_enable_open.tcl]
