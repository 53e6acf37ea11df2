# Let the clock rise 35 ns after each change of scan_en, short of the 5 core
# cycles of the multicycle.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE PASS
# expect: SCAN PROTOCOL FAIL
+scan_en_gap=35
