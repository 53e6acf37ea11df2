#!/bin/sh
# deliberate test bug: copies a level's results and plants one fault of each kind that the flow check must catch
set -e
source_dir=$1
target_dir=$2
rm -rf "$target_dir"
mkdir -p "$target_dir"
cp -r "$source_dir/reports" "$source_dir/logs" "$target_dir/"
sed -i 's/^setup slow: wns [-0-9.]*/setup slow: wns -0.120/' "$target_dir/reports/final.txt"
sed -i 's/^unrouted nets [0-9]*/unrouted nets 3/' "$target_dir/reports/final_checks.txt"
sed -i 's/^supply VSS connected/supply VSS open: planted/' "$target_dir/reports/final_checks.txt"
echo "Warning: There are 2 unconstrained endpoints." >> "$target_dir/reports/final_check_setup.txt"
echo "[WARNING STA-0366] port 'planted' not found." >> "$target_dir/logs/place.log"
printf 'violation type: Short\n  srcs: net1 net2\n' >> "$target_dir/reports/route_drc.rpt"
printf 'violation type: Vertical congestion\n\tsrcs: net:net1 net:net2\n\tcomment: capacity:24 usage:25 congestion:1\n' > "$target_dir/reports/route_congestion.rpt"
