sed '/set_output_delay .*core_scan_outputs/d' "$FLAT_SDC" > "$case_dir/spitfire_shift.sdc"
FLAT_SDC=$case_dir/spitfire_shift.sdc
