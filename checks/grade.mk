# Speed grade: the grade's constraints, and release 1.0's layouts timed against them
# Included by the Makefile after checks/flat.mk, whose libraries and layouts it uses.

GRADE_PERIOD ?= 909
GRADE_BUILD = build/grade
GRADE_SDC_DIR = $(GRADE_BUILD)/constraints
GRADE_SESSIONS = $(GRADE_BUILD)/sessions
GRADE_THREADS ?= 1
# Clock slew at the leaves of the built trees, for the ideal clocks of a placed layout
GRADE_IDEAL_SLEW ?= 30
STA_GRADE = sta -no_splash -exit -threads $(GRADE_THREADS)
OPENROAD_GRADE = openroad -no_splash -exit -threads $(GRADE_THREADS)

# Constraints
GRADE_SOURCES = $(foreach level,tile top,$(foreach mode,func mbist shift,constraints/$(level)/$(mode).sdc))

.PHONY: grade-sdc
grade-sdc: $(GRADE_BUILD)/sdc_changes.txt

$(GRADE_BUILD)/sdc_changes.txt: scripts/grade_sdc.py $(GRADE_SOURCES)
	python3 scripts/grade_sdc.py --period $(GRADE_PERIOD) --out $(GRADE_SDC_DIR) --changes $@.part > /dev/null
	mv $@.part $@

# Placed layouts with the placement estimate of their wires
GRADE_TILE_PLACED = build/tile/views/cvu_tile_3_place
GRADE_TOP_PLACED = build/top/views/cvu_top_3_place

$(GRADE_BUILD)/tile_placed.spef: $(GRADE_TILE_PLACED).def
	@mkdir -p $(GRADE_BUILD)
	PARASITICS_MODE=estimate PARASITICS_LEFS="$(FLAT_CELL_LEFS) $(FLAT_MEMORY_LEFS)" \
	  PARASITICS_LIBS="$(FLAT_LIBS_slow)" PARASITICS_DEF=$< PARASITICS_RC=$(FLAT_PLATFORM)/setRC.tcl \
	  PARASITICS_SPEF=$@ $(OPENROAD_GRADE) checks/flat_timing/parasitics.tcl > $(GRADE_BUILD)/tile_placed_spef.log 2>&1 \
	  || { tail -3 $(GRADE_BUILD)/tile_placed_spef.log; rm -f $@; exit 1; }

$(GRADE_BUILD)/top_placed.spef: $(GRADE_TOP_PLACED).def
	@mkdir -p $(GRADE_BUILD)
	PARASITICS_MODE=estimate PARASITICS_LEFS="$(FLAT_CELL_LEFS) $(FLAT_TILE_VIEWS)/cvu_tile.lef" \
	  PARASITICS_LIBS="$(FLAT_LIBS_slow) $(FLAT_TILE_VIEWS)/cvu_tile_slow.lib" PARASITICS_DEF=$< \
	  PARASITICS_RC=$(FLAT_PLATFORM)/setRC.tcl \
	  PARASITICS_SPEF=$@ $(OPENROAD_GRADE) checks/flat_timing/parasitics.tcl > $(GRADE_BUILD)/top_placed_spef.log 2>&1 \
	  || { tail -3 $(GRADE_BUILD)/top_placed_spef.log; rm -f $@; exit 1; }

# Inputs of each level and stage
# The top alone reads the tile's timing view of the corner. Flat timing reads both
# routed netlists and puts the tile's SPEF on each of the eight instances.
grade_libs = $(FLAT_LIBS_$(1))
grade_top_libs = $(FLAT_LIBS_$(1)) $(FLAT_TILE_VIEWS)/cvu_tile_$(1).lib

GRADE_INPUTS_tile_placed = GRADE_TOP=cvu_tile GRADE_NETLISTS=$(GRADE_TILE_PLACED).v \
  GRADE_SPEF=$(GRADE_BUILD)/tile_placed.spef
GRADE_INPUTS_tile_routed = GRADE_TOP=cvu_tile GRADE_NETLISTS=$(FLAT_TILE_NETLIST) \
  GRADE_SPEF=$(FLAT_TILE_RESULTS)/6_final.spef
GRADE_INPUTS_top_placed = GRADE_TOP=cvu_top GRADE_NETLISTS=$(GRADE_TOP_PLACED).v \
  GRADE_SPEF=$(GRADE_BUILD)/top_placed.spef
GRADE_INPUTS_top_routed = GRADE_TOP=cvu_top GRADE_NETLISTS=$(FLAT_TOP_RESULTS)/6_final.v \
  GRADE_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef
GRADE_INPUTS_flat_routed = GRADE_TOP=cvu_top GRADE_NETLISTS="$(FLAT_TILE_NETLIST) $(FLAT_TOP_RESULTS)/6_final.v" \
  GRADE_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef GRADE_TILE_SPEF=$(FLAT_TILE_RESULTS)/6_final.spef

# Sessions: level_stage_mode_corner
GRADE_MODES = func mbist shift
GRADE_CORNERS = slow fast
GRADE_SETS = tile_placed tile_routed top_placed top_routed flat_routed
GRADE_RUNS = $(foreach set,$(GRADE_SETS),$(foreach mode,$(GRADE_MODES),$(foreach corner,$(GRADE_CORNERS),$(set)_$(mode)_$(corner))))

