klayout -b -r tests/cases/decks/plant.py -rd gds_in=none -rd gds_out=$2/final.gds \
    -rd topcell=wedge -rd window=none -rd gates=20,10,240
cat > $2/allowed.toml <<'END'
[[marker]]
deck = "antenna"
level = "wedge"
rule = "Ant.b_*"
box = [0, 0, 40, 40]
max_ratio = 220
reason = "planted gate within the allowance of 220"
END
