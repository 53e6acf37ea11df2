# FLOW CONSTRAINTS
# The flow frees scan_en and the scan inputs, which the modes' own files hold by case analysis at
# sign-off, so that the shift paths get hold repair too. Each domain's budget for scan_en applies to
# its own registers only, since scan_en switches with both clocks stopped.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -max 5.0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.2 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival link_clk] -max 5.0 -add_delay [get_ports scan_en]
set_input_delay {*}[at_mean_arrival link_clk] -min 0.2 -add_delay [get_ports scan_en]
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks link_clk]
set_false_path -from [get_clocks link_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# The partitions' timing views carry the scan_en arc of their own buffer tree, which the partition
# closed against a 5.0 ns budget at its pin. Added to the 5.0 ns at the chip pin, that cannot fit one
# core cycle. The tester changes scan_en only while the clocks are stopped and a shift period before
# the next edge (specification, Clocks and modes), so its setup into the partitions gets 5 core
# cycles (39.1 ns, within the 40 ns shift period), and hold stays at the usual edge.
set_multicycle_path 5 -setup -from [get_ports scan_en] -to [get_pins u_wedge*/scan_en]
set_multicycle_path 4 -hold -from [get_ports scan_en] -to [get_pins u_wedge*/scan_en]

# The scan inputs need only their hold here. The long way to the chains of the north partitions is
# left to the shift budget, 10 ns of a 40 ns cycle.
set core_scan_inputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
}
unset_case_analysis [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 2.0 [get_ports $core_scan_inputs]
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports $core_scan_inputs]
set_input_delay {*}[at_mean_arrival link_clk] -max 2.0 [get_ports {scan_in[19]}]
set_input_delay {*}[at_mean_arrival link_clk] -min 0.0 [get_ports {scan_in[19]}]

# The reset pins carry only a bound to their synchronizers in the modes' files. An arrival at the
# start of the cycle lets the flow time that bound, instead of leaving the first stages unconstrained.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock link_clk [get_ports link_rst_n]
