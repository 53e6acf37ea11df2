klayout -b -r tests/cases/decks/plant.py -rd gds_in=$1/wedge/final.gds -rd gds_out=$2/final.gds \
    -rd topcell=wedge -rd window=400,400,440,440 -rd gates=460,410,400
