# Hand-off views for chip integration, and the tile pin table
# Included by the Makefile. make handoff writes both levels, the tile first; with
# LEVEL on the command line it writes that level alone.

HANDOFF = build/handoff/$(DESIGN)
HANDOFF_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN)/base
HANDOFF_MODES = func mbist shift
HANDOFF_LEVELS = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),tile top)

# Extraction model of each corner, by its index in the platform's rules file
# ASAP7's rules hold one model, so both corners take it.
HANDOFF_RC_MODELS = slow 0 fast 0

HANDOFF_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical_estimate.lib \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc) README

.PHONY: handoff handoff-level handoff-extract
handoff:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) handoff-level &&) true

# Parasitics of each corner and constraints of each mode, from the final database
$(BUILD)/stamps/handoff_views.done: $(BUILD)/stamps/finish.done FORCE | $(BUILD)/views
	@scripts/stage.sh $@ $< flow/common/handoff_spef.tcl flow/common/handoff_sdc.tcl $(MODE_SDCS) \
	  "models=$(HANDOFF_RC_MODELS)" -- $(MAKE) --no-print-directory handoff-extract

handoff-extract:
	$(call LAYOUT_SCRIPT,flow/common/handoff_spef.tcl,HANDOFF_RC_MODELS="$(HANDOFF_RC_MODELS)")
	$(foreach mode,$(HANDOFF_MODES),$(call LAYOUT_SCRIPT,flow/common/handoff_sdc.tcl,HANDOFF_MODE=$(mode) \
	  HANDOFF_SDC=$(abspath constraints/$(LEVEL)/$(mode).sdc)) &&) true

# The folder is written afresh, so it holds only what this run made
handoff-level: $(BUILD)/stamps/views_6_final.done $(BUILD)/stamps/abstract.done $(BUILD)/stamps/handoff_views.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/views/$(DESIGN)_6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(BUILD)/views/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp $(BUILD)/views/$(DESIGN)_slow.lib $(BUILD)/views/$(DESIGN)_fast.lib $(HANDOFF)/
	cp $(BUILD)/views/$(DESIGN)_typical.lib $(HANDOFF)/$(DESIGN)_typical_estimate.lib
	cp $(BUILD)/views/$(DESIGN)_slow.spef $(BUILD)/views/$(DESIGN)_fast.spef $(HANDOFF)/
	cp $(foreach mode,$(HANDOFF_MODES),$(BUILD)/views/$(DESIGN)_$(mode).sdc) $(HANDOFF)/
	{ \
	  echo "$(DESIGN) hand-off views, written by make handoff at commit $$(git describe --always --dirty)."; \
	  echo "$(DESIGN).gds: final layout$(if $(filter top,$(LEVEL)), with the tiles merged)."; \
	  echo "$(DESIGN).lef: abstract with pins, supply pins and obstructions."; \
	  echo "$(DESIGN).v: final netlist without fill, decap and tap cells."; \
	  echo "$(DESIGN)_slow.lib, $(DESIGN)_fast.lib: timing model in func at SS 0.63 V 100 C and FF 0.77 V 0 C."; \
	  echo "$(DESIGN)_typical_estimate.lib: timing model at TT 0.70 V 25 C, an estimate, since no sign-off check times the typical corner."; \
	  echo "$(DESIGN)_slow.spef, $(DESIGN)_fast.spef: extracted parasitics$(if $(filter top,$(LEVEL)), of the top's own nets. Each tile instance takes cvu_tile's file (read_spef -path u_tile_N)). The kit has one extraction rule set, so the two files are equal."; \
	  echo "$(DESIGN)_func.sdc, $(DESIGN)_mbist.sdc, $(DESIGN)_shift.sdc: constraints of each mode in ps and fF as they apply to the final layout, with the port delays counted from a named register near the mean clock arrival."; \
	  echo "The register files have typical-only abstract models, so every timing figure through them is an estimate."; \
	} > $(HANDOFF)/README
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done; \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# Tile pin table, generated into doc/ from the final tile layout and the tile's constraints
PIN_TABLE_DEF ?= build/tile/views/cvu_tile_6_final.def
PIN_TABLE_SDCS ?= $(foreach mode,$(HANDOFF_MODES),constraints/tile/$(mode).sdc)
.PHONY: pin-table
pin-table:
	tclsh checks/pin_table.tcl $(PIN_TABLE_DEF) doc/tile_pins.csv $(PIN_TABLE_SDCS)
