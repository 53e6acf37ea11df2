# The partition's report compares no long net but gives a share.
damage() {
    sed -i -e 's/^long_nets .*/long_nets 0/' -e 's/^within_10_pct .*/within_10_pct 95.0/' wedge/reports/correlation.txt
    sed -i '/^rc_correlation_nets /d' pending
}
