include = "signoff/wedge.limits.toml"
design = "designs/wedge.json"
patience = 3

[files]
synth = "build/wedge/synth.v"
def = "build/wedge/final.def"
gds = "build/wedge/final.gds"

# The extra rules run on one core and take over an hour on a die of this
# size. A release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/wedge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wedge_shift.sdc"]

# Sustained fits at the full rate give the activity for power.
[power]
workload = "test=fit_rate"

# Release 1.3's power target: release 1.2's 30.16 mW less the savings that the
# plan estimates (section Release 1.3, Targets).
[[goal]]
figure = "power_mw"
max = 26.03

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# Partition port budgets. Every partition port is registered at its edge, so
# the top keeps 5.0 ns of each period and the partition the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.2, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.2, 25.6]
output_ns = [0.0, 25.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["seed_data[32]", "seed_data[33]", "seed_data[34]", "seed_data[35]", "seed_data[36]", "seed_data[43]", "seed_data[44]", "strip_data[8]", "strip_data[9]", "strip_data[10]", "strip_data[11]", "strip_data[12]", "strip_data[13]", "strip_data[14]", "strip_data[15]"]
reason = "reserved bits of the seed and strip words, and the seed's wedge field, which the top has already used to route it"
