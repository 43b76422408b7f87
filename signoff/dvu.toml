include = "signoff/dvu.limits.toml"
design = "designs/dvu.json"
patience = 3

[files]
synth = "build/syn/dvu/dvu.v"
def = "build/pnr/dvu/final.def"
gds = "build/pnr/dvu/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dvu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dvu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dvu_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dvu_bist.sdc"]

# Ports that the locked budgets leave open: scan at the tester's clock, and
# drivers and loads on the rest
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0, 0.35]
output_ns = [0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_R"

# Macros
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "dvu_slice"
lef = "build/pnr/dvu_slice/routed/dvu_slice.lef"
gds = "build/pnr/dvu_slice/final.gds"
lib = { slow = "build/pnr/dvu_slice/routed/dvu_slice_SS.lib", typical = "build/pnr/dvu_slice/routed/dvu_slice_TT.lib", fast = "build/pnr/dvu_slice/routed/dvu_slice_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after the floorplan"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each synchronized by two stages in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.*", "u_regs.*"]
reason = "APB request, acknowledge and busy levels cross between pclk and clk through two-stage synchronizers"
