# Tie the scan input of the first scan flop in the netlist low, which cuts its chain.
/^ *sg13g2_sdfrbp/,/;$/ {
  /\.SCD(/ {
    x
    /tied/ { x; b }
    s/.*/tied/
    x
    s/\.SCD([^)]*)/.SCD(1'b0)/
  }
}
