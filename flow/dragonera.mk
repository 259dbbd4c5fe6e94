# Top level settings

# Inputs
export DESIGN_NAME      = dragonera
export FLOW_LEVEL       = top
export RESULTS_DIR     ?= build/dragonera
export SYNTH_NETLIST   ?= build/dragonera/synth/synth.v
export SDC_FILE        ?= flow/constraints/dragonera.sdc
export LANE_RESULTS    ?= build/seed_lane

# Kit and libraries
# The lanes come in as blocks, from the abstract and slow timing view that the
# lane's placement wrote.
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export VT_FLAVORS       = R L SL
export LIB_CORNER       = SS
export MACRO_LEFS       = $(LANE_RESULTS)/abstract/seed_lane.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(LANE_RESULTS)/abstract/seed_lane_SS.lib
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*
export NUM_THREADS      = 8

# Floorplan
export LANE_CHANNEL     = 12
export SPINE_HEIGHT     = 40
# Keep-outs of 20 sites beside and two rows above and below each block
export MACRO_HALO       = 1.08 0.54
# Pins at the west and east ends stay on M4, because M6 pins there met the M6 straps
export PIN_HOR_LAYERS   = M4
export PIN_VER_LAYERS   = M7
export TAP_CELL         = TAPCELL_ASAP7_75t_R
# Taps every 25 um keep each cell within the kit's 30 um of a tap
export TAP_DISTANCE     = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_PIN_LAYER    = M9
# Width, spacing, pitch and offset of the M7 strap pairs, in um, over the lanes and
# the rest of the strip. The pin placement keeps clear of them.
export M7_STRAPS        = 0.544 0.224 10.8 1.0

# Scan
export SCAN_FLOP        = SDFHx1_ASAP7_75t_R
export SCAN_CHAINS      = clk:32,33,34 ring_clk:35
# Up to 24 scan enables a buffer kept every scan_en net within its slew limit
export SCAN_EN_FANOUT   = 24
export SCAN_EN_BUFFER   = BUFx4_ASAP7_75t_R
export SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_R

# Placement
# Constant outputs drive their M7 wire across a lane, like the other outputs
export CONSTANT_PORT_BUFFER = BUFx6f_ASAP7_75t_R
# A target a little above the utilization spreads the cells evenly
export PLACE_DENSITY    = 0.60
export PLACE_SEED       = 1

# Clock tree
# flow/scripts/clock_spine.tcl lays the clk trunk and H-tree on M7 and M6 and the
# ring_clk spine on M6, and the trees below them stay on M6 and M7 above their leaf
# nets. The skew limit is the top's share to the lane pins.
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_BUFFERS    = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
# Buffers of the hand-laid trunks. On legs of about 100 um BUFx12f is the fastest, and
# the clk trunk takes BUFx16f so that ring_clk, whose lane pins lie farther from its
# port, reaches each lane no more than 60 ps after clk.
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_RING_BUFFER = BUFx12f_ASAP7_75t_SL
# Depth of the clk trunk's first buffer below the north edge, in um, so that neither the
# wire from the port nor the trunk below it is longer than about 105 um
export CLOCK_ENTRY_DEPTH = 50
# Longest leg of the ring_clk spine, in um
export CLOCK_RING_LEG   = 105
# Least distance between two input pins of one trunk net in a row, in um
export TRUNK_PIN_GAP    = 1.0
export CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_SL
export CLOCK_MAX_SKEW   = 20
export CLOCK_MAX_SLEW   = 50
# Longest edge of the built trees, in um, which keeps each of their clock pins within
# the 60 ps clock-path limit in OpenRCX
export CLOCK_BUFFER_DISTANCE = 100
export HOLD_MARGIN      = 5
# Share of the 120 ps data slew limit that repairs after the tree keep in hand. The
# layout tool's extraction put a lane net at 120 ps that sign-off read at 141 ps.
export SLEW_MARGIN      = 20
# Lane clock pins that arrive this many ps after the earliest one move up a level
export LANE_PIN_SPREAD  = 10

# Routing
# Detailed routing starts only within this many ps of closing at global route.
export ROUTE_START_SLACK = 25

# Final
export FILL_CELLS       = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
