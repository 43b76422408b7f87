# dvu_slice flow settings, by stage

export DESIGN_NAME = dvu_slice
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Floorplan
export CORE_UTILIZATION = 64
# Outline frozen with the RTL (width and height of the die in um). The script still sizes
# the die from the cells and reports the difference.
export SLICE_DIE = 162.432 112.320
export TOP_SPINE_WIDTH = 40.014
export TOP_CHANNEL_WIDTH = 11.88
export PLACE_SITE = asap7sc7p5t
export MACRO_PLACE_HALO = 2.16 1.08
export MACRO_CHANNEL = 6.48
export TAPCELL_DISTANCE = 25
export IO_PLACER_H = M4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Scan
export SCAN_CHAINS = 10
export SCAN_CHAIN_LIMIT = 1500
# Chains of their own for flops of a second clock: port and chain count
export SCAN_CLOCK_CHAINS = 
export SCAN_LEAF_SIZE = 32
export SCAN_NO_CHAIN_END = *stage1*
# Scan enable root, chain and leaf buffers
export SCAN_BUFFERS = BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R

# Placement and repair
# Clock inverters are left to the clock tree
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* CKINVDC*
export PLACE_DENSITY = 0.70
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0

# Clock tree
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
# Slew aim at the register clock pins, in ps. The tree builder's estimate of 45 ps became
# 67 ps at TT on routed wires, over the 60 ps limit, so the aim is taken down by that ratio.
export CTS_MAX_SLEW = 40
# Latest sink at SS on estimated wires, at the slice's limit. Root buffers come in steps
# of about 24 ps, and routing took the latest sink 8 ps lower than the estimate.
export CTS_INSERTION = 300
export CTS_PAD_BUFFER = BUFx4_ASAP7_75t_L
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# Setup slack kept in hand for routing
export CTS_SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5

# Routing
export GRT_SETUP_SLACK_MARGIN = 10
# Least setup slack at SS, in ps, with which detailed routing is started
export ROUTE_SETUP_FLOOR = -15

# Clock slew ECO on the routed database
# Sign-off holds clock pins to 60 ps at TT, and read 0.5 ps less than the flow on the worst
# pin of T3. An aim of 55 ps also took four leaves of 56 to 58 ps, one of which clocks an
# SRAM, and its earlier clock cost that SRAM's data input 15 ps of setup at SS.
export ECO_CLOCK_SLEW = 58
export ECO_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                           BUFx16f_ASAP7_75t_L

# Finishing
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
