# The top's die shrinks inside the allocation while its pending row stays.
damage() {
    own spitfire/final.def
    sed -i 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;/' spitfire/final.def
}
