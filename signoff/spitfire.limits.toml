kind = "block"
kit = "ihp-sg13g2"
cells = 16000                      # the top's own estimate

[limits]
ir_drop_pct = 1.5                  # the top's share of the 3% rail budget

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the die is filled

[timing]
max_delay_ns = 7.8                 # crossings and asynchronous inputs, within one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125                 # 128 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.2344]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 12.5                   # 80 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on both clock ports
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0                   # scan capture from the tester clock, as shift
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.0]              # link ports, against link_clk
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

# Outline at RTL freeze: the die that 62% utilization gives for the frozen
# netlist (3712.80 x 2362.50 um). It lies above the 7.0 mm2 die allocation,
# which the project tracks as its own figure.
[[goal]]
figure = "die_area_um2"
max = 8771490
