# Flat timing across the top and its tiles, and the targets that sign-off does not judge
# Included by the Makefile. Every target fails when its check misses or can't run.

FLOW_HOME ?= /opt/orfs/flow
FLAT_BUILD = build/flat
FLAT_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLAT_THREADS ?= 2
OPENROAD_FLAT = openroad -no_splash -exit -threads $(FLAT_THREADS)
STA_FLAT = sta -no_splash -exit -threads $(FLAT_THREADS)

# Libraries of each corner: the three thresholds, then the register files' typical view
FLAT_NLDM = $(FLAT_PLATFORM)/lib/NLDM
flat_corner_libs = $(foreach vt,RVT LVT SLVT,\
  $(FLAT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(FLAT_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
FLAT_MACRO_LIBS = $(FLAT_NLDM)/fakeregfile_128x64.lib $(FLAT_NLDM)/fakeregfile_64x64.lib
FLAT_LIBS_slow = $(call flat_corner_libs,SS) $(FLAT_MACRO_LIBS)
FLAT_LIBS_fast = $(call flat_corner_libs,FF) $(FLAT_MACRO_LIBS)

FLAT_CELL_LEFS = $(FLAT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLAT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLAT_MEMORY_LEFS = $(FLAT_PLATFORM)/lef/fakeregfile_128x64.lef $(FLAT_PLATFORM)/lef/fakeregfile_64x64.lef

# Tile: the routed netlist and the flow's SPEF, or our own extraction where it wrote none
FLAT_TILE_RESULTS ?= build/tile/orfs/results/asap7/cvu_tile/base
FLAT_TILE_VIEWS ?= build/tile/views
FLAT_TILE_NETLIST = $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_DEF = $(FLAT_TILE_RESULTS)/6_final.def
FLAT_TILE_SPEF = $(firstword $(wildcard $(FLAT_TILE_RESULTS)/6_final.spef) $(FLAT_BUILD)/tile_extracted.spef)

# Top: routed when the flow has finished it, else placed with estimated parasitics
FLAT_TOP_RESULTS ?= build/top/orfs/results/asap7/cvu_top/base
FLAT_TOP_VIEWS ?= build/top/views
ifneq ($(wildcard $(FLAT_TOP_RESULTS)/6_final.v),)
FLAT_TOP_NETLIST = $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_DEF = $(FLAT_TOP_RESULTS)/6_final.def
FLAT_TOP_SPEF = $(firstword $(wildcard $(FLAT_TOP_RESULTS)/6_final.spef) $(FLAT_BUILD)/top_extracted.spef)
FLAT_TOP_STAGE = routed
FLAT_TOP_CLOCK = propagated
else
FLAT_TOP_NETLIST = $(FLAT_TOP_VIEWS)/cvu_top_3_place.v
FLAT_TOP_DEF = $(FLAT_TOP_VIEWS)/cvu_top_3_place.def
FLAT_TOP_SPEF = $(FLAT_BUILD)/top_estimated.spef
FLAT_TOP_STAGE = placed
FLAT_TOP_CLOCK = ideal
endif
FLAT_TILE_SOURCE = $(if $(filter $(FLAT_BUILD)/tile_extracted.spef,$(FLAT_TILE_SPEF)),extracted here,from the flow's SPEF)
FLAT_TOP_SOURCE = $(if $(filter $(FLAT_BUILD)/top_estimated.spef,$(FLAT_TOP_SPEF)),with ESTIMATED parasitics and an ideal clock,$(if $(filter $(FLAT_BUILD)/top_extracted.spef,$(FLAT_TOP_SPEF)),extracted here,from the flow's SPEF))
FLAT_PARASITICS = tile $(FLAT_TILE_SOURCE), top $(FLAT_TOP_STAGE) $(FLAT_TOP_SOURCE)

$(FLAT_BUILD):
	mkdir -p $@

# Parasitics that the flow did not write
# Extraction reads the routed DEF, since OpenROAD can't read the router's databases.
$(FLAT_BUILD)/tile_extracted.spef: $(FLAT_TILE_DEF) | $(FLAT_BUILD)
	PARASITICS_MODE=extract PARASITICS_LEFS="$(FLAT_CELL_LEFS) $(FLAT_MEMORY_LEFS)" \
	  PARASITICS_LIBS="$(FLAT_LIBS_slow)" PARASITICS_DEF=$< PARASITICS_RULES=$(FLAT_PLATFORM)/rcx_patterns.rules \
	  PARASITICS_SPEF=$@ $(OPENROAD_FLAT) checks/flat_timing/parasitics.tcl > $(FLAT_BUILD)/tile_extracted.log 2>&1 \
	  || { tail -3 $(FLAT_BUILD)/tile_extracted.log; rm -f $@; exit 1; }

$(FLAT_BUILD)/top_extracted.spef: $(FLAT_TOP_DEF) | $(FLAT_BUILD)
	PARASITICS_MODE=extract PARASITICS_LEFS="$(FLAT_CELL_LEFS) $(FLAT_TILE_VIEWS)/cvu_tile.lef" \
	  PARASITICS_LIBS="$(FLAT_LIBS_slow) $(FLAT_TILE_VIEWS)/cvu_tile_slow.lib" PARASITICS_DEF=$< \
	  PARASITICS_RULES=$(FLAT_PLATFORM)/rcx_patterns.rules \
	  PARASITICS_SPEF=$@ $(OPENROAD_FLAT) checks/flat_timing/parasitics.tcl > $(FLAT_BUILD)/top_extracted.log 2>&1 \
	  || { tail -3 $(FLAT_BUILD)/top_extracted.log; rm -f $@; exit 1; }

$(FLAT_BUILD)/top_estimated.spef: $(FLAT_TOP_DEF) | $(FLAT_BUILD)
	PARASITICS_MODE=estimate PARASITICS_LEFS="$(FLAT_CELL_LEFS) $(FLAT_TILE_VIEWS)/cvu_tile.lef" \
	  PARASITICS_LIBS="$(FLAT_LIBS_slow) $(FLAT_TILE_VIEWS)/cvu_tile_slow.lib" PARASITICS_DEF=$< \
	  PARASITICS_RC=$(FLAT_PLATFORM)/setRC.tcl \
	  PARASITICS_SPEF=$@ $(OPENROAD_FLAT) checks/flat_timing/parasitics.tcl > $(FLAT_BUILD)/top_estimated.log 2>&1 \
	  || { tail -3 $(FLAT_BUILD)/top_estimated.log; rm -f $@; exit 1; }

# Flat timing, one session for each mode and corner
# Run with make -j2 at most: a session holds all eight tiles and takes FLAT_THREADS threads.
FLAT_MODES = func mbist shift
FLAT_CORNERS = slow fast
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing $(addprefix flat-,$(FLAT_RUNS))
$(addprefix flat-,$(FLAT_RUNS)): flat-%: $(FLAT_TILE_SPEF) $(FLAT_TOP_SPEF) | $(FLAT_BUILD)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	  FLAT_LIBS="$(if $(findstring slow,$*),$(FLAT_LIBS_slow),$(FLAT_LIBS_fast))" \
	  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=constraints/top/$$mode.sdc FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	  FLAT_REPORT=$(FLAT_BUILD)/$*.rpt \
	  $(STA_FLAT) checks/flat_timing/flat_sta.tcl > $(FLAT_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -q '^\(pass\|FAIL\)  flat ' $(FLAT_BUILD)/$*.log || echo "FAIL  flat $$mode $$corner: session ended without a verdict (exit $$status), see $(FLAT_BUILD)/$*.log"; \
	  grep '^FAIL\|^pass' $(FLAT_BUILD)/$*.log; \
	  test $$status -eq 0

# Every session runs, and the target fails if any of them failed
FLAT_JOBS ?= 2
flat-timing: | $(FLAT_BUILD)
	@rm -f $(foreach run,$(FLAT_RUNS),$(FLAT_BUILD)/$(run).log)
	-@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -f $(firstword $(MAKEFILE_LIST)) $(addprefix flat-,$(FLAT_RUNS))
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  grep -q '^pass  flat ' $(FLAT_BUILD)/$$run.log 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	echo "flat timing: $$failed of $(words $(FLAT_RUNS)) sessions failed ($(FLAT_PARASITICS))"; \
	test $$failed -eq 0

# Own measures of targets that sign-off does not judge
# Each level is measured on its final layout, and the top on its placed one until it is routed.
FLAT_TILE_FINAL_LEFS = $(FLAT_CELL_LEFS) $(FLAT_MEMORY_LEFS)
FLAT_TOP_LEFS = $(FLAT_CELL_LEFS) $(FLAT_TILE_VIEWS)/cvu_tile.lef
OPENROAD_MEASURE = openroad -no_splash -exit -threads 1

.PHONY: measures measure-slvt measure-floorplan measure-tile-clock measure-m6-bands measure-ir
measures: | $(FLAT_BUILD)
	@failed=0; \
	for target in measure-slvt measure-floorplan measure-tile-clock measure-m6-bands measure-ir; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed=$$((failed + 1)); \
	done; \
	echo "measures: $$failed of 5 failed"; \
	test $$failed -eq 0

measure-slvt: | $(FLAT_BUILD)
	@CHECK_DEF=$(FLAT_TILE_DEF) CHECK_LEFS="$(FLAT_TILE_FINAL_LEFS)" \
	  $(OPENROAD_MEASURE) checks/slvt_share.tcl > $(FLAT_BUILD)/slvt_tile.log 2>&1; \
	  tile=$$?; grep -v '^\[INFO' $(FLAT_BUILD)/slvt_tile.log; \
	CHECK_DEF=$(FLAT_TOP_DEF) CHECK_LEFS="$(FLAT_TOP_LEFS)" \
	  $(OPENROAD_MEASURE) checks/slvt_share.tcl > $(FLAT_BUILD)/slvt_top.log 2>&1; \
	  top=$$?; echo "cvu_top measured on $(FLAT_TOP_DEF) ($(FLAT_TOP_STAGE))"; grep -v '^\[INFO' $(FLAT_BUILD)/slvt_top.log; \
	  test $$tile -eq 0 -a $$top -eq 0

# Utilisation and aspect ratio of the routed tile, with nothing left to grow
measure-floorplan: | $(FLAT_BUILD)
	@CHECK_LEVEL=tile CHECK_DEF=$(FLAT_TILE_DEF) CHECK_LEFS="$(FLAT_TILE_FINAL_LEFS)" CHECK_UTIL_GROWTH=0 \
	  CHECK_CONFIG=flow/tile/config.mk \
	  $(OPENROAD_MEASURE) checks/floorplan_targets.tcl > $(FLAT_BUILD)/floorplan_tile.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(FLAT_BUILD)/floorplan_tile.log; exit $$status

# Clock latency at the tile's edge registers, one corner a session
measure-tile-clock: | $(FLAT_BUILD)
	@failed=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(FLAT_LIBS_slow)"; else libs="$(FLAT_LIBS_fast)"; fi; \
	  MEASURE_CORNER=$$corner MEASURE_LIBS="$$libs" MEASURE_NETLIST=$(FLAT_TILE_NETLIST) MEASURE_SPEF=$(FLAT_TILE_SPEF) \
	    MEASURE_SDC=constraints/tile/func.sdc MEASURE_VIEW=$(FLAT_TILE_VIEWS)/cvu_tile_$$corner.lib \
	    $(STA_FLAT) checks/measures/tile_clock.tcl > $(FLAT_BUILD)/tile_clock_$$corner.log 2>&1 || failed=1; \
	  grep -a '^cvu_tile\|^pass\|^FAIL' $(FLAT_BUILD)/tile_clock_$$corner.log; \
	done; \
	test $$failed -eq 0

# M6 left free over the tiles, and the top's M6 wires inside it
measure-m6-bands: | $(FLAT_BUILD)
	@MEASURE_LEVEL=tile MEASURE_LEFS="$(FLAT_TILE_FINAL_LEFS)" MEASURE_DEF=$(FLAT_TILE_DEF) \
	  MEASURE_BANDS=$(FLAT_BUILD)/tile_m6_bands.txt \
	  $(OPENROAD_MEASURE) checks/measures/m6_bands.tcl > $(FLAT_BUILD)/m6_tile.log 2>&1; \
	  tile=$$?; grep -v '^\[INFO' $(FLAT_BUILD)/m6_tile.log; \
	MEASURE_LEVEL=top MEASURE_LEFS="$(FLAT_TOP_LEFS)" MEASURE_DEF=$(FLAT_TOP_DEF) \
	  MEASURE_BANDS=$(FLAT_BUILD)/tile_m6_bands.txt \
	  $(OPENROAD_MEASURE) checks/measures/m6_bands.tcl > $(FLAT_BUILD)/m6_top.log 2>&1; \
	  top=$$?; grep -v '^\[INFO' $(FLAT_BUILD)/m6_top.log; \
	  test $$tile -eq 0 -a $$top -eq 0

# IR drop of each level from its sign-off run
SIGNOFF_RUNS ?= build/signoff
measure-ir:
	@python3 checks/measures/ir_split.py $(SIGNOFF_RUNS)

# The same split at the speed grade, after its sign-off runs
.PHONY: measure-ir-grade
measure-ir-grade: | $(FLAT_BUILD)
	@python3 checks/measures/ir_split.py $(SIGNOFF_RUNS) _1g1

# Cells of each level by origin with their area, the logic behind each register group,
# and the paths that the hold buffers sit on
CLASSES_TILE_NETLIST ?= build/tile/synth/cvu_tile.v
CLASSES_TOP_NETLIST ?= build/top/synth/cvu_top.v
.PHONY: measure-cell-classes
measure-cell-classes: | $(FLAT_BUILD)
	@MEASURE_NETLIST=$(CLASSES_TILE_NETLIST) MEASURE_DEF=$(FLAT_TILE_DEF) MEASURE_LEFS="$(FLAT_TILE_FINAL_LEFS)" \
	  $(OPENROAD_MEASURE) checks/measures/cell_classes.tcl > $(FLAT_BUILD)/cell_classes_tile.log 2>&1; \
	  tile=$$?; grep -v '^\[INFO' $(FLAT_BUILD)/cell_classes_tile.log; \
	MEASURE_NETLIST=$(CLASSES_TOP_NETLIST) MEASURE_DEF=$(FLAT_TOP_DEF) MEASURE_LEFS="$(FLAT_TOP_LEFS)" \
	  $(OPENROAD_MEASURE) checks/measures/cell_classes.tcl > $(FLAT_BUILD)/cell_classes_top.log 2>&1; \
	  top=$$?; echo "cvu_top measured on $(FLAT_TOP_DEF) ($(FLAT_TOP_STAGE))"; grep -v '^\[INFO' $(FLAT_BUILD)/cell_classes_top.log; \
	  test $$tile -eq 0 -a $$top -eq 0

# Tile port delays on the routed top against the tile's budgets, per mode and corner
# Each run measures the tile's mean clock arrival in a session of its own first,
# since the top reads the tile as its timing view. Run with make -j2 at most.
BUDGET_MODES ?= func mbist shift
BUDGET_RUNS = $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
BUDGET_TOP_SPEF = $(if $(filter routed,$(FLAT_TOP_STAGE)),$(FLAT_TOP_SPEF))

.PHONY: measure-port-budget $(addprefix port-budget-,$(BUDGET_RUNS))
$(addprefix port-budget-,$(BUDGET_RUNS)): port-budget-%: $(FLAT_TILE_SPEF) $(BUDGET_TOP_SPEF) | $(FLAT_BUILD)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	libs="$(if $(findstring slow,$*),$(FLAT_LIBS_slow),$(FLAT_LIBS_fast))"; \
	if [ "$(FLAT_TOP_STAGE)" != routed ]; then \
	  echo "FAIL  port budget $$mode $$corner: no routed top in $(FLAT_TOP_RESULTS)"; exit 1; \
	fi; \
	rm -f $(FLAT_BUILD)/port_budget_$*.rpt; \
	MEASURE_STEP=tile MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_LIBS="$$libs" \
	  MEASURE_NETLIST=$(FLAT_TILE_NETLIST) MEASURE_SPEF=$(FLAT_TILE_SPEF) MEASURE_SDC=constraints/tile/$$mode.sdc \
	  MEASURE_INSERTION=$(FLAT_BUILD)/port_budget_$*.tile \
	  $(STA_FLAT) checks/measures/port_budget.tcl > $(FLAT_BUILD)/port_budget_tile_$*.log 2>&1; \
	  status=$$?; grep -a '^cvu_tile\|^FAIL' $(FLAT_BUILD)/port_budget_tile_$*.log; \
	  if [ $$status -ne 0 ]; then rm -f $(FLAT_BUILD)/port_budget_$*.tile; exit 1; fi; \
	MEASURE_STEP=top MEASURE_MODE=$$mode MEASURE_CORNER=$$corner MEASURE_LIBS="$$libs" \
	  MEASURE_NETLIST=$(FLAT_TOP_NETLIST) MEASURE_SPEF=$(FLAT_TOP_SPEF) MEASURE_SDC=constraints/top/$$mode.sdc \
	  MEASURE_VIEW=$(FLAT_TILE_VIEWS)/cvu_tile_$$corner.lib MEASURE_INSERTION=$(FLAT_BUILD)/port_budget_$*.tile \
	  MEASURE_REPORT=$(FLAT_BUILD)/port_budget_$*.rpt \
	  $(STA_FLAT) checks/measures/port_budget.tcl > $(FLAT_BUILD)/port_budget_$*.log 2>&1; \
	  status=$$?; \
	  grep -q '^\(pass\|FAIL\)  port budget ' $(FLAT_BUILD)/port_budget_$*.log || echo "FAIL  port budget $$mode $$corner: session ended without a verdict (exit $$status), see $(FLAT_BUILD)/port_budget_$*.log"; \
	  test -f $(FLAT_BUILD)/port_budget_$*.rpt && awk '/^Clock latency/ {exit} {print}' $(FLAT_BUILD)/port_budget_$*.rpt; \
	  grep -a '^FAIL\|^pass' $(FLAT_BUILD)/port_budget_$*.log; \
	  test $$status -eq 0

# Every run goes ahead, and the target fails if any of them failed
measure-port-budget: | $(FLAT_BUILD)
	@rm -f $(foreach run,$(BUDGET_RUNS),$(FLAT_BUILD)/port_budget_$(run).log $(FLAT_BUILD)/port_budget_$(run).rpt)
	-@$(MAKE) --no-print-directory -k -j$(FLAT_JOBS) -Otarget -f $(firstword $(MAKEFILE_LIST)) $(addprefix port-budget-,$(BUDGET_RUNS))
	@failed=0; \
	for run in $(BUDGET_RUNS); do \
	  grep -q '^pass  port budget ' $(FLAT_BUILD)/port_budget_$$run.log 2>/dev/null || failed=$$((failed + 1)); \
	done; \
	echo "port budgets: $$failed of $(words $(BUDGET_RUNS)) runs failed (tables in $(FLAT_BUILD)/port_budget_*.rpt)"; \
	test $$failed -eq 0
