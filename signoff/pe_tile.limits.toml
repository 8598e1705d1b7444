kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.17647
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[goal]]
figure = "bench_macs_per_cycle"
min = 4

# Outline frozen with the RTL: near-square at 58% starting utilization of the scan netlist.
[[goal]]
figure = "die_area_um2"
max = 19220
