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

# Power
# Each bump is a 16 um pad on its rail's M9 strap, so the strap is fed at points 4 um
# apart under the pad: VDD bumps at (25 + 50i, 25 + 50j), VSS at (50 + 50i, 50 + 50j)
[power]
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0], ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0], ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0], ["M9", 25.0, 167.0], ["M9", 25.0, 171.0], ["M9", 25.0, 175.0], ["M9", 25.0, 179.0], ["M9", 25.0, 183.0], ["M9", 25.0, 217.0], ["M9", 25.0, 221.0], ["M9", 25.0, 225.0],
    ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0], ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0], ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0], ["M9", 75.0, 167.0], ["M9", 75.0, 171.0], ["M9", 75.0, 175.0], ["M9", 75.0, 179.0], ["M9", 75.0, 183.0], ["M9", 75.0, 217.0], ["M9", 75.0, 221.0], ["M9", 75.0, 225.0],
    ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0], ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0], ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0], ["M9", 125.0, 167.0], ["M9", 125.0, 171.0], ["M9", 125.0, 175.0], ["M9", 125.0, 179.0], ["M9", 125.0, 183.0], ["M9", 125.0, 217.0], ["M9", 125.0, 221.0], ["M9", 125.0, 225.0],
    ["M9", 175.0, 25.0], ["M9", 175.0, 29.0], ["M9", 175.0, 33.0], ["M9", 175.0, 67.0], ["M9", 175.0, 71.0], ["M9", 175.0, 75.0], ["M9", 175.0, 79.0], ["M9", 175.0, 83.0], ["M9", 175.0, 117.0], ["M9", 175.0, 121.0], ["M9", 175.0, 125.0], ["M9", 175.0, 129.0], ["M9", 175.0, 133.0], ["M9", 175.0, 167.0], ["M9", 175.0, 171.0], ["M9", 175.0, 175.0], ["M9", 175.0, 179.0], ["M9", 175.0, 183.0], ["M9", 175.0, 217.0], ["M9", 175.0, 221.0], ["M9", 175.0, 225.0],
    ["M9", 225.0, 25.0], ["M9", 225.0, 29.0], ["M9", 225.0, 33.0], ["M9", 225.0, 67.0], ["M9", 225.0, 71.0], ["M9", 225.0, 75.0], ["M9", 225.0, 79.0], ["M9", 225.0, 83.0], ["M9", 225.0, 117.0], ["M9", 225.0, 121.0], ["M9", 225.0, 125.0], ["M9", 225.0, 129.0], ["M9", 225.0, 133.0], ["M9", 225.0, 167.0], ["M9", 225.0, 171.0], ["M9", 225.0, 175.0], ["M9", 225.0, 179.0], ["M9", 225.0, 183.0], ["M9", 225.0, 217.0], ["M9", 225.0, 221.0], ["M9", 225.0, 225.0],
    ["M9", 275.0, 25.0], ["M9", 275.0, 29.0], ["M9", 275.0, 33.0], ["M9", 275.0, 67.0], ["M9", 275.0, 71.0], ["M9", 275.0, 75.0], ["M9", 275.0, 79.0], ["M9", 275.0, 83.0], ["M9", 275.0, 117.0], ["M9", 275.0, 121.0], ["M9", 275.0, 125.0], ["M9", 275.0, 129.0], ["M9", 275.0, 133.0], ["M9", 275.0, 167.0], ["M9", 275.0, 171.0], ["M9", 275.0, 175.0], ["M9", 275.0, 179.0], ["M9", 275.0, 183.0], ["M9", 275.0, 217.0], ["M9", 275.0, 221.0], ["M9", 275.0, 225.0],
    ["M9", 325.0, 25.0], ["M9", 325.0, 29.0], ["M9", 325.0, 33.0], ["M9", 325.0, 67.0], ["M9", 325.0, 71.0], ["M9", 325.0, 75.0], ["M9", 325.0, 79.0], ["M9", 325.0, 83.0], ["M9", 325.0, 117.0], ["M9", 325.0, 121.0], ["M9", 325.0, 125.0], ["M9", 325.0, 129.0], ["M9", 325.0, 133.0], ["M9", 325.0, 167.0], ["M9", 325.0, 171.0], ["M9", 325.0, 175.0], ["M9", 325.0, 179.0], ["M9", 325.0, 183.0], ["M9", 325.0, 217.0], ["M9", 325.0, 221.0], ["M9", 325.0, 225.0],
]
sources.VSS = [
    ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0], ["M9", 50.0, 92.0], ["M9", 50.0, 96.0], ["M9", 50.0, 100.0], ["M9", 50.0, 104.0], ["M9", 50.0, 108.0], ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0], ["M9", 50.0, 154.0], ["M9", 50.0, 158.0], ["M9", 50.0, 192.0], ["M9", 50.0, 196.0], ["M9", 50.0, 200.0],
    ["M9", 100.0, 50.0], ["M9", 100.0, 54.0], ["M9", 100.0, 58.0], ["M9", 100.0, 92.0], ["M9", 100.0, 96.0], ["M9", 100.0, 100.0], ["M9", 100.0, 104.0], ["M9", 100.0, 108.0], ["M9", 100.0, 142.0], ["M9", 100.0, 146.0], ["M9", 100.0, 150.0], ["M9", 100.0, 154.0], ["M9", 100.0, 158.0], ["M9", 100.0, 192.0], ["M9", 100.0, 196.0], ["M9", 100.0, 200.0],
    ["M9", 150.0, 50.0], ["M9", 150.0, 54.0], ["M9", 150.0, 58.0], ["M9", 150.0, 92.0], ["M9", 150.0, 96.0], ["M9", 150.0, 100.0], ["M9", 150.0, 104.0], ["M9", 150.0, 108.0], ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0], ["M9", 150.0, 192.0], ["M9", 150.0, 196.0], ["M9", 150.0, 200.0],
    ["M9", 200.0, 50.0], ["M9", 200.0, 54.0], ["M9", 200.0, 58.0], ["M9", 200.0, 92.0], ["M9", 200.0, 96.0], ["M9", 200.0, 100.0], ["M9", 200.0, 104.0], ["M9", 200.0, 108.0], ["M9", 200.0, 142.0], ["M9", 200.0, 146.0], ["M9", 200.0, 150.0], ["M9", 200.0, 154.0], ["M9", 200.0, 158.0], ["M9", 200.0, 192.0], ["M9", 200.0, 196.0], ["M9", 200.0, 200.0],
    ["M9", 250.0, 50.0], ["M9", 250.0, 54.0], ["M9", 250.0, 58.0], ["M9", 250.0, 92.0], ["M9", 250.0, 96.0], ["M9", 250.0, 100.0], ["M9", 250.0, 104.0], ["M9", 250.0, 108.0], ["M9", 250.0, 142.0], ["M9", 250.0, 146.0], ["M9", 250.0, 150.0], ["M9", 250.0, 154.0], ["M9", 250.0, 158.0], ["M9", 250.0, 192.0], ["M9", 250.0, 196.0], ["M9", 250.0, 200.0],
    ["M9", 300.0, 50.0], ["M9", 300.0, 54.0], ["M9", 300.0, 58.0], ["M9", 300.0, 92.0], ["M9", 300.0, 96.0], ["M9", 300.0, 100.0], ["M9", 300.0, 104.0], ["M9", 300.0, 108.0], ["M9", 300.0, 142.0], ["M9", 300.0, 146.0], ["M9", 300.0, 150.0], ["M9", 300.0, 154.0], ["M9", 300.0, 158.0], ["M9", 300.0, 192.0], ["M9", 300.0, 196.0], ["M9", 300.0, 200.0],
    ["M9", 350.0, 50.0], ["M9", 350.0, 54.0], ["M9", 350.0, 58.0], ["M9", 350.0, 92.0], ["M9", 350.0, 96.0], ["M9", 350.0, 100.0], ["M9", 350.0, 104.0], ["M9", 350.0, 108.0], ["M9", 350.0, 142.0], ["M9", 350.0, 146.0], ["M9", 350.0, 150.0], ["M9", 350.0, 154.0], ["M9", 350.0, 158.0], ["M9", 350.0, 192.0], ["M9", 350.0, 196.0], ["M9", 350.0, 200.0],
]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB accesses are word aligned, so the two low address bits are never decoded"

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
gated_by = ["u_apb.*", "u_ingress.*", "u_egress.*", "u_regs.*", "refetch_ready", "grant_ready"]
reason = "asynchronous reset pins, each synchronized by two stages in its own domain; the port registers close from the settled second stage and a third stage resets the logic behind them, so each port register is a load of a settled stage and its own logic enables it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb.u_core_pin_sync.stage1", "u_apb.u_core_reset_sync.stage1"]
modes = ["capture"]
reason = "in test the bypass hands rst_n straight to the clk flops, and it reaches the pclk side only through the APB block's two synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage3_n"]
to = ["u_apb.u_core_reset_sync.stage1"]
reason = "the synchronized core reset is seen on pclk through two more stages, so that an access waits while the core leaves reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.ack", "u_apb.busy"]
reason = "APB request, acknowledge and busy levels cross between pclk and clk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_addr*", "u_apb.request_wdata*", "u_apb.request_write", "u_apb.answer_rdata*", "u_apb.answer_err"]
reason = "request words are held on pclk until the synchronized acknowledge, and answer words on clk until the synchronized request drops, so each is taken on an enable from a synchronizer of its own domain"
