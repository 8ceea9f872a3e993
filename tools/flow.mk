# Tool commands of the implementation flow, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy

# Synthesis
# tools/synth.tcl takes its settings from the environment that this rule sets. The
# macros' views count by content, since the top is synthesised against the tile's
# view, which changes with each tile layout.
$(BUILD)/stamps/synth.done: FORCE | $(BUILD)/stamps
	@scripts/stage.sh $@ $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/flow.mk $(MACRO_LIBS) \
	  "libs=$(SYNTH_LIBS)" -- \
	  env SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(abspath $(BUILD)/synth) \
	    SYNTH_SOURCES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FLOW_SDC)) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(LAYOUT_THREADS) \
	    $(SYNTH_EXE) tools/synth.tcl

# Layout: OpenROAD-flow-scripts with laypnr in place of openroad
# The layout tool's hold repair also pads ends that already meet the hold margin. In the
# route ECO of the top that took 252 buffers where 3 ends missed it, two on each
# ingress data bit (66 ps at slow), and flat timing at 909 ps then missed setup on
# those paths (run record 019). ECO_HOLD_REPAIR_ARGS limits the route ECO's hold
# repair to the ends that miss its margin. After the tree the padding stays, since
# routing takes up to 20 ps of hold from the placement estimate: without it the
# tile's route ECO needed 367 hold buffers against none.
ECO_HOLD_REPAIR_ARGS = -hold_missed_only
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  ECO_HOLD_REPAIR_ARGS='$(ECO_HOLD_REPAIR_ARGS)' \
  DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) \
  WORK_HOME=$(abspath $(BUILD)/orfs) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth/$(DESIGN).v) \
  PROJECT_ROOT=$(CURDIR) LEVEL_BUILD=$(abspath $(BUILD)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)'

# One script in a session with the flow's settings: $(call LAYOUT_SCRIPT,script,VAR=value ..)
LAYOUT_SCRIPT = $(LAYOUT) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) $(2)

# Equivalence of the placed netlist with the RTL, scan held in functional mode
$(BUILD)/stamps/equiv.done: $(BUILD)/stamps/views_3_place.done FORCE
	@scripts/stage.sh $@ $< $(RTL_FILES) tools/equiv.sh -- \
	  tools/equiv.sh $(DESIGN) $(abspath $(BUILD)/equiv) $(abspath $(BUILD)/synth/$(DESIGN).v) \
	    $(abspath $(BUILD)/synth/stages) $(abspath $(BUILD)/views/$(DESIGN)_3_place.v) \
	    "$(abspath $(RTL_FILES))" "$(MACRO_LIBS)" "$(SLOW_LIBS)" $(NUM_CORES)

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(EQUIV_EXE) --version
	@$(SIM_EXE) --version
