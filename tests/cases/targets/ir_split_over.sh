# VSS drops 1.49% in the partition and 1.52% in the top, 3.01% together.
damage() {
    set_drop wedge VSS 1.49
    set_drop spitfire VSS 1.52
}
