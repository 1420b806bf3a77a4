include = "signoff/field_engine.limits.toml"
design = "designs/field_engine.json"

# The kit update's ECO (flow/field_engine/kit.mk, make field_engine-kit-eco) on the closed
# engine's routed database. Synthesis is the base's, since the RTL is unchanged.
[files]
synth = "build/field_engine/work/results/asap7/field_engine/base/1_2_yosys.v"
odb = "build/field_engine/work/results/asap7/field_engine/kit/6_final.odb"
gds = "build/field_engine/work/results/asap7/field_engine/kit/6_final.gds"

# The kit's cells at each corner, extracted with the updated rules (make kit-prepare).
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

[frozen]
start = "build/field_engine/work/results/asap7/field_engine/base/6_final.odb"
keep = ["pins", "outline"]
reason = "the kit ECO swaps and repairs cells on the closed layout; the top places four copies of this outline and pin plan"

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

# The engine's port budgets, as in signoff/field_engine.toml.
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

# ECO TARGETS
# Cells added or removed, inner cells of rebuilt gates included, against the placed cells;
# make kit-update-check splits the swaps from resizing exactly.
[[goal]]
figure = "kit_added_removed_pct"
value = "100.0 * (cells_added + cells_removed) / placed_cells"
max = 5.0

