# The top's sign-off report has no figure for the track FIFO write.
damage() {
    edit_report spitfire "del report['figures']['bench_latency_write_core_cycles']"
}
