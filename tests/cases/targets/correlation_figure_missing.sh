# The top's report lacks the largest slack change.
damage() {
    sed -i '/^largest_slack_change_ns /d' spitfire/reports/correlation.txt
}
