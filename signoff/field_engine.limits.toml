kind = "block"
kit = "asap7"
cells = 42000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.8

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_64x256 = 4.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"
