# The top's filled layout, partitions included, under the kit's extra DRC
# rules, which the sign-off configuration leaves out at this die size. Run
# with --only drc, and with -D build=FOLDER for a build other than build/.
include = "signoff/spitfire.limits.toml"
name = "spitfire-extra-rules"
design = "designs/spitfire.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/spitfire/synth.v"
def = "$build/spitfire/final.def"
gds = "$build/spitfire/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "wedge"
lef = "$build/wedge/wedge.lef"
gds = "$build/wedge/final.gds"
lib = { slow = "$build/wedge/wedge_slow.lib", typical = "$build/wedge/wedge_typ.lib", fast = "$build/wedge/wedge_fast.lib" }
