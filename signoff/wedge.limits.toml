kind = "block"
kit = "ihp-sg13g2"
cells = 28000                      # the partition's estimate

[limits]
ir_drop_pct = 1.5                  # the partition's share of the 3% rail budget

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125                 # 128 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.2344]    # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 1.2]

[[goal]]
figure = "bench_cycles_per_1000_fits"
max = 3000                         # one combination every three cycles

[[goal]]
figure = "bench_cycles_per_1000_strips"
max = 1000                         # one strip word every cycle
