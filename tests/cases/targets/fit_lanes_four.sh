# The partition's layout holds four fit lanes: lane 1's cells are copied as lanes 2 and 3.
damage() {
    own wedge/final.def
    awk '{ print } /^ *- g_fit_lane\\\[1\\\]/ { for (lane = 2; lane <= 3; lane++) { copy = $0; sub(/g_fit_lane\\\[1\\\]/, "g_fit_lane\\[" lane "\\]", copy); print copy } }' \
        wedge/final.def > wedge/final.new
    mv wedge/final.new wedge/final.def
}
