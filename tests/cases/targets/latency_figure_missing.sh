# The top's sign-off report has no latency figure.
damage() {
    edit_report spitfire "del report['figures']['bench_latency_core_cycles']"
}
