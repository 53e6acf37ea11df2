# Release the reset pins 20 ns before the first shift edge, short of the
# shift period that the untimed test-mode reset path is given.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE PASS
# expect: SCAN PROTOCOL FAIL
+scan_reset_gap=20
