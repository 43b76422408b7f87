# dvu flow settings, by stage

export DESIGN_NAME = dvu
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The slice is read as a hardened block, from its own flow's abstract
export SLICE_DIR ?= build/pnr/dvu_slice
export SLICE_LEF ?= $(SLICE_DIR)/dvu_slice.lef

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
export PLACE_SITE = asap7sc7p5t
export TOP_UTILIZATION = 64
# Cell growth from the scan netlist to the placed design, as measured in the first real run
export PLACE_GROWTH = 12
export CHANNEL_HEIGHT = 11.88
export MACRO_PLACE_HALO = 1.08 0.54
export MOUTH_LENGTH = 12
export TAPCELL_DISTANCE = 25
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Pins
export IO_PLACER_H = M4
export IO_PLACER_V = M3
export CLOCK_PIN_LAYER = M7
export CLOCK_PIN_X = 2.5

# Routing layers: top signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TRUNK_LAYERS = M6-M7

# Clock trunk
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export TRUNK_REPEATER_SPACING = 62

# Power grid
export BUMP_PITCH = 50

# Scan
export SCAN_CHAINS = 6
export SCAN_CHAIN_LIMIT = 1500
# Chains of their own for flops of a second clock: port and chain count
export SCAN_CLOCK_CHAINS = pclk 1
export SCAN_LEAF_SIZE = 32
export SCAN_NO_CHAIN_END = *stage1*
export SCAN_BUFFERS = BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R

# Placement and repair
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export PLACE_DENSITY = 0.66
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
