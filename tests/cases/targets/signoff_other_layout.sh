# The top's sign-off run judged another final DEF than the build holds.
damage() {
    edit_report spitfire "report['inputs']['build/spitfire/final.def'] = '0' * 64"
}
