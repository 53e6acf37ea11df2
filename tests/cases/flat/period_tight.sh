sed 's/-period 40.0/-period 12.0/' "$FLAT_SDC" > "$case_dir/spitfire_shift.sdc"
FLAT_SDC=$case_dir/spitfire_shift.sdc
