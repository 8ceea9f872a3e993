# cvu_tile layout settings for OpenROAD-flow-scripts

export PLATFORM = asap7
export DESIGN_NAME = cvu_tile
export DESIGN_NICKNAME = cvu_tile
TILE_FLOW = $(PROJECT_ROOT)/flow/tile
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Libraries and corners
# RVT comes first, so flops and clock buffers are RVT, and repair may use LVT and SLVT.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Constraints
# The flow times functional mode with mbist_mode and scan_en free (see the SDC).
export SDC_FILE = $(PROJECT_ROOT)/build/grade/constraints/tile/func.sdc
export LEVEL_SDC = $(SDC_FILE)
export FLOW_ALL_MODES = 1
export FLOW_ONLY_VARIABLES = FLOW_ALL_MODES

# Floorplan
# The outline is a 1.5:1 rectangle whose core the routed tile fills to 54% with
# cells, taps and macros. Sizing from the synthesised netlist left the routed
# tile at 60.8%, because placement, the tree and repair add a fifth to the cell
# area, so the core is sized from the routed tile's area instead: 3,507 um2 of
# cells, 85 um2 of taps and 2,481 um2 of memories need 11,247 um2 at 54%. A die
# of 1.5:1 with a margin of four rows then gives a core of 2,412 sites by 319
# rows, 130.248 x 86.13 um, and a die of 132.408 x 88.29 um.
export DIE_AREA = 0 0 132.408 88.29
export CORE_AREA = 1.08 1.08 131.328 87.21
export FOOTPRINT_TCL = $(TILE_FLOW)/floorplan.tcl
export PIN_ORDER_FILE = $(TILE_FLOW)/pin_order.txt
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(TILE_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 0.5
export LANE_CHANNEL = 12
export TAPCELL_TCL = $(TILE_FLOW)/taps.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

# Routing layers
# M6 is the top layer of the tile, and a third of its tracks are left to the top.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
# Each lane's d register is kept under its channel, near its read registers
export PRE_GLOBAL_PLACE_TCL = $(TILE_FLOW)/regions.tcl
export LANE_REGION_SIDE = 6
export LANE_REGION_DEPTH = 18
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 20
export SCAN_CHAIN_LIMIT = 300
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
# Timing repair after the tree runs in our hook, once the constraints are read
# against the built tree.
export PRE_CTS_TCL = $(COMMON_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(COMMON_FLOW)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Each memory gets its own buffer at its clock pins. Of the tree nets within reach,
# the tries nearest its launching registers in time are timed, and the one that
# leaves the memory's inputs the most hold slack, with setup above the hold repair's
# setup margin, is kept (design review M1 and M3). A BUFx12f drives the two clock
# pins' 50 fF in 27.7 ps at FF, where the BUFx4 of release 1.0 took 55.1.
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export MEMORY_CLOCK_TAP_REACH = 40
export MEMORY_CLOCK_TRIES = 8
# Each memory then goes under one tap with the registers that launch into it: they
# get buffers of their own (one for every 24 of them, by location) behind a BUFx4,
# and the memory's buffer hangs beside the BUFx4, so that the memory is clocked about 25 ps before them at FF (design review
# M3). The tap is the one, within reach, that keeps the registers' mean arrival
# nearest its former value at both corners.
export MEMORY_DRIVER_CLUSTERS = 1
export MEMORY_DRIVER_DELAY_CELL = BUFx4_ASAP7_75t_R
export MEMORY_DRIVER_GROUP = 24
# A register branch that shares a net with a memory input gets this buffer before
# hold repair, after the tree and in the route ECO, where its hold is below the
# margin, so that its hold cells stay off the memory's input.
export MEMORY_BRANCH_BUFFER = BUFx2_ASAP7_75t_R
export MEMORY_BRANCH_MARGIN = 10

# Timing repair
# Hold repair keeps 30 ps of setup slack in hand (Specification, Repair settings).
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 10
export HOLD_SETUP_MARGIN = 30

# The routed tile gets a design, setup and hold ECO on its extracted wires
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_eco.tcl
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 3
