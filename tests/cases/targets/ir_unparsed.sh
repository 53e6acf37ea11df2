# The partition's VDD drop is not a number.
damage() {
    set_drop wedge VDD n/a
}
