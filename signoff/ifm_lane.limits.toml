kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.7

[timing]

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

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0

[[goal]]
figure = "die_area_um2"
max = 21200
