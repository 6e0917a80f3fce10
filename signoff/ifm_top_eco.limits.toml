kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[timing]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.port]]
name = "rfft_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rep_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 2.0

[[goal]]
figure = "bench_tile_cycles"
max = 1700

[[goal]]
figure = "die_area_um2"
max = 132500
