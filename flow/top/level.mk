# Top level: sources, constraints, tile views and the inputs of each layout stage

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(PLATFORM_DIR)/lib/NLDM

# The tiles are hardened, so synthesis and layout take their views, not their RTL
RTL_FILES = rtl/common/cvu_pkg.sv $(filter-out rtl/common/cvu_pkg.sv,$(wildcard rtl/common/*.sv)) \
  rtl/top/cvu_top_pkg.sv $(filter-out rtl/top/cvu_top_pkg.sv,$(wildcard rtl/top/*.sv))

# Tile views
TILE_VIEWS ?= build/tile/views
TILE_LEF ?= $(abspath $(TILE_VIEWS)/cvu_tile.lef)
TILE_LIB_SLOW ?= $(abspath $(TILE_VIEWS)/cvu_tile_slow.lib)
TILE_LIB_FAST ?= $(abspath $(TILE_VIEWS)/cvu_tile_fast.lib)
TILE_LIB_TYPICAL ?= $(abspath $(TILE_VIEWS)/cvu_tile_typical.lib)
TILE_GDS ?= $(abspath $(TILE_VIEWS)/cvu_tile_6_final.gds)
export TILE_LEF TILE_LIB_SLOW TILE_LIB_FAST TILE_LIB_TYPICAL TILE_GDS

# Functional mode drives the layout, the other modes are checked against it
# The layout is closed at the speed grade's period (make grade-sdc), and the same
# layout signs off at 1.0 GHz against the committed constraints.
FLOW_SDC = build/grade/constraints/top/func.sdc
$(BUILD)/stamps/synth.done: build/grade/sdc_changes.txt
MODE_SDCS = constraints/top/func.sdc constraints/top/mbist.sdc constraints/top/shift.sdc

# Cells kept out of the layout's repairs
# The hold cell family serves hold repair alone (HOLD_ONLY_CELLS in the level's
# configuration): the resizer took port buffers down to HB1xp67, the smallest buffer,
# at 375 of the top's 555 ports.
LAYOUT_DONT_USE = HB1xp67_ASAP7* HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*

# Slow-corner libraries of the three thresholds, then the tile
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(TILE_LIB_SLOW)
SYNTH_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

# Tile views for the top's repair
# In these copies the hold of each tile input against clk is at least its minimum
# budget, counted from the tile's mean register clock arrival. The tile's own views
# ask there only for the tile's own hold, 42 ps or more below the budget, so the
# top's hold repair let data reach the tiles up to 11 ps before their budgets
# allowed (run record 019). The layout's stages read these copies
# (flow/top/config.mk), while sign-off and the level's own views and figures read
# the tile's own views. The top's hold uncertainty and the repair's hold margins
# come on top of the budget, as at every other endpoint. The budget bounds a delay
# and carries no clock uncertainty, so the margin gives the top's 8 ps of hold
# uncertainty back (with a margin of 0, 329 hold cells on paths into tile pins
# left the earliest input at +34.7 ps at slow against -20).
TILE_RESULTS ?= build/tile/orfs/results/asap7/cvu_tile/base
TILE_BUDGET_SDC = constraints/tile/func.sdc
TILE_BUDGET_HOLD_MARGIN = -8

# The same copies launch each tile output no earlier than the layout's period less
# the output's maximum budget after the tile's mean register clock arrival, so that
# setup repair keeps the top's share within the budget. The tile's own views launch
# the chain ends about 170 ps earlier than that, and the top took up to 617.9 ps of
# a 600 ps budget at scan_out (run record 019). The tile's SDC charges the 30 ps of
# setup uncertainty on its own side, so the margin gives the top's 30 ps back. The
# route ECO's 15 ps of setup margin then stands between its repair and the budget.
TILE_BUDGET_SETUP_MARGIN = -30
TILE_BUDGET_DIR = $(abspath $(BUILD)/budget)
TILE_BUDGET_LIB_SLOW = $(TILE_BUDGET_DIR)/cvu_tile_budget_slow.lib
TILE_BUDGET_LIB_FAST = $(TILE_BUDGET_DIR)/cvu_tile_budget_fast.lib
export TILE_BUDGET_LIB_SLOW TILE_BUDGET_LIB_FAST
tile_corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(ASAP7_LIBS)/fakeregfile_128x64.lib $(ASAP7_LIBS)/fakeregfile_64x64.lib
TILE_BUDGET_KIT_slow = SS
TILE_BUDGET_KIT_fast = FF

# The stamps name the budget views by their absolute paths, so the rule does too.
# Under a relative path it matched no prerequisite, and the views were not made
# again when the tile or the generator changed.
$(TILE_BUDGET_DIR)/cvu_tile_budget_%.lib: $(TILE_VIEWS)/cvu_tile_%.lib $(TILE_RESULTS)/6_final.v \
    $(TILE_RESULTS)/6_final.spef $(TILE_BUDGET_SDC) $(FLOW_SDC) flow/top/tile_budget_view.tcl
	mkdir -p $(dir $@)
	BUDGET_CORNER=$* BUDGET_VIEW=$< BUDGET_OUT=$@ BUDGET_FLOW_SDC=$(FLOW_SDC) \
	  BUDGET_HOLD_MARGIN=$(TILE_BUDGET_HOLD_MARGIN) BUDGET_SETUP_MARGIN=$(TILE_BUDGET_SETUP_MARGIN) \
	  BUDGET_LIBS="$(call tile_corner_libs,$(TILE_BUDGET_KIT_$*))" \
	  BUDGET_NETLIST=$(TILE_RESULTS)/6_final.v BUDGET_SPEF=$(TILE_RESULTS)/6_final.spef \
	  BUDGET_SDC=$(TILE_BUDGET_SDC) \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) -no_splash flow/top/tile_budget_view.tcl \
	  > $(TILE_BUDGET_DIR)/cvu_tile_budget_$*.log 2>&1 || { tail -5 $(TILE_BUDGET_DIR)/cvu_tile_budget_$*.log; rm -f $@; exit 1; }
	@grep '^Tile budget view' $(TILE_BUDGET_DIR)/cvu_tile_budget_$*.log

$(addprefix $(BUILD)/stamps/,floorplan.done place.done cts.done route.done finish.done): \
  $(TILE_BUDGET_LIB_SLOW) $(TILE_BUDGET_LIB_FAST)

# Inputs of each stage beside the stage before it
LEVEL_CONFIG = flow/top/config.mk $(FLOW_SDC) tools/flow.mk $(TILE_LIB_SLOW) $(TILE_LIB_FAST) \
  $(TILE_LIB_TYPICAL) $(TILE_BUDGET_LIB_SLOW) $(TILE_BUDGET_LIB_FAST)
FLOORPLAN_INPUTS = $(LEVEL_CONFIG) $(TILE_LEF) flow/common/scan_swap.tcl flow/top/tiles.tcl \
  flow/top/pdn.tcl flow/top/post_pdn.tcl flow/top/pins.tcl flow/top/pin_order.txt \
  flow/top/bumps.tcl flow/top/power_sources.toml rtl/common/cvu_pkg.sv
PLACE_INPUTS = $(LEVEL_CONFIG) flow/top/fences.tcl flow/top/scan_stitch.tcl flow/top/mode_pin_buffers.tcl
CTS_INPUTS = $(LEVEL_CONFIG) flow/top/clock_prepare.tcl flow/top/clock_finish.tcl \
  flow/common/clock_finish.tcl flow/common/hold_free.tcl
ROUTE_INPUTS = $(LEVEL_CONFIG) tools/top_global_route.tcl flow/common/route_eco.tcl flow/common/hold_free.tcl \
  ECO_HOLD_REPAIR_ARGS=$(ECO_HOLD_REPAIR_ARGS)
FINISH_INPUTS = $(LEVEL_CONFIG) $(TILE_GDS) flow/top/final_report.tcl

# The top's picture shows its wires, which cross the tiles only in the bands and on M7
PICTURE_WIRES = 1
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TILE_LEF)
