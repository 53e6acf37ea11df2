# Pulse the clock twice in each capture, which the protocol allows once.
# expect: SCAN SHIFT PASS
# expect: SCAN CAPTURE PASS
# expect: SCAN PROTOCOL FAIL
+scan_capture_pulses=2
