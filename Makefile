# bilge-cvu implementation flow, one level at a time (tools/README.rst)

LEVEL ?= tile
NUM_CORES ?= 4
# Synthesis and layout run at a fixed thread count, whatever NUM_CORES gives the
# sign-off runs and checks: their results repeat exactly only at the same count (the
# top of run record 018, built at 12 threads, differs from the one built at 4).
LAYOUT_THREADS := 4
DESIGN := cvu_$(LEVEL)
BUILD := build/$(LEVEL)
FLOW_HOME ?= /opt/orfs/flow

export NUM_CORES

.PHONY: all FORCE
all: place
FORCE:

# Level settings: sources, constraints and the inputs of each stage
include flow/$(LEVEL)/level.mk
PLATFORM ?= asap7

# Tool commands
include tools/flow.mk
include tools/views.mk

$(BUILD)/stamps $(BUILD)/views $(BUILD)/reports:
	mkdir -p $@

# Layout stages
# The flow's step targets redo their step unconditionally, so the content
# stamps alone decide what is redone.
.PHONY: synth floorplan place cts route finish
synth: $(BUILD)/stamps/synth.done
floorplan: $(BUILD)/stamps/floorplan.done
place: $(BUILD)/stamps/place.done
cts: $(BUILD)/stamps/cts.done
route: $(BUILD)/stamps/route.done
finish: $(BUILD)/stamps/finish.done

$(BUILD)/stamps/floorplan.done: $(BUILD)/stamps/synth.done FORCE
	@scripts/stage.sh $@ $< $(FLOORPLAN_INPUTS) -- \
	  $(LAYOUT) do-yosys do-1_synth do-floorplan

$(BUILD)/stamps/place.done: $(BUILD)/stamps/floorplan.done FORCE
	@scripts/stage.sh $@ $< $(PLACE_INPUTS) -- $(LAYOUT) do-place

$(BUILD)/stamps/cts.done: $(BUILD)/stamps/place.done FORCE
	@scripts/stage.sh $@ $< $(CTS_INPUTS) -- $(LAYOUT) do-cts

$(BUILD)/stamps/route.done: $(BUILD)/stamps/cts.done FORCE
	@scripts/stage.sh $@ $< $(ROUTE_INPUTS) -- $(LAYOUT) do-route

$(BUILD)/stamps/finish.done: $(BUILD)/stamps/route.done FORCE
	@scripts/stage.sh $@ $< $(FINISH_INPUTS) -- \
	  $(MAKE) --no-print-directory finish-gds

.PHONY: finish-gds
finish-gds: | $(BUILD)/views
	$(LAYOUT) do-finish do-gds
	cp $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN)/base/6_final.gds $(BUILD)/views/$(DESIGN)_6_final.gds

# Views of each stage: DEF, netlist and figures, then the picture
# They are redone from the stage's database when their script changes, and the
# layout is left as it is.
define stage_views
$$(BUILD)/stamps/views_$(1).done: $$(BUILD)/stamps/$(2).done FORCE | $$(BUILD)/views $$(BUILD)/reports
	@scripts/stage.sh $$@ $$< flow/common/write_views.tcl tools/views.mk -- \
	  $$(MAKE) --no-print-directory stage-views VIEW_STAGE=$(1)
$(2): $$(BUILD)/stamps/views_$(1).done
endef
$(eval $(call stage_views,3_place,place))
$(eval $(call stage_views,4_cts,cts))
$(eval $(call stage_views,5_route,route))
$(eval $(call stage_views,6_final,finish))

.PHONY: stage-views
stage-views:
	$(call LAYOUT_SCRIPT,flow/common/write_views.tcl,VIEW_STAGE=$(VIEW_STAGE))
	$(MAKE) --no-print-directory $(BUILD)/views/$(DESIGN)_$(VIEW_STAGE).png

# Abstract and timing views for the level above, one corner per session
# ABSTRACT_STAGE picks the database (3_place and 4_cts serve the top's floorplan early).
ABSTRACT_STAGE ?= 6_final
VIEW_CORNERS = slow fast typical
ABSTRACT_AFTER = $(word $(firstword $(subst _, ,$(ABSTRACT_STAGE))),synth floorplan place cts route finish)
.PHONY: abstract
abstract: $(BUILD)/stamps/abstract.done
$(BUILD)/stamps/abstract.done: $(BUILD)/stamps/$(ABSTRACT_AFTER).done FORCE | $(BUILD)/views
	@scripts/stage.sh $@ $< flow/common/abstract.tcl tools/views.mk ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  "pieces=$(ABSTRACT_SUPPLY_PIECE) $(ABSTRACT_SUPPLY_LAYER)" -- $(MAKE) --no-print-directory do-abstract

