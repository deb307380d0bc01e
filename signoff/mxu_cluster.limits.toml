kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["noc_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# static drop at 1 x virus power: 3% at 1.25 x is 2.4% at 1 x, of which the top has 1.6%
[limits]
ir_drop_pct = 1.6

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 3.5, fakeram_256x64 = 2.2 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_group_cycles"
max = 40
