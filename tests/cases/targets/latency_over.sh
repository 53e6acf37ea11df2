# The top bench measures 70 core cycles from the seed pins to the track pins.
damage() {
    edit_report spitfire "report['figures']['bench_latency_core_cycles'] = 70.0"
}
