include = ["signoff/spitfire.limits.toml", "signoff/spitfire.power.toml"]
design = "designs/spitfire.json"
patience = 4

[files]
synth = "build/spitfire/synth.v"
def = "build/spitfire/final.def"
gds = "build/spitfire/final.gds"

# The extra rules run on one core and take over an hour on a die of this
# size. A release over 10,000 cells leaves them out as well.
[decks]
extra_rules = false

# Release 1.3's power target for the top's own share. The partitions enter
# only macro_power_mw, so the share is the sum of the other three figures:
# release 1.2's 17.24 mW less the savings that the plan estimates.
[[goal]]
figure = "own_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 12.00

[[mode]]
name = "func"
sdc = ["constraints/spitfire_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spitfire_shift.sdc"]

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
lef = "build/wedge/wedge.lef"
gds = "build/wedge/final.gds"
lib = { slow = "build/wedge/wedge_slow.lib", typical = "build/wedge/wedge_typ.lib", fast = "build/wedge/wedge_fast.lib" }

# Shift budget of the ports that are not scan ports. The link pins are quiet
# during shift, and 10 ns matches the scan ports of the specification.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# CLOCK-DOMAIN CROSSINGS
# link_clk and core_clk are asynchronous. Every crossing goes through one of the
# four link receive FIFOs or the track FIFO, or is a reset pin.
[[crossing]]
scheme = "synchroniser"
from = ["u_link_rx_seed.u_fifo.read_bin[3]", "u_link_rx_seed.u_fifo.read_gray_low", "u_link_rx_seed.u_fifo.write_bin[3]", "u_link_rx_seed.u_fifo.write_gray_low", "u_link_rx_strip*.u_fifo.read_bin[3]", "u_link_rx_strip*.u_fifo.read_gray_low", "u_link_rx_strip*.u_fifo.write_bin[3]", "u_link_rx_strip*.u_fifo.write_gray_low", "u_track_fifo.read_bin[8]", "u_track_fifo.read_gray_low", "u_track_fifo.write_bin[8]", "u_track_fifo.write_gray_low"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers; the top bit of each Gray pointer is the binary pointer's top bit"

[[crossing]]
scheme = "qualified"
from = ["u_link_rx_strip*.u_fifo.g_word[*].word", "u_link_rx_seed.u_fifo.g_word[*].word"]
reason = "FIFO words are read only once the synchronized write pointer has passed them, and are not written again until the synchronized read pointer has"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
modes = ["func"]
reason = "the link reset pin asserts and releases through a synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset pin asserts and releases through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"
