# Pulse core_clk and link_clk together in each capture. A zero-delay netlist
# shows no race at the crossings, so only the protocol verdict sees it.
# level: spitfire
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE PASS
# expect: SCAN PROTOCOL FAIL
+scan_capture_clocks=2
