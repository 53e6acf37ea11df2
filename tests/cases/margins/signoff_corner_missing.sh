# The sign-off run lacks the fast corner of shift mode.
damage() {
    rm signoff/timing/shift/fast_*/sta.tsv
}