.PHONY: do-abstract
do-abstract:
	$(foreach corner,$(VIEW_CORNERS),$(call LAYOUT_SCRIPT,flow/common/abstract.tcl,ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  CORNERS=$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" ABSTRACT_CLOSED=$(ABSTRACT_CLOSED) \
	  ABSTRACT_SUPPLY_PIECE=$(ABSTRACT_SUPPLY_PIECE) ABSTRACT_SUPPLY_LAYER=$(ABSTRACT_SUPPLY_LAYER)) &&) true

# Layout picture, drawn by OpenROAD from the stage's DEF
$(BUILD)/views/%.png: $(BUILD)/views/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=$(PICTURE_WIRES) \
	  PICTURE_LEFS="$(PICTURE_LEFS)" openroad -exit -no_splash -no_init flow/common/picture.tcl \
	  > $(BUILD)/reports/picture.log 2>&1 || (tail -20 $(BUILD)/reports/picture.log; exit 1)

# Checks of the placed level, in every mode
.PHONY: check-place
check-place: $(BUILD)/stamps/views_3_place.done | $(BUILD)/reports
	$(foreach sdc,$(MODE_SDCS),$(call LAYOUT_SCRIPT,scripts/check_layout.tcl,CHECK_STAGE=3_place \
	  CHECK_SDC=$(abspath $(sdc)) CHECK_TARGETS=$(if $(filter $(sdc),$(firstword $(MODE_SDCS))),1,0)) \
	  > $(BUILD)/reports/check_3_place_$(basename $(notdir $(sdc))).log 2>&1 || true;)
	scripts/check_log.sh $(foreach sdc,$(MODE_SDCS),$(BUILD)/reports/check_3_place_$(basename $(notdir $(sdc))).log)

# Equivalence of the placed netlist with the RTL
.PHONY: equiv
equiv: $(BUILD)/stamps/equiv.done

# Early sign-off on the placed DEF
.PHONY: early
early: $(BUILD)/stamps/views_3_place.done
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/views/$(DESIGN)_3_place.def

# Continuous integration
# The functional sign-off checks and the tile's flow through placement, with
# equivalence, early sign-off at both levels and the own checks; see checks/ci_steps.sh.
.PHONY: ci ci-tile
ci:
	checks/ci_steps.sh

ci-tile:
	$(MAKE) --no-print-directory LEVEL=tile place
	$(MAKE) --no-print-directory LEVEL=tile check-place
	$(MAKE) --no-print-directory LEVEL=tile equiv
	$(MAKE) --no-print-directory LEVEL=tile early

include flow/handoff.mk

# Sign-off of every level from a clean checkout
# Both levels to GDS, the tile's views for the top, the sign-off command on each
# level (tile first: the top's levels check reads the tile's verdict, and the top
# runs whatever the tile's verdict), and the project's own checks of what the
# command does not measure. Both runs record their figures in runs/signoff.csv.
# make handoff follows this and make signoff-grade, since it hands over the IR
# drop of all four runs.
.PHONY: signoff signoff-levels signoff-scripts
signoff: signoff-levels signoff-scripts

signoff-levels:
	$(MAKE) --no-print-directory LEVEL=tile finish
	$(MAKE) --no-print-directory LEVEL=tile abstract
	$(MAKE) --no-print-directory LEVEL=top finish
	$(MAKE) --no-print-directory LEVEL=top abstract
	status=0; \
	signoff run -j $(NUM_CORES) --record signoff/cvu_tile.toml || status=1; \
	signoff run -j $(NUM_CORES) --record signoff/cvu_top.toml || status=1; \
	exit $$status

signoff-scripts:
	$(MAKE) --no-print-directory LEVEL=tile place
	$(MAKE) --no-print-directory -k check-floorplan-tile check-floorplan-top TOP_PLACED_DEF=build/top/views/cvu_top_6_final.def \
	  xcheck-gates chain-map-check scan-shift gate-mbist gate-axi-reset-busy flat-timing measures measure-port-budget

# Sign-off of the speed grade from a clean checkout
# The same layouts, the grade's two configurations (tile first, for the top's levels
# check), and the project's own checks at the grade's period: flat timing in every
# mode at both corners, the gate-level March run, the placement targets and the
# coupling bound, and the AXI-reset busy bench on the netlists. Both runs record
# their figures in runs/signoff.csv.
.PHONY: signoff-grade signoff-grade-levels signoff-grade-scripts
signoff-grade: signoff-grade-levels signoff-grade-scripts

GRADE_FLAT_RUNS = $(foreach mode,func mbist shift,$(foreach corner,slow fast,grade-flat_routed_$(mode)_$(corner)))

signoff-grade-levels: grade-sdc
	$(MAKE) --no-print-directory LEVEL=tile finish
	$(MAKE) --no-print-directory LEVEL=tile abstract
	$(MAKE) --no-print-directory LEVEL=top finish
	$(MAKE) --no-print-directory LEVEL=top abstract
	status=0; \
	signoff run -j $(NUM_CORES) --record signoff/cvu_tile_1g1.toml || status=1; \
	signoff run -j $(NUM_CORES) --record signoff/cvu_top_1g1.toml || status=1; \
	exit $$status

signoff-grade-scripts: grade-sdc
	$(MAKE) --no-print-directory LEVEL=tile place
	$(MAKE) --no-print-directory LEVEL=top place
	$(MAKE) --no-print-directory -k grade-targets-tile grade-targets-top grade-coupling $(GRADE_FLAT_RUNS) \
	  gate-mbist GATE_MBIST_PLUSARGS=+clk_period_ps=$(GRADE_PERIOD) \
	  gate-axi-reset-busy AXI_RESET_BUSY_PLUSARGS=+period_ns=$(shell awk 'BEGIN {print $(GRADE_PERIOD) / 1000}') \
	  measure-ir-grade

# Committed tile pin order, from the synthesised netlist's ports
.PHONY: pin-order
pin-order: build/tile/stamps/synth.done
	tclsh scripts/pin_order.tcl build/tile/synth/cvu_tile.v flow/tile/pin_order.txt

.PHONY: clean-level
clean-level:
	rm -rf $(BUILD)

# Own checks of targets that sign-off does not measure
include checks/checks.mk
include checks/gatelevel.mk
include checks/flat.mk
include checks/grade.mk
