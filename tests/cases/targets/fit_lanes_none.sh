# The partition's layout holds no fit lane.
damage() {
    own wedge/final.def
    sed -i 's/g_fit_lane\\\[/g_planted_lane\\[/g' wedge/final.def
}
