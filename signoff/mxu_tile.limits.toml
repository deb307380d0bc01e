kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# static drop at 1 x virus power: 3% at 1.25 x is 2.4% at 1 x, of which the tile has 0.8%
[limits]
ir_drop_pct = 0.8

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.5, fakeram_256x64 = 2.2 }

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[goal]]
figure = "bench_group_cycles"
max = 40

# 2:1 outline at 53% placed utilization, as sized from the netlist frozen at RTL freeze:
# 207.41 x 105.84 um of die (21,953 um2), with 1% for row rounding and a later fix
[[goal]]
figure = "die_area_um2"
max = 22200
