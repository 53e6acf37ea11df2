source flow/common.tcl
source flow/correlation.tcl

# DATABASE
read_db $results/cts.odb
apply_technology
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The router writes no congestion report when it ends without overflow, so an
# earlier run's reports are removed first.
file delete $reports/route_congestion.rpt $reports/route_congestion_repaired.rpt
tool_hook route_estimates
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# Data edges are held to 0.5 ns in a partition and 0.8 ns in the top, well
# inside the library's 2.5 ns. A weak driver on a long net with a slower edge
# turns a small error in the wire estimate into a large one in delay, and so
# moves its endpoint's slack from global routing to extraction. At 0.5 ns the
# buffers overflowed the top's spine.
set_max_transition -data_path [expr {$::env(LAYER_ROLE) eq "block" ? 0.5 : 0.8}] [all_clocks]
global_route -start_incremental
# Sign-off times the slow corner with 12% more capacitance than the nominal
# estimates, so repair keeps 15% of each capacitance limit in hand.
repair_design -cap_margin 15
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_GRT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired
write_net_capacitance $reports/correlation_nets.txt
write_endpoint_slack $reports/correlation_ends.txt 200

# ANTENNAS AND FILL
repair_antennas -iterations 5 -ratio_margin 30
detailed_placement
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# RESULTS
save_stage route
