# Tie the scan enable of the first scan flop in the netlist high, so that the flop
# keeps shifting in capture. The flush cannot see it.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE FAIL: 1 of
# expect: SCAN PROTOCOL PASS
/^ *sg13g2_sdfrbp/,/;$/ {
  /\.SCE(/ {
    x
    /tied/ { x; b }
    s/.*/tied/
    x
    s/\.SCE([^)]*)/.SCE(1'b1)/
  }
}
