# The top has no correlation report.
damage() {
    rm spitfire/reports/correlation.txt
}
