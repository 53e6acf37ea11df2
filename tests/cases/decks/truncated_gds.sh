head -c 1000000 $1/wedge/final.gds > $2/final.gds
