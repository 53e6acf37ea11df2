awk '/^\*D_NET/ { nets++; drop = nets % 50 == 0 } !drop { print } /^\*END/ { drop = 0 }' \
    "$FLAT_BLOCK_SPEF" > "$case_dir/wedge.spef"
FLAT_BLOCK_SPEF=$case_dir/wedge.spef
