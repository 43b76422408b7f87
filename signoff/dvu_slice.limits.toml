# Zealandia-DVU slice (dvu_slice), hardened once and placed four times.
# Targets at SS 0.63 V 100 C with 5% OCV; hold also at FF.
kind = "block"
kit = "asap7"
cells = 124000                   # ceiling: twice the planned 62,000 cells of one slice

[limits]
ir_drop_pct = 1.0                # the slice's share of the 3% static drop; the top has 2.0

[routing]
top_layer = "M6"                 # partitions route on M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.952                # 1.05 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0                 # scan shift at 100 MHz; capture at the same clock
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 162.432 x 112.32 um, the die that gives the partition 64% utilization
[[goal]]
figure = "die_area_um2"
max = 18300

# Static IR drop at the requirement's SRAM power: 4 mW per 128x64 bank and 7 mW per 256x128 watch bitmap (estimates)
[power]
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram_256x128 = 7.0
