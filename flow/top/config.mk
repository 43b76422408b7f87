# dvu flow settings, by stage

export DESIGN_NAME = dvu
export PLATFORM = asap7
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# The slice is read as a hardened block, from the views of its routed layout, so that
# the top's tree balances against the slice's real insertion
export SLICE_DIR ?= build/pnr/dvu_slice
export SLICE_VIEWS ?= $(SLICE_DIR)/routed
export SLICE_LEF ?= $(SLICE_VIEWS)/dvu_slice.lef

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
export PLACE_SITE = asap7sc7p5t
export TOP_UTILIZATION = 64
# Spine width frozen with the RTL, in um. The script still sizes it from the cells and
# reports the difference.
export TOP_SPINE = 43.956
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
export CLOCK_TREE_LAYERS = M4-M7

# Clock trunk
export TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export TRUNK_REPEATER_SPACING = 62

# Power grid, sized in the specification (Power grid)
export BUMP_PITCH = 50
export M8_STRAP_PITCH = 6.0
export M9_STRAPS_PER_BUMP = 7
export SLICE_M7_PITCH = 2.16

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

# Clock tree
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 40
export CTS_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CTS_GATE_BUFFER = BUFx8_ASAP7_75t_L
export CTS_GATE_BUFFER_OFFSET = 2.0
export CTS_GATE_REACH = 40
export CTS_GATE_TRIALS = 6
export PORT_BUFFER = BUFx2_ASAP7_75t_R
# The tree stage's setup repair aims at no margin. It started 9.4 ps short on grant_ready into
# the grant port's output stage on the layout of commit 7c7b6ac, and a repair that ends short of
# its aim is taken back whole, with the 1.4% of cell area that it saves. The repair on the global
# routes keeps its own margin (below).
export CTS_SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Clock budget, flat from the clk pin, in ps at SS
export CLOCK_TOP_SHARE = 300
export CLOCK_FLAT_INSERTION = 650
export CLOCK_FLAT_SKEW = 120
export CLOCK_TOP_TO_SLICE_MEAN = 40
export CLOCK_SLICE_PIN_SKEW = 30

# Routing
# Setup at SS fell by 9 ps from the global routes to extracted wires on the layout of commit
# 8d4b55c (+5.9 to -3.2 ps, on grant_ready into the grant port's output stage), and the repair
# stops short of its margin, so it aims at 40 ps (+25.3 on the global routes, +14.6 extracted)
export GRT_SETUP_SLACK_MARGIN = 40
# Hold at FF fell by 8.6 ps from the global routes to extracted wires, so the repair on the
# global routes keeps 15 ps where the clock tree stage keeps 5
export GRT_HOLD_SLACK_MARGIN = 15
export ROUTE_SETUP_FLOOR = -15
# Taper allowed on a trunk net's M6 and M7, in um, for the wire's last step into a pin
export TRUNK_TAPER_ALLOWANCE = 1.0

# Finishing
export FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
