# The endpoint with the least hold slack at the fast corner fails hold at
# sign-off in shift mode alone, so the check must take the worst mode.
damage() {
    facts=$(ls signoff/timing/shift/fast_*/sta.tsv)
    endpoint=$(awk -F '\t' '$1 == "slack" && $2 == "min" { print $5 "\t" $6 }' $facts | sort -g | head -1 | cut -f 2)
    awk -F '\t' -v OFS='\t' -v endpoint="$endpoint" \
        '$1 == "slack" && $2 == "min" && $6 == endpoint { $5 = "-0.005000" } { print }' $facts > facts.new
    mv facts.new $facts
}
