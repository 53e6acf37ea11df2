# Hold the reset pins low through each capture pulse. The flops with an
# asynchronous clear then unload zeros where their D pins said otherwise.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE FAIL:
# expect: SCAN PROTOCOL FAIL
+scan_capture_reset=0
