# A don't-use line has two fields.
damage() {
    printf 'sg13g2_planted\tall\n' >> tech/dont_use.tsv
}
