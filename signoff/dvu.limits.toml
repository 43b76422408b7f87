# Zealandia-DVU top (dvu), with four dvu_slice partitions.
# Targets at SS 0.63 V 100 C with 5% OCV; hold also at FF.
kind = "block"
kit = "asap7"
cells = 60000                    # ceiling: twice the planned 30,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% static drop; each slice has 1.0

[routing]
top_layer = "M7"                 # top signals up to M7
top_supply_layer = "M9"          # M8 and M9 carry power only

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.952                # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 5.0                  # APB at 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0                 # scan shift at 100 MHz; capture at the same clock
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface
[[timing.port]]
name = "snoop_*"                 # coherence agent, west edge
modes = ["func", "bist"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "refetch_*"               # coherence agent, west edge
modes = ["func", "bist"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "grant_*"                 # transmit scheduler, across the die on the east edge
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"                   # APB3 on pclk, south edge
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput: one grant a cycle with the planned four engines per slice, in every
# sustained run that prints FIGURE grants_per_kcycle
[[goal]]
figure = "bench_min_grants_per_kcycle"
min = 980

# Outline at RTL freeze: four slices at 64% utilization, 12 um channels and the spine, about 1.56:1
[[goal]]
figure = "die_area_um2"
max = 87500

# Static IR drop at the requirement's SRAM power: 4 mW per 256x32 or 256x64 table (estimates)
[power]
macro_mw.fakeram7_256x32 = 4.0
macro_mw.fakeram_256x64 = 4.0
