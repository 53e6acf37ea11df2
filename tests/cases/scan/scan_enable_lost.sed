# Tie the scan enable of one flop low, so that it loads its functional input
# while its chain shifts. The flop is named (the cluster unit's port count in
# the partition, strip_route's first lane state at the top) rather than taken
# as the first in the netlist, because it sits on the ungated core clock.
# expect: SCAN SHIFT FAIL: 1 of
# expect: SCAN CAPTURE FAIL:
# expect: SCAN PROTOCOL PASS
/^ *sg13g2_sdfrbp[a-z_0-9]* \\u_cluster\.port_count\[0\]/,/;$/ {
  s/\.SCE([^)]*)/.SCE(1'b0)/
}
/^ *sg13g2_sdfrbp[a-z_0-9]* \\u_strip_route\.in_event\[0\]/,/;$/ {
  s/\.SCE([^)]*)/.SCE(1'b0)/
}
