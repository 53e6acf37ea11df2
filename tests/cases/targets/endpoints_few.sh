# The partition's report compares 150 of its 200 worst endpoints.
damage() {
    sed -i 's/^endpoints .*/endpoints 150/' wedge/reports/correlation.txt
    sed -i '/^rc_correlation_endpoints /d' pending
}
