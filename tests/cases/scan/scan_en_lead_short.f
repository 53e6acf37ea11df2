# Change scan_en 4 ns after the falling edge, inside one core cycle of the edge.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE PASS
# expect: SCAN PROTOCOL FAIL
+scan_en_lead=4
