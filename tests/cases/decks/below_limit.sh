klayout -b -r tests/cases/decks/plant.py -rd gds_in=none -rd gds_out=$2/final.gds \
    -rd topcell=wedge -rd window=none -rd gates=20,10,150