.PHONY: $(addprefix grade-,$(GRADE_RUNS))
$(addprefix grade-,$(GRADE_RUNS)): grade-%: $(GRADE_BUILD)/sdc_changes.txt
	@set -- $(subst _, ,$*); level=$$1; stage=$$2; mode=$$3; corner=$$4; \
	sdc_level=$$level; [ $$level = flat ] && sdc_level=top; \
	if [ $$stage = placed ]; then $(MAKE) --no-print-directory $(GRADE_BUILD)/$${level}_placed.spef || exit 1; fi; \
	if [ $$level = top ]; then libs="$(call grade_top_libs,$(lastword $(subst _, ,$*)))"; \
	else libs="$(call grade_libs,$(lastword $(subst _, ,$*)))"; fi; \
	mkdir -p $(GRADE_SESSIONS); rm -f $(GRADE_SESSIONS)/$*.*; \
	env GRADE_IDEAL_SLEW=$(GRADE_IDEAL_SLEW) GRADE_LEVEL=$$level GRADE_STAGE=$$stage GRADE_MODE=$$mode GRADE_CORNER=$$corner GRADE_LIBS="$$libs" \
	  $(GRADE_INPUTS_$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*))) \
	  GRADE_SDC=$(GRADE_SDC_DIR)/$$sdc_level/$$mode.sdc GRADE_CLASSES=checks/grade_paths/classes.tcl \
	  GRADE_OUT=$(GRADE_SESSIONS)/$* \
	  $(STA_GRADE) checks/grade_paths/grade_sta.tcl > $(GRADE_SESSIONS)/$*.log 2>&1; \
	  status=$$?; grep -a '^FAIL\|^done' $(GRADE_SESSIONS)/$*.log; test $$status -eq 0

# Every session runs, then the summary reads them all. It fails on a missing or
# unparsed report and on a failing endpoint that no class takes.
GRADE_JOBS ?= 2
.PHONY: grade-paths
grade-paths: $(GRADE_BUILD)/sdc_changes.txt
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_BUILD)/tile_placed.spef $(GRADE_BUILD)/top_placed.spef
	-@$(MAKE) --no-print-directory -k -j$(GRADE_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(addprefix grade-,$(GRADE_RUNS))
	python3 checks/grade_paths/summary.py --sessions $(GRADE_SESSIONS) --runs "$(GRADE_RUNS)" \
	  --out $(GRADE_BUILD)/grade_paths.txt

# Nets over the tiles at the routed top: their coupling share from the extraction, and
# the top's slack with coupling as a bound on crosstalk at each corner. The timer
# grounds coupling at a factor of at most 1, so the setup bound reads a copy of the
# SPEF with every coupling capacitance doubled.
.PHONY: grade-coupling
grade-coupling: $(GRADE_BUILD)/sdc_changes.txt
	python3 checks/grade_paths/coupling.py --def $(FLAT_TOP_RESULTS)/6_final.def \
	  --spef $(FLAT_TOP_RESULTS)/6_final.spef --out $(GRADE_BUILD)/coupling.txt \
	  --scale 2 --scaled-spef $(GRADE_BUILD)/top_coupling_x2.spef | head -12
	@failed=0; \
	for run in slow:1.0 slow:2.0 fast:1.0 fast:0.0; do \
	  corner=$${run%%:*}; factor=$${run#*:}; spef=$(FLAT_TOP_RESULTS)/6_final.spef; \
	  if [ $$factor = 2.0 ]; then factor=1.0; spef=$(GRADE_BUILD)/top_coupling_x2.spef; fi; \
	  if [ $$corner = slow ]; then libs="$(call grade_top_libs,slow)"; else libs="$(call grade_top_libs,fast)"; fi; \
	  XTALK_CORNER=$$corner XTALK_FACTOR=$$factor XTALK_LABEL=$${run#*:} XTALK_LIBS="$$libs" \
	    XTALK_NETLIST=$(FLAT_TOP_RESULTS)/6_final.v XTALK_SPEF=$$spef \
	    XTALK_SDC=$(GRADE_SDC_DIR)/top/func.sdc \
	    $(STA_GRADE) checks/grade_paths/crosstalk.tcl > $(GRADE_BUILD)/crosstalk_$$run.log 2>&1 || failed=1; \
	  grep -q '^crosstalk' $(GRADE_BUILD)/crosstalk_$$run.log || failed=1; \
	  grep -a '^crosstalk\|^FAIL' $(GRADE_BUILD)/crosstalk_$$run.log; \
	  checks/grade_paths/coupling_bound.sh $(GRADE_BUILD)/crosstalk_$$run.log || failed=1; \
	done; \
	test $$failed -eq 0
include tools/grade_synth.mk

# Placement targets of the grade on a level's DEF (placed by default)
TARGET_STAGE ?= 3_place
.PHONY: grade-targets-tile grade-targets-top
grade-targets-tile grade-targets-top: grade-targets-%: | $(CHECKS_BUILD)
	TARGET_LEVEL=$* TARGET_DEF=build/$*/views/cvu_$*_$(TARGET_STAGE).def \
	  TARGET_LEFS="$(if $(filter tile,$*),$(TILE_CHECK_LEFS),$(TOP_CHECK_LEFS))" \
	  $(OPENROAD_CHECK) checks/grade_targets.tcl > $(CHECKS_BUILD)/grade_targets_$*_$(TARGET_STAGE).log 2>&1; \
	  status=$$?; grep -a '^PASS\|^FAIL\|^figure' $(CHECKS_BUILD)/grade_targets_$*_$(TARGET_STAGE).log; \
	  grep -aq '^figure hold_cells' $(CHECKS_BUILD)/grade_targets_$*_$(TARGET_STAGE).log || status=1; exit $$status
