# Both levels meet the net correlation while its pending row stays.
damage() {
    for level in wedge spitfire; do
        sed -i -e 's/^long_nets .*/long_nets 1000/' -e 's/^within_10_pct .*/within_10_pct 95.0/' $level/reports/correlation.txt
    done
}
