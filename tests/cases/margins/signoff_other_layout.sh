# The sign-off run timed an older layout than the flow's final DEF.
damage() {
    rm signoff/layout/final.def
    head -c 4096 final.def > signoff/layout/final.def
}
