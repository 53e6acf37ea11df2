# A don't-use entry loses its reason.
damage() {
    sed -i '2s/\t[^\t]*$/\tpads/' tech/dont_use.tsv
}
