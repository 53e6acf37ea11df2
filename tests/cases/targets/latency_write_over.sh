# The top bench puts the track FIFO write 49 core cycles after the seed pins.
damage() {
    edit_report spitfire "report['figures']['bench_latency_write_core_cycles'] = 49.0"
}
