damage() {
    rm -f "$FLAT_OUT/clocks.txt"
}
