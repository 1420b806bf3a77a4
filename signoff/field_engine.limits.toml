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

# Outline at RTL freeze: 225.18 x 129.87 um, the core at 52% utilization of the synthesized
# cells and macros, rounded up to whole rows, with its margin.
[[goal]]
figure = "die_area_um2"
max = 29244.2
