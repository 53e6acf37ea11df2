# The top's die grows to 10 mm2 and the die allocation is not listed as open.
damage() {
    own spitfire/final.def
    sed -i 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 4000000 2500000 ) ;/' spitfire/final.def
    sed -i '/^die_area /d' pending
}
