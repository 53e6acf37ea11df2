# The partition's share of long nets is not a number.
damage() {
    sed -i 's/^within_10_pct .*/within_10_pct n\/a/' wedge/reports/correlation.txt
}
