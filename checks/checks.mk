# The project's own checks of targets that sign-off does not measure
# Included by the Makefile. Each target fails when its check misses or can't run.

FLOW_HOME ?= /opt/orfs/flow
CHECKS_BUILD = build/checks
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ASAP7_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELL_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
OPENROAD_CHECK = openroad -exit -no_splash -threads 1

# Four-state simulation of RTL or of gates: $(SIM_RUN) TOP FILELIST LOG rtl|gates VERDICT
SIM_RUN ?= tools/sim_run.sh

# Placed layouts and the views that they need
TILE_PLACED_DEF ?= build/tile/views/cvu_tile_3_place.def
TOP_PLACED_DEF ?= build/top/views/cvu_top_3_place.def
CHECK_TILE_LEF ?= build/tile/views/cvu_tile.lef
TILE_CHECK_LEFS = $(CHECK_CELL_LEFS) $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef
TOP_CHECK_LEFS = $(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)

# Synthesised netlists
XCHECK_TILE_NETLIST ?= build/tile/synth/cvu_tile.v
XCHECK_TOP_NETLIST ?= build/top/synth/cvu_top.v

$(CHECKS_BUILD):
	mkdir -p $@

# Floorplan and scan targets
# The placed tile is 1.7 points below its routed utilisation (run 003 of runs/).
TILE_UTIL_GROWTH ?= 1.7
.PHONY: check-floorplan-tile check-floorplan-top
check-floorplan-tile: | $(CHECKS_BUILD)
	CHECK_LEVEL=tile CHECK_DEF=$(TILE_PLACED_DEF) CHECK_LEFS="$(TILE_CHECK_LEFS)" CHECK_UTIL_GROWTH=$(TILE_UTIL_GROWTH) \
	  CHECK_CONFIG=flow/tile/config.mk \
	  $(OPENROAD_CHECK) checks/floorplan_targets.tcl > $(CHECKS_BUILD)/floorplan_tile.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/floorplan_tile.log; exit $$status

check-floorplan-top: | $(CHECKS_BUILD)
	CHECK_LEVEL=top CHECK_DEF=$(TOP_PLACED_DEF) CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  CHECK_CONFIG=flow/top/config.mk \
	  $(OPENROAD_CHECK) checks/floorplan_targets.tcl > $(CHECKS_BUILD)/floorplan_top.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/floorplan_top.log; exit $$status

# SLVT share at each level
.PHONY: check-slvt check-slvt-tile
check-slvt-tile: | $(CHECKS_BUILD)
	CHECK_DEF=$(TILE_PLACED_DEF) CHECK_LEFS="$(TILE_CHECK_LEFS)" \
	  $(OPENROAD_CHECK) checks/slvt_share.tcl > $(CHECKS_BUILD)/slvt_tile.log 2>&1; \
	  status=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/slvt_tile.log; exit $$status

check-slvt: | $(CHECKS_BUILD)
	CHECK_DEF=$(TILE_PLACED_DEF) CHECK_LEFS="$(TILE_CHECK_LEFS)" \
	  $(OPENROAD_CHECK) checks/slvt_share.tcl > $(CHECKS_BUILD)/slvt_tile.log 2>&1; \
	  tile=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/slvt_tile.log; \
	CHECK_DEF=$(TOP_PLACED_DEF) CHECK_LEFS="$(TOP_CHECK_LEFS)" \
	  $(OPENROAD_CHECK) checks/slvt_share.tcl > $(CHECKS_BUILD)/slvt_top.log 2>&1; \
	  top=$$?; grep -v '^\[INFO' $(CHECKS_BUILD)/slvt_top.log; \
	  test $$tile -eq 0 -a $$top -eq 0

# BIST map, generated into doc/
.PHONY: bist-map
bist-map:
	python3 checks/bist_map.py

