# The partition's filled layout under the kit's extra DRC rules, which the
# sign-off configuration leaves out at this die size. Run with --only drc, and
# with -D build=FOLDER for a build other than build/.
include = "signoff/wedge.limits.toml"
name = "wedge-extra-rules"
design = "designs/wedge.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/wedge/synth.v"
def = "$build/wedge/final.def"
gds = "$build/wedge/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
