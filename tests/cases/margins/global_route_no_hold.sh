# The layout session wrote no hold slack at the fast corner.
damage() {
    grep -v '^min fast ' global_route.txt > global_route.new
    mv global_route.new global_route.txt
}
