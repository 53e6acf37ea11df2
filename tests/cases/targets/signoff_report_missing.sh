# The top has no sign-off report.
damage() {
    rm signoff/spitfire/report.json
}
