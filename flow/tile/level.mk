# Tile level: sources, constraints and the inputs of each layout stage

PLATFORM = asap7
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
ASAP7_LIBS = $(PLATFORM_DIR)/lib/NLDM

RTL_FILES = rtl/common/cvu_pkg.sv $(filter-out rtl/common/cvu_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/tile/*.sv)

# Functional mode drives the layout, the other modes are checked against it
# The layout is closed at the speed grade's period (make grade-sdc), and the same
# layout signs off at 1.0 GHz against the committed constraints.
FLOW_SDC = build/grade/constraints/tile/func.sdc
$(BUILD)/stamps/synth.done: build/grade/sdc_changes.txt
MODE_SDCS = constraints/tile/func.sdc constraints/tile/mbist.sdc constraints/tile/shift.sdc

# Cells kept out of the layout's repairs
# The flow's own list is replaced on its command line, since the kit's settings
# would overwrite a list in the level's configuration.
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# Slow-corner libraries of the three thresholds, then the macros
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(ASAP7_LIBS)/fakeregfile_128x64.lib $(ASAP7_LIBS)/fakeregfile_64x64.lib
SYNTH_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)

# Inputs of each stage beside the stage before it
LEVEL_CONFIG = flow/tile/config.mk $(FLOW_SDC) tools/flow.mk
FLOORPLAN_INPUTS = $(LEVEL_CONFIG) flow/tile/floorplan.tcl flow/tile/macros.tcl flow/tile/taps.tcl \
  flow/tile/pdn.tcl flow/tile/pin_order.txt flow/common/scan_swap.tcl
PLACE_INPUTS = $(LEVEL_CONFIG) flow/common/scan_stitch.tcl flow/tile/regions.tcl
CTS_INPUTS = $(LEVEL_CONFIG) flow/common/clock_prepare.tcl flow/common/clock_finish.tcl flow/common/hold_free.tcl
ROUTE_INPUTS = $(LEVEL_CONFIG) flow/common/route_eco.tcl flow/common/hold_free.tcl ECO_HOLD_REPAIR_ARGS=$(ECO_HOLD_REPAIR_ARGS)
FINISH_INPUTS = $(LEVEL_CONFIG)

PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The tile's abstract is closed outside its pin strip and its M6 bands
ABSTRACT_CLOSED = 1

# Supply pins written in pieces of one M5 strap pitch (flow/common/abstract.tcl)
ABSTRACT_SUPPLY_PIECE = 2.16
ABSTRACT_SUPPLY_LAYER = M6
