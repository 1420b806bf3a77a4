include = "signoff/field_engine.limits.toml"
design = "designs/field_engine.json"

[files]
synth = "build/field_engine/work/results/asap7/field_engine/base/1_2_yosys.v"
odb = "build/field_engine/work/results/asap7/field_engine/base/6_final.odb"
gds = "build/field_engine/work/results/asap7/field_engine/base/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# The top's action SRAM, which the engine's bench needs around it.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/field_engine/field_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/field_engine/field_engine.sdc"]

# Every engine port is a register on both sides of the boundary. In func the top keeps
# 600 ps ahead of an input pin and 450 ps behind an output pin, which leaves the engine
# 370 ps from an input to its register and 520 ps from a vector register to its pin.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
