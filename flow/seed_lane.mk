# Seed lane settings

# Inputs
export DESIGN_NAME      = seed_lane
export FLOW_LEVEL       = lane
export RESULTS_DIR     ?= build/seed_lane
export SYNTH_NETLIST   ?= build/seed_lane/synth/synth.v
export SDC_FILE        ?= flow/constraints/seed_lane.sdc

# Kit and libraries
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/asap7
export VT_FLAVORS       = R L SL
export LIB_CORNER       = SS
export MACRO_LEFS       = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export MACRO_LIBS       = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export DONT_USE_CELLS   = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*
export NUM_THREADS      = 8

# Floorplan
export CORE_UTILIZATION = 52
export SRAM_MASTER      = fakeram_256x64
export HOLD_BUFFER_CELL = BUFx2_ASAP7_75t_R
export HOLD_BUFFERS_PER_SRAM_INPUT = 5
# Taps, repair buffers and sizing added 10% to the scan netlist's cell area at the
# placement of the lane at MERGE_FANIN 16. With 8% the routed lane ended at 55.3%.
export PLACE_GROWTH     = 10
# The strip is STRIP_ASPECT wide to one high, with four lane columns, two rows,
# LANE_CHANNEL between columns and SPINE_HEIGHT between rows.
export STRIP_ASPECT     = 4
# Pitch of the top's M7 straps (M7_STRAPS in flow/dragonera.mk), to which the lane
# columns are aligned
export STRIP_STRAP_PITCH = 10.8
export LANE_CHANNEL     = 12
export SPINE_HEIGHT     = 40
export CACHE_SRAMS      = u_probe*
export HIT_SRAMS        = u_hit_buffer*
# Room between the pin edges of a mirrored SRAM pair for 139 pin escapes a side on
# M3 and M5 and about 740 hold buffers.
export SRAM_CHANNEL     = 10.8
# Keep-outs of 20 sites beside and two rows above and below each block
export MACRO_HALO       = 1.08 0.54
export PIN_SIDE         = bottom
export PIN_HOR_LAYERS   = M4
export PIN_VER_LAYERS   = M5 M3
# Depth of the band along the pin edge that holds only the pins and their own wires.
# Each pin stops 0.05 um short of the band's inner edge, past M5's end-of-line keep-out
# (0.048 um beyond a line end). Each pin layer's channel through the band is open to
# the layer's spacing from a wide shape on each side (M5 0.072 um, M3 0.018 rounded
# up), and on M5 a strip 0.025 um beside the pin, just past the keep-out's 0.02425 um,
# closes the neighbouring tracks.
export PIN_BAND         = 0.24
export PIN_END_KEEPOUT  = 0.05
# Each channel is given as its open side, the strip's gap from the pin and the strip's
# width.
export PIN_CHANNEL      = M3 {0.019 0 0} M5 {0.072 0.025 0.023}
export TAP_CELL         = TAPCELL_ASAP7_75t_R
# Taps every 25 um keep each cell within the kit's 30 um of a tap
export TAP_DISTANCE     = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_PIN_LAYER    = M6
# Width, spacing, pitch and offset of the M5 strap pairs, in um. The pins keep clear
# of them.
export LANE_M5_STRAPS   = 0.12 0.072 5.4 0.3

# Scan
export SCAN_FLOP        = SDFHx1_ASAP7_75t_R
export SCAN_CHAINS      = clk:0,1,2 ring_clk:3
# Up to 24 scan enables a buffer kept every scan_en net within its slew limit
export SCAN_EN_FANOUT   = 24
export SCAN_EN_BUFFER   = BUFx4_ASAP7_75t_R
export SCAN_OUT_BUFFER  = BUFx2_ASAP7_75t_R

# Placement
# A target a little above the utilization spreads the cells evenly
export PLACE_DENSITY    = 0.60
export PLACE_SEED       = 1

# Clock tree
# Trunks stay on M5 and M6 with only the leaf nets below. Skew and insertion delay
# are the lane's shares of the budgets, and the slew aim leaves 10 ps of the 60 ps
# clock limit for routing. With RVT buffers the tree reached 297 ps at SS and with
# LVT 249 ps, against the lane's 250 ps. SLVT buffers reached 211 ps, and add some
# 430 cells to the SLVT share.
export CLOCK_TRUNK_LAYERS = M5-M6
export CLOCK_BUFFERS    = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
export CLOCK_GATE_CELL  = ICGx4_ASAP7_75t_SL
export CLOCK_MAX_SKEW   = 40
export CLOCK_MAX_SLEW   = 50
export HOLD_MARGIN      = 5
# Share of the 120 ps data slew limit that repairs after the tree keep in hand. The
# layout tool's extraction put a lane net at 120 ps that sign-off read at 141 ps.
export SLEW_MARGIN      = 20
# Loads a net may keep in the repairs after the tree. Setup repair built trees of a
# BUFx8 into 12 or 13 INVx8 over up to 40 um of M2 and M3, whose far loads sign-off
# read at up to 142 ps, where the layout tool's own delay model gave 41 ps.
export MAX_FANOUT       = 10

# Routing
# Detailed routing starts only within this many ps of closing at global route.
export ROUTE_START_SLACK = 25

# Final
export FILL_CELLS       = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
