source flow/common.tcl

# DATABASE
read_db $results/floorplan.odb
apply_technology
read_constraints
source flow/scan.tcl
source flow/utilization.tcl

# FIRST PLACEMENT
# A quick wire-length placement gives the flops the places that the chains are
# ordered by.
global_placement -density $::env(PLACE_DENSITY) -skip_io

# SCAN CHAINS
scan_stitch $results/scan_chains.txt

# PORT BUFFERS
# Every switching port gets its own buffer, so that the top sees one known
# load and driver at each pin. This follows the stitching, which joins
# the scan ports to flops.
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -incremental
estimate_parasitics -placement

# DESIGN RULES
# The scan enable is free in the flow, so it gets a buffer tree like any
# high-fanout net. Sign-off times the slow corner with 12% more capacitance
# than the nominal estimates, so repair keeps 15% of each capacitance and slew
# limit in hand.
repair_design -cap_margin 15 -slew_margin 15
detailed_placement
optimize_mirroring

# TIMING
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PLACE)
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_stage place
report_utilization $reports/place_utilization.txt
save_stage place
