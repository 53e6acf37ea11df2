# The cluster unit's clock gates are gone from the partition's layout.
damage() {
    own wedge/final.def
    sed -i '/^ *- u_cluster\..*u_clock_gate\.u_cell sg13g2_slgcp_/d' wedge/final.def
}
