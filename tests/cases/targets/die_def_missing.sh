# The top has no final DEF.
damage() {
    rm spitfire/final.def
}
