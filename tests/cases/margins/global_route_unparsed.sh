# A line of the global-route slacks has no slack.
damage() {
    echo "max slow u_combiner.step_count[0]\$_DFF_PN0_/D" >> global_route.txt
}
