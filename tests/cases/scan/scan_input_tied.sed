# Tie the scan input of the first scan flop in the netlist low, which cuts its chain.
# expect: SCAN SHIFT FAIL: 1 of
# expect: SCAN CAPTURE FAIL:
# expect: SCAN PROTOCOL PASS
/^ *sg13g2_sdfrbp/,/;$/ {
  /\.SCD(/ {
    x
    /tied/ { x; b }
    s/.*/tied/
    x
    s/\.SCD([^)]*)/.SCD(1'b0)/
  }
}
