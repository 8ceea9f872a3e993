# Hand-off views for chip integration, and the tile pin table
# Included by the Makefile. make handoff writes both levels, the tile first; with
# LEVEL on the command line it writes that level alone. It runs after the sign-off of
# both grades, whose IR drop it hands over.

HANDOFF = build/handoff/$(DESIGN)
HANDOFF_RESULTS = $(BUILD)/orfs/results/$(PLATFORM)/$(DESIGN)/base
HANDOFF_MODES = func mbist shift
HANDOFF_LEVELS = $(if $(filter command line,$(origin LEVEL)),$(LEVEL),tile top)

# Extraction model of each corner, by its index in the platform's rules file
# ASAP7's rules hold one model, so both corners take it.
HANDOFF_RC_MODELS = slow 0 fast 0

# Speed grade: its configurations' suffix and the constraints of make grade-sdc
HANDOFF_GRADE = 1g1
HANDOFF_GRADE_SDCS = $(foreach mode,$(HANDOFF_MODES),build/grade/constraints/$(LEVEL)/$(mode).sdc)
HANDOFF_SIGNOFF_REPORTS = build/signoff/$(DESIGN)/report.json build/signoff/$(DESIGN)_$(HANDOFF_GRADE)/report.json

# Layouts that each level's sign-off reports must name, since the top's GDS holds the tile's
HANDOFF_IR_LEVELS_tile = tile
HANDOFF_IR_LEVELS_top = top tile

HANDOFF_FILES = $(DESIGN).gds $(DESIGN).lef $(DESIGN).v \
  $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN)_typical_estimate.lib \
  $(DESIGN)_slow.spef $(DESIGN)_fast.spef \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN)_$(mode).sdc $(DESIGN)_$(HANDOFF_GRADE)_$(mode).sdc) \
  $(DESIGN)_ir_drop_estimate.csv $(HANDOFF_FILES_$(LEVEL)) README
HANDOFF_FILES_tile = cvu_tile_pins.csv cvu_tile_$(HANDOFF_GRADE)_pins.csv
HANDOFF_FILES_top = cvu_top_chain_map.csv cvu_top_bist_map.csv
HANDOFF_GRADE_DIFFERS_tile = Only the constraints, the pin tables and the IR drop differ by grade.
HANDOFF_GRADE_DIFFERS_top = Only the constraints and the IR drop differ by grade.
HANDOFF_README_tile = \
  echo "cvu_tile_pins.csv: pin order, sides and port budgets at 1.0 GHz, from constraints/tile."; \
  echo "cvu_tile_$(HANDOFF_GRADE)_pins.csv: the same at 1.1 GHz, from the grade's constraints. Each budget has the same ps figure at both grades, and only the period columns differ, so inside the tile a path to or from a pin has 91 ps less in func and mbist at 1.1 GHz.";
HANDOFF_README_top = \
  echo "cvu_top_chain_map.csv: every scan chain at the top's pins, with its tile chain, length, clock and end flops, traced from both levels' netlists."; \
  echo "cvu_top_bist_map.csv: every BIST fail flag with its AXI register bit, memory path and master, and the memory's lower left corner and orientation in cvu_top.";

.PHONY: handoff handoff-level handoff-extract
handoff:
	$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) handoff-level &&) true

# Parasitics of each corner and constraints of each mode, from the final database
$(BUILD)/stamps/handoff_views.done: $(BUILD)/stamps/finish.done build/grade/sdc_changes.txt FORCE | $(BUILD)/views
	@scripts/stage.sh $@ $< flow/common/handoff_spef.tcl flow/common/handoff_sdc.tcl $(MODE_SDCS) \
	  $(HANDOFF_GRADE_SDCS) "models=$(HANDOFF_RC_MODELS)" -- $(MAKE) --no-print-directory handoff-extract

