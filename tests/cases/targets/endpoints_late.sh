# A partition endpoint loses 0.312 ns from global routing to extraction.
damage() {
    sed -i 's/^largest_slack_change_ns .*/largest_slack_change_ns -0.312 at u_combiner.planted\/D/' wedge/reports/correlation.txt
    sed -i '/^rc_correlation_endpoints /d' pending
}
