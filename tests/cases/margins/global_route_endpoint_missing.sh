# The global-route slacks lose one endpoint that sign-off times, so the rule
# cannot be judged there.
damage() {
    endpoint=$(awk '$1 == "max" { print $4; exit }' global_route.txt)
    awk -v endpoint="$endpoint" '$4 != endpoint' global_route.txt > global_route.new
    mv global_route.new global_route.txt
}
