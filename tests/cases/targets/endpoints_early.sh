# A top endpoint gains 0.300 ns from global routing to extraction.
damage() {
    sed -i 's/^largest_slack_change_ns .*/largest_slack_change_ns 0.300 at u_best_select0.planted\/D/' spitfire/reports/correlation.txt
    sed -i '/^rc_correlation_endpoints /d' pending
}
