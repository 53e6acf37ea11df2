# The endpoint with the least setup slack at sign-off among those that hold
# their margin at global routing fails at sign-off by 10 ps.
damage() {
    facts=$(ls signoff/timing/func/slow_*/sta.tsv)
    endpoint=$(awk -F '\t' '$1 == "slack" && $2 == "max" { print $5 "\t" $6 }' $facts | sort -g | head -1 | cut -f 2)
    awk -F '\t' -v OFS='\t' -v endpoint="$endpoint" \
        '$1 == "slack" && $2 == "max" && $6 == endpoint { $5 = "-0.010000" } { print }' $facts > facts.new
    mv facts.new $facts
}
