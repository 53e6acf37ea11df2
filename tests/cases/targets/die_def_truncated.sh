# The top's DEF ends after its last component, before END COMPONENTS.
damage() {
    layout=$(readlink -f spitfire/final.def)
    rm spitfire/final.def
    sed '/^END COMPONENTS/,$d' "$layout" > spitfire/final.def
}
