# cvu_top layout settings

export DESIGN_NAME = cvu_top
export DESIGN_NICKNAME = cvu_top
export PLATFORM = asap7
export TOP_FLOW = $(PROJECT_ROOT)/flow/top
COMMON_FLOW = $(PROJECT_ROOT)/flow/common

# Tile views from the tile's own flow
ifeq ($(strip $(TILE_LEF)),)
  $(error TILE_LEF is not set: the top needs the tile's abstract)
endif
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)

# Libraries
# Repair sees both corners. The tile's views stand beside the kit's. The layout's
# stages take the tile's budget views (flow/top/level.mk), so that hold repair keeps
# to the tile's minimum input budgets. A script run alone in a session (views and
# figures, abstract, checks) reads the tile's own views, as sign-off does.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
ifeq ($(RUN_SCRIPT),)
  ifeq ($(strip $(TILE_BUDGET_LIB_SLOW) $(TILE_BUDGET_LIB_FAST)),)
    $(error TILE_BUDGET_LIB_SLOW and TILE_BUDGET_LIB_FAST are not set: the top's repair needs the tile's budget views)
  endif
  TILE_REPAIR_LIB_SLOW = $(TILE_BUDGET_LIB_SLOW)
  TILE_REPAIR_LIB_FAST = $(TILE_BUDGET_LIB_FAST)
else
  TILE_REPAIR_LIB_SLOW = $(TILE_LIB_SLOW)
  TILE_REPAIR_LIB_FAST = $(TILE_LIB_FAST)
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_REPAIR_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_REPAIR_LIB_FAST)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_LIB_TYPICAL)

# Constraints
# The flow times functional mode with scan_en free (see the SDC).
export SDC_FILE = $(PROJECT_ROOT)/build/grade/constraints/top/func.sdc
export LEVEL_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1
export FLOW_ONLY_VARIABLES = SCAN_EN_FREE

# Floorplan
# The outline holds two rows of four tiles, the strip between them, the channels and
# the east margin for the egress (flow/top/README.rst). Core and die are on the site
# and row grid.
export DIE_AREA = 0 0 595.08 214.92
export CORE_AREA = 1.08 1.08 594.0 213.84
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/tiles.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
# The strip's rows and M5 straps stop this far from the tile pin edges, which
# leaves room there for the jogs to the tile pins. With otherwise equal settings,
# global routing left 632 gcell edges over their adjusted capacity at 1.08 um and
# 14 at 2.16 um.
export MACRO_ROWS_HALO_Y = 2.16

# Power grid and pins
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl

# Placement
# Most of the strip's logic belongs to the egress and scalers at its east end. A low
# density target spreads it into the east margin rather than along the strip, and the
# column fences keep it off the columns' registers.
export PLACE_DENSITY = 0.45
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/mode_pin_buffers.tcl
# Port buffers are plain buffers, never cells of the hold cell family, which the
# top's empty list of barred cells would otherwise give as the smallest buffer
# (Specification, Repair settings).
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export SCAN_CHAIN_LIMIT = 300
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_R

# Clock tree
# The tiles stay on the tree, balanced by the insertion delay in their models. The
# AXI tree then gets a delay chain at its root to meet the core tree at the
# crossings, and timing repair runs once the port budgets count from the trees.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export AXI_CLOCK_BUFFER = BUFx10_ASAP7_75t_R
export AXI_LEAD_SLOW = 190
export AXI_LEAD_FAST = 100
# The tree builder may take an HB cell as a branch delay, which scales otherwise
# than the tree's buffers.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
  BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export MEMORY_CLOCK_BUFFER = BUFx4_ASAP7_75t_R

# Timing repair
# Repair runs once, after the tree, on placement estimates. A second round on global
# routes added 3,500 hold buffers, most on the tile-to-strip paths, which extraction
# then showed 30 to 90 ps over their hold. Routing takes up to 20 ps of hold slack
# from the placement estimate, hence the margin. A margin of 30 ps cost 2,600 more
# hold buffers and left the routed hold where it was.
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 20
# Hold repair keeps 30 ps of setup slack in hand (Specification, Repair settings).
export HOLD_SETUP_MARGIN = 30
# The hold cell family is barred from every repair but hold repair (flow/top/level.mk).
export HOLD_ONLY_CELLS = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*
# out_ready reaches the egress output stage through its port buffer and at most
# three gates, and gets no hold cell: its cone is kept from hold repair, and an
# endpoint whose hold falls below 5 ps gets a plain buffer ahead of its data pin
# (flow/common/hold_free.tcl; Specification, Top: egress and out_ready).
export HOLD_FREE_INPUTS = out_ready
export HOLD_FREE_MARGIN = 5
export HOLD_FREE_BUFFER = BUFx2_ASAP7_75t_R

# The routed top gets a setup and hold ECO on its extracted wires. The margins
# cover the difference to sign-off's extraction and timing.
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_eco.tcl
export ECO_SETUP_MARGIN = 15
export ECO_HOLD_MARGIN = 10
export SKIP_INCREMENTAL_REPAIR = 1

# Routing
# The top routes up to M7. M8 and M9 carry only the grid. The hook before global
# routing stops the router's repair from buffering the nets over the tiles against
# crosstalk, which no sign-off limit asks for.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/tools/top_global_route.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Finish
# The register files inside the tiles have no layout of their own.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
