# Fewer of the partition's long nets correlate, and the target is not listed as open.
damage() {
    sed -i 's/^within_10_pct .*/within_10_pct 42.0/' wedge/reports/correlation.txt
    sed -i '/^rc_correlation_nets /d' pending
}
