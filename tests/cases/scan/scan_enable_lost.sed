# Tie the scan enable of the first scan flop in the netlist low, so that the flop
# loads its functional input while its chain shifts.
# expect: SCAN SHIFT FAIL: 1 of
# expect: SCAN CAPTURE FAIL:
# expect: SCAN PROTOCOL PASS
/^ *sg13g2_sdfrbp/,/;$/ {
  /\.SCE(/ {
    x
    /tied/ { x; b }
    s/.*/tied/
    x
    s/\.SCE([^)]*)/.SCE(1'b0)/
  }
}