handoff-extract:
	$(call LAYOUT_SCRIPT,flow/common/handoff_spef.tcl,HANDOFF_RC_MODELS="$(HANDOFF_RC_MODELS)")
	$(foreach mode,$(HANDOFF_MODES),$(call LAYOUT_SCRIPT,flow/common/handoff_sdc.tcl,HANDOFF_VIEW=$(DESIGN)_$(mode) \
	  HANDOFF_SDC=$(abspath constraints/$(LEVEL)/$(mode).sdc)) &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call LAYOUT_SCRIPT,flow/common/handoff_sdc.tcl,HANDOFF_VIEW=$(DESIGN)_$(HANDOFF_GRADE)_$(mode) \
	  HANDOFF_SDC=$(abspath build/grade/constraints/$(LEVEL)/$(mode).sdc)) &&) true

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
	cp $(foreach mode,$(HANDOFF_MODES),$(BUILD)/views/$(DESIGN)_$(mode).sdc $(BUILD)/views/$(DESIGN)_$(HANDOFF_GRADE)_$(mode).sdc) $(HANDOFF)/
	python3 scripts/handoff_ir.py $(foreach level,$(HANDOFF_IR_LEVELS_$(LEVEL)),--layout build/$(level)/views/cvu_$(level)_6_final.gds) \
	  --out $(HANDOFF)/$(DESIGN)_ir_drop_estimate.csv $(HANDOFF_SIGNOFF_REPORTS)
	$(MAKE) --no-print-directory handoff-$(LEVEL)
	{ \
	  echo "$(DESIGN) hand-off views, written by make handoff at commit $$(git describe --always --dirty)."; \
	  echo "The one layout serves both grades, 1.0 GHz (sign-off $(DESIGN)) and 1.1 GHz with a 909 ps core clock (sign-off $(DESIGN)_$(HANDOFF_GRADE))."; \
	  echo "$(HANDOFF_GRADE_DIFFERS_$(LEVEL))"; \
	  echo; \
	  echo "$(DESIGN).gds: final layout$(if $(filter top,$(LEVEL)), with the tiles merged)."; \
	  echo "$(DESIGN).lef: abstract with pins, supply pins and obstructions."; \
	  echo "$(DESIGN).v: final netlist without fill, decap and tap cells."; \
	  echo "$(DESIGN)_slow.lib, $(DESIGN)_fast.lib: timing model in func at SS 0.63 V 100 C and FF 0.77 V 0 C, for both grades."; \
	  echo "The model is written with the grade's func constraints and holds no clock period. The 1.0 GHz constraints give the same arcs, so it serves both grades, timed at the grade's period."; \
	  echo "$(DESIGN)_typical_estimate.lib: timing model at TT 0.70 V 25 C, an estimate, since no sign-off check times the typical corner."; \
	  echo "$(DESIGN)_slow.spef, $(DESIGN)_fast.spef: extracted parasitics$(if $(filter top,$(LEVEL)), of the top's own nets. Each tile instance takes cvu_tile's file (read_spef -path u_tile_N)). The kit has one extraction rule set, so the two files are equal."; \
	  echo "$(DESIGN)_func.sdc, $(DESIGN)_mbist.sdc, $(DESIGN)_shift.sdc: constraints of each mode at 1.0 GHz."; \
	  echo "$(DESIGN)_$(HANDOFF_GRADE)_func.sdc, $(DESIGN)_$(HANDOFF_GRADE)_mbist.sdc, $(DESIGN)_$(HANDOFF_GRADE)_shift.sdc: constraints of each mode at 1.1 GHz, with clk at 909 ps$(if $(filter top,$(LEVEL)), and axi_clk at 1818 ps). Shift keeps its 10 ns clocks."; \
	  echo "Both sets are in ps and fF as they apply to the final layout, with the port delays counted from a named register near the mean clock arrival."; \
	  $(HANDOFF_README_$(LEVEL)) \
	  echo "$(DESIGN)_ir_drop_estimate.csv: static IR drop of each rail in the sign-off runs of both grades at the typical corner. These are estimates on the abstract memory models."; \
	  echo "The register files have typical-only abstract models, so every timing figure through them is an estimate."; \
	} > $(HANDOFF)/README
	$(MAKE) --no-print-directory handoff-check

# Every promised file present and not empty
.PHONY: handoff-check
handoff-check:
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "handoff: $(HANDOFF)/$$file is missing or empty"; exit 1; }; \
	done; \
	echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# Level's own files
# The tile's pin tables give the port budgets of each grade, which keep their ps
# figures while the period shrinks. The chain and BIST maps are traced from the
# release netlists and layouts of both levels, so they go with the top.
.PHONY: handoff-tile handoff-top
handoff-tile:
	PIN_TABLE_COMMAND="make handoff" tclsh checks/pin_table.tcl $(BUILD)/views/cvu_tile_6_final.def \
	  $(HANDOFF)/cvu_tile_pins.csv $(foreach mode,$(HANDOFF_MODES),constraints/tile/$(mode).sdc)
	PIN_TABLE_COMMAND="make handoff" tclsh checks/pin_table.tcl $(BUILD)/views/cvu_tile_6_final.def \
	  $(HANDOFF)/cvu_tile_$(HANDOFF_GRADE)_pins.csv $(HANDOFF_GRADE_SDCS)

HANDOFF_TILE_NETLIST = build/tile/orfs/results/$(PLATFORM)/cvu_tile/base/6_final.v
handoff-top:
	python3 checks/chain_map.py --tile $(HANDOFF_TILE_NETLIST) --top $(HANDOFF)/cvu_top.v \
	  --csv $(HANDOFF)/cvu_top_chain_map.csv
	python3 checks/bist_map.py --output $(HANDOFF)/cvu_top_bist_map.csv \
	  --tile-netlist $(HANDOFF_TILE_NETLIST) --top-netlist $(HANDOFF)/cvu_top.v \
	  --tile-def build/tile/views/cvu_tile_6_final.def --top-def $(BUILD)/views/cvu_top_6_final.def \
	  --lef $(foreach size,128x64 64x64,$(FLOW_HOME)/platforms/$(PLATFORM)/lef/fakeregfile_$(size).lef)

# Tile pin table, generated into doc/ from the final tile layout and the tile's constraints
PIN_TABLE_DEF ?= build/tile/views/cvu_tile_6_final.def
PIN_TABLE_SDCS ?= $(foreach mode,$(HANDOFF_MODES),constraints/tile/$(mode).sdc)
.PHONY: pin-table
pin-table:
	tclsh checks/pin_table.tcl $(PIN_TABLE_DEF) doc/tile_pins.csv $(PIN_TABLE_SDCS)