# No unknown control output after reset
# The kit models only RVT cells, so the LVT and SLVT models are renamed copies.
XCHECK_MEMORIES = tb/cvu_fault_pkg.sv $(wildcard tb/macros/*.sv)
XCHECK_RTL = rtl/common/cvu_pkg.sv $(filter-out rtl/common/cvu_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/tile/*.sv) rtl/top/cvu_top_pkg.sv $(filter-out rtl/top/cvu_top_pkg.sv,$(wildcard rtl/top/*.sv))
XCHECK_CELLS = $(wildcard $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(ASAP7_CELL_MODELS)/empty.v \
  $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v
XCHECK_GATES = rtl/common/cvu_pkg.sv $(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST) $(XCHECK_CELLS)

$(CHECKS_BUILD)/cells/asap7_%.v: | $(CHECKS_BUILD)
	mkdir -p $(dir $@)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  awk '/^[ \t]*primitive/ {skip = 1} !skip {print} /^[ \t]*endprimitive/ {skip = 0}' \
	    $(ASAP7_CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	done | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@

.PHONY: xcheck-rtl xcheck-gates
xcheck-rtl: | $(CHECKS_BUILD)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_MEMORIES) checks/xcheck_tb.sv > $(CHECKS_BUILD)/xcheck_rtl.f
	$(SIM_RUN) cvu_xcheck_tb $(CHECKS_BUILD)/xcheck_rtl.f $(CHECKS_BUILD)/xcheck_rtl.log rtl xcheck
	grep -q '^xcheck PASS' $(CHECKS_BUILD)/xcheck_rtl.log

xcheck-gates: $(CHECKS_BUILD)/cells/asap7_L.v $(CHECKS_BUILD)/cells/asap7_SL.v
	test -f $(XCHECK_TOP_NETLIST) -a -f $(XCHECK_TILE_NETLIST) || { echo "xcheck-gates: $(XCHECK_TOP_NETLIST) or $(XCHECK_TILE_NETLIST) missing"; exit 1; }
	printf '%s\n' $(XCHECK_GATES) $(XCHECK_MEMORIES) checks/xcheck_tb.sv > $(CHECKS_BUILD)/xcheck_gates.f
	$(SIM_RUN) cvu_xcheck_tb $(CHECKS_BUILD)/xcheck_gates.f $(CHECKS_BUILD)/xcheck_gates.log gates xcheck
	grep -q '^xcheck PASS' $(CHECKS_BUILD)/xcheck_gates.log

# Multiplier against a signed multiply: every multiplicand against 24 corner
# values both ways round, then 4M random pairs
.PHONY: check-multiplier
check-multiplier: | $(CHECKS_BUILD)
	printf '%s\n' rtl/tile/cvu_multiplier.sv checks/multiplier/multiplier_tb.sv > $(CHECKS_BUILD)/multiplier.f
	$(SIM_RUN) cvu_multiplier_tb $(CHECKS_BUILD)/multiplier.f $(CHECKS_BUILD)/multiplier.log rtl multiplier
	grep -q '^multiplier PASS' $(CHECKS_BUILD)/multiplier.log

# Squarer RTL from its generator
.PHONY: squarer-rtl
squarer-rtl:
	python3 scripts/squarer_gen.py --out rtl/tile/cvu_squarer.sv

# Squarer against a signed square and the multiplier: every value, in order and
# then scrambled
.PHONY: check-squarer
check-squarer: | $(CHECKS_BUILD)
	printf '%s\n' rtl/tile/cvu_multiplier.sv rtl/tile/cvu_squarer.sv checks/multiplier/squarer_tb.sv > $(CHECKS_BUILD)/squarer.f
	$(SIM_RUN) cvu_squarer_tb $(CHECKS_BUILD)/squarer.f $(CHECKS_BUILD)/squarer.log rtl squarer
	grep -q '^squarer PASS' $(CHECKS_BUILD)/squarer.log

# Lane word swap: a lane with stage0_word[2] inverted against the lane as written
# The copy with the inversion is made in the build folder from the lane's RTL.
# Only the memory addresses may depend on stage0_word, which the fanout step checks.
LANE_SWAP_BUILD = $(CHECKS_BUILD)/lane_swap
.PHONY: check-lane-swap
check-lane-swap: | $(CHECKS_BUILD)
	rm -rf $(LANE_SWAP_BUILD) && mkdir -p $(LANE_SWAP_BUILD)
	sed -e 's/^module cvu_lane$$/module cvu_lane_m11/' \
	  -e 's/^  assign ram_read_address = stage0_word;$$/  assign ram_read_address = stage0_word ^ 7'"'"'d4;/' \
	  -e 's/^    stage1_word <= stage0_word;$$/    stage1_word <= stage0_word ^ 7'"'"'d4;/' \
	  rtl/tile/cvu_lane.sv > $(LANE_SWAP_BUILD)/cvu_lane_m11.sv
	test $$(diff rtl/tile/cvu_lane.sv $(LANE_SWAP_BUILD)/cvu_lane_m11.sv | grep -c '^>') -eq 3
	yosys -q -l $(LANE_SWAP_BUILD)/fanout.log -p 'read_slang rtl/common/cvu_pkg.sv rtl/tile/cvu_multiplier.sv rtl/tile/cvu_squarer.sv rtl/tile/cvu_lane.sv --top cvu_lane; prep -top cvu_lane; flatten; select -assert-none w:stage0_word %co* o:* %i o:ram_read_address o:ram_write_address %u %d'
	sby -f -d $(LANE_SWAP_BUILD)/lane checks/lane_swap/lane_swap.sby lane > $(LANE_SWAP_BUILD)/lane.log 2>&1 || { tail -5 $(LANE_SWAP_BUILD)/lane.log; exit 1; }
	sby -f -d $(LANE_SWAP_BUILD)/memory checks/lane_swap/lane_swap.sby memory > $(LANE_SWAP_BUILD)/memory.log 2>&1 || { tail -5 $(LANE_SWAP_BUILD)/memory.log; exit 1; }
	grep -h 'DONE (PASS' $(LANE_SWAP_BUILD)/lane.log $(LANE_SWAP_BUILD)/memory.log

# Tile 7's sum_off with bit 7 inverted (mutant 31 of the top's draw)
# Both copies are made in the build folder. The one whose register holds its
# inverted output, as the drawn mutant does, must change no port. The one that
# only offsets the output by 128 must show in DELTA, on the stimulus's
# rounding boundaries.
SUM_OFF_BUILD = $(CHECKS_BUILD)/sum_off
.PHONY: check-sum-off
check-sum-off: | $(CHECKS_BUILD)
	rm -rf $(SUM_OFF_BUILD) && mkdir -p $(SUM_OFF_BUILD)
	python3 checks/sum_off/stimulus.py $(SUM_OFF_BUILD)
	for variant in hold offset; do \
	  python3 checks/sum_off/mutate.py $$variant $(SUM_OFF_BUILD)/$$variant || exit 1; \
	  printf '%s\n' $(XCHECK_RTL) $(XCHECK_MEMORIES) $(SUM_OFF_BUILD)/$$variant/cvu_tile_m31.sv \
	    $(SUM_OFF_BUILD)/$$variant/cvu_top_m31.sv checks/sum_off/sum_off_tb.sv +stimulus=$(SUM_OFF_BUILD) \
	    > $(SUM_OFF_BUILD)/$$variant.f; \
	done
	$(SIM_RUN) cvu_sum_off_tb $(SUM_OFF_BUILD)/hold.f $(SUM_OFF_BUILD)/hold.log rtl sum_off
	! $(SIM_RUN) cvu_sum_off_tb $(SUM_OFF_BUILD)/offset.f $(SUM_OFF_BUILD)/offset.log rtl sum_off > /dev/null 2>&1
	grep '^sum_off FAIL .* differs from the design on s_axi_rdata' $(SUM_OFF_BUILD)/offset.log
	@echo "check-sum-off: the held inversion changed no port, the offset changed DELTA"
