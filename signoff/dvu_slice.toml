include = "signoff/dvu_slice.limits.toml"
design = "designs/dvu_slice.json"

[files]
synth = "build/syn/dvu_slice/dvu_slice.v"
def = "build/pnr/dvu_slice/final.def"
gds = "build/pnr/dvu_slice/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dvu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvu_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dvu_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dvu_slice_bist.sdc"]

# Port budgets: every slice port is registered on both sides, so each side
# gets a plain share of the period
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"
