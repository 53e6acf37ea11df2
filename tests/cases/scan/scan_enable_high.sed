# Tie the scan enable of one flop high, so that it keeps shifting in capture.
# The flush cannot see it. The flop is named (the cluster unit's port count in
# the partition, strip_route's first lane state at the top) rather than taken
# as the first in the netlist, because it sits on the ungated core clock and is
# clocked in every capture.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE FAIL: 1 of
# expect: SCAN PROTOCOL PASS
/^ *sg13g2_sdfrbp[a-z_0-9]* \\u_cluster\.port_count\[0\]/,/;$/ {
  s/\.SCE([^)]*)/.SCE(1'b1)/
}
/^ *sg13g2_sdfrbp[a-z_0-9]* \\u_strip_route\.in_event\[0\]/,/;$/ {
  s/\.SCE([^)]*)/.SCE(1'b1)/
}
