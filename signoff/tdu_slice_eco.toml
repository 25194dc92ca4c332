# ----------------------------------------------------------------------
# tdu_slice_eco.toml  Sign-off configuration of the slice after the ECO
# ----------------------------------------------------------------------

include = ["signoff/tdu_slice_eco.targets.toml", "signoff/tdu_slice.limits.toml"]
design  = "designs/tdu_slice.json"

# The base layout that the ECO starts from, and the ECO's own folder
[vars]
base_out = "build/tdu_slice"
eco_out  = "build/tdu_slice_eco"

[files]
synth = "$base_out/1_synth.v"
odb   = "$eco_out/7_final.odb"
gds   = "$eco_out/final.gds"

[frozen]
start  = "$base_out/7_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the late change is an ECO on the routed slice: floorplan, pins, macros and clock tree stay as they are"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/tdu_slice_eco_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdu_slice_eco_shift.sdc"]

# Port budgets as in the base configuration
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.637]
output_ns = [0.0, 0.637]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Memories
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after placement"

[routing]
top_supply_layer = "M6"
