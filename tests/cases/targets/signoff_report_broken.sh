# The partition's sign-off report ends halfway.
damage() {
    head -c 20000 signoff/wedge/report.json > signoff/wedge/report.part
    mv signoff/wedge/report.part signoff/wedge/report.json
}
