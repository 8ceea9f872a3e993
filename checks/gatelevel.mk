# Chain map, scan shift, gate-level March runs and the AXI-reset busy bench on the layout netlists
# The final netlists are used where they exist, the placed ones otherwise.

FLOW_HOME ?= /opt/orfs/flow
SIM_RUN ?= tools/sim_run.sh
GATELEVEL_BUILD = build/gatelevel
GATELEVEL_TILE_NETLIST ?= $(firstword $(wildcard build/tile/views/cvu_tile_6_final.v) build/tile/views/cvu_tile_3_place.v)
GATELEVEL_TOP_NETLIST ?= $(firstword $(wildcard build/top/views/cvu_top_6_final.v) build/top/views/cvu_top_3_place.v)

# Cell and memory models
# The kit models only RVT cells, so the LVT and SLVT models are renamed copies, fill cells included.
GATELEVEL_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATELEVEL_CELLS = $(wildcard $(GATELEVEL_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(GATELEVEL_CELL_MODELS)/empty.v \
  $(GATELEVEL_BUILD)/cells/asap7_L.v $(GATELEVEL_BUILD)/cells/asap7_SL.v
GATELEVEL_MEMORIES = tb/cvu_fault_pkg.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv
GATELEVEL_TILE_FILES = rtl/common/cvu_pkg.sv $(GATELEVEL_TILE_NETLIST) $(GATELEVEL_CELLS) $(GATELEVEL_MEMORIES)
GATELEVEL_TOP_FILES = rtl/common/cvu_pkg.sv $(GATELEVEL_TOP_NETLIST) $(GATELEVEL_TILE_NETLIST) $(GATELEVEL_CELLS) \
  $(GATELEVEL_MEMORIES)
SCAN_SHIFT_BENCH = checks/scan_shift/scan_shift_checker.sv

$(GATELEVEL_BUILD)/cells/asap7_%.v:
	mkdir -p $(dir $@)
	for group in AO INVBUF OA SEQ SIMPLE; do \
	  awk '/^[ \t]*primitive/ {skip = 1} !skip {print} /^[ \t]*endprimitive/ {skip = 0}' \
	    $(GATELEVEL_CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v; \
	done | cat - $(GATELEVEL_CELL_MODELS)/empty.v | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@
	grep -q '^module SDFHx1_ASAP7_75t_$* ' $@ || { rm -f $@; echo "gatelevel: no cell models in $(GATELEVEL_CELL_MODELS)"; exit 1; }

.PHONY: gatelevel-netlists
gatelevel-netlists:
	@for netlist in $(GATELEVEL_TILE_NETLIST) $(GATELEVEL_TOP_NETLIST); do \
	  test -f $$netlist || { echo "gatelevel: $$netlist missing"; exit 1; }; \
	done
	@echo "gatelevel: netlists $(GATELEVEL_TILE_NETLIST) and $(GATELEVEL_TOP_NETLIST)"

# Chain map, generated into doc/
.PHONY: chain-map
chain-map: gatelevel-netlists
	python3 checks/chain_map.py --tile $(GATELEVEL_TILE_NETLIST) --top $(GATELEVEL_TOP_NETLIST) \
	  --bench-dir $(GATELEVEL_BUILD)

# Scan shift through every chain of the tile and of the top
.PHONY: scan-shift
scan-shift: gatelevel-netlists $(GATELEVEL_BUILD)/cells/asap7_L.v $(GATELEVEL_BUILD)/cells/asap7_SL.v
	python3 checks/chain_map.py --tile $(GATELEVEL_TILE_NETLIST) --top $(GATELEVEL_TOP_NETLIST) \
	  --csv $(GATELEVEL_BUILD)/chain_map.csv --bench-dir $(GATELEVEL_BUILD)
	printf '%s\n' $(GATELEVEL_TILE_FILES) $(SCAN_SHIFT_BENCH) checks/scan_shift/tile_shift_tb.sv \
	  +chains=$(GATELEVEL_BUILD)/chains_tile.txt > $(GATELEVEL_BUILD)/shift_tile.f
	$(SIM_RUN) tile_shift_tb $(GATELEVEL_BUILD)/shift_tile.f $(GATELEVEL_BUILD)/shift_tile.log gates scan_shift
	grep -q '^scan_shift PASS' $(GATELEVEL_BUILD)/shift_tile.log
	printf '%s\n' $(GATELEVEL_TOP_FILES) $(SCAN_SHIFT_BENCH) checks/scan_shift/top_shift_tb.sv \
	  +chains=$(GATELEVEL_BUILD)/chains_top.txt > $(GATELEVEL_BUILD)/shift_top.f
	$(SIM_RUN) top_shift_tb $(GATELEVEL_BUILD)/shift_top.f $(GATELEVEL_BUILD)/shift_top.log gates scan_shift
	grep -q '^scan_shift PASS' $(GATELEVEL_BUILD)/shift_top.log

# The same shift on copies with one SI pin left open, at each level, which must fail
SCAN_CUT = $(GATELEVEL_BUILD)/cut
SCAN_CUT_TILE_CHAIN ?= 5
SCAN_CUT_TOP_CHAIN ?= 170
.PHONY: scan-shift-cut
scan-shift-cut: scan-shift
	mkdir -p $(SCAN_CUT)
	python3 checks/scan_shift/cut_chain.py $(GATELEVEL_TILE_NETLIST) $(GATELEVEL_BUILD)/chain_map.csv \
	  $(SCAN_CUT_TILE_CHAIN) $(SCAN_CUT)/cvu_tile.v
	python3 checks/scan_shift/cut_chain.py $(GATELEVEL_TOP_NETLIST) $(GATELEVEL_BUILD)/chain_map.csv \
	  $(SCAN_CUT_TOP_CHAIN) $(SCAN_CUT)/cvu_top.v
	! python3 checks/chain_map.py --tile $(SCAN_CUT)/cvu_tile.v --top $(GATELEVEL_TOP_NETLIST) --csv $(SCAN_CUT)/map.csv
	! python3 checks/chain_map.py --tile $(GATELEVEL_TILE_NETLIST) --top $(SCAN_CUT)/cvu_top.v --csv $(SCAN_CUT)/map.csv
	sed 's#^$(GATELEVEL_TILE_NETLIST)$$#$(SCAN_CUT)/cvu_tile.v#' $(GATELEVEL_BUILD)/shift_tile.f > $(SCAN_CUT)/shift_tile.f
	! $(SIM_RUN) tile_shift_tb $(SCAN_CUT)/shift_tile.f $(SCAN_CUT)/shift_tile.log gates scan_shift
	grep -q '^scan_shift: cvu_tile chain $(SCAN_CUT_TILE_CHAIN),' $(SCAN_CUT)/shift_tile.log
	sed 's#^$(GATELEVEL_TOP_NETLIST)$$#$(SCAN_CUT)/cvu_top.v#' $(GATELEVEL_BUILD)/shift_top.f > $(SCAN_CUT)/shift_top.f
	! $(SIM_RUN) top_shift_tb $(SCAN_CUT)/shift_top.f $(SCAN_CUT)/shift_top.log gates scan_shift
	grep -q '^scan_shift: cvu_top chain $(SCAN_CUT_TOP_CHAIN),' $(SCAN_CUT)/shift_top.log
	@echo "scan-shift-cut: both cut chains failed as expected"

# March run over all 72 memories on the flat netlist, then one with a stuck bit
# The bench's own fault is taken unless plusargs such as +fault_tile=2 +fault_memory=3 are given.
GATE_MBIST_FAULT ?=
# +clk_period_ps=909 runs it at the speed grade's clock
GATE_MBIST_PLUSARGS ?=
.PHONY: gate-mbist
gate-mbist: gatelevel-netlists $(GATELEVEL_BUILD)/cells/asap7_L.v $(GATELEVEL_BUILD)/cells/asap7_SL.v
	printf '%s\n' $(GATELEVEL_TOP_FILES) checks/gate_mbist/gate_mbist_tb.sv $(GATE_MBIST_FAULT) $(GATE_MBIST_PLUSARGS) > $(GATELEVEL_BUILD)/gate_mbist.f
	$(SIM_RUN) gate_mbist_tb $(GATELEVEL_BUILD)/gate_mbist.f $(GATELEVEL_BUILD)/gate_mbist.log gates gate_mbist
	grep -q '^gate_mbist PASS' $(GATELEVEL_BUILD)/gate_mbist.log

# Busy flags across an AXI reset during a snapshot and a March run, on the RTL and on the flat netlists
# +period_ns=0.909 runs it at the speed grade's clock
AXI_RESET_BUSY_BENCH = checks/axi_reset_busy/axi_reset_busy_tb.sv
AXI_RESET_BUSY_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cvu_top.json"))["files"]))')
AXI_RESET_BUSY_PLUSARGS ?=
.PHONY: axi-reset-busy gate-axi-reset-busy
axi-reset-busy:
	mkdir -p $(GATELEVEL_BUILD)
	printf '%s\n' $(AXI_RESET_BUSY_RTL) $(GATELEVEL_MEMORIES) $(AXI_RESET_BUSY_BENCH) $(AXI_RESET_BUSY_PLUSARGS) \
	  > $(GATELEVEL_BUILD)/axi_reset_busy.f
	$(SIM_RUN) axi_reset_busy_tb $(GATELEVEL_BUILD)/axi_reset_busy.f $(GATELEVEL_BUILD)/axi_reset_busy.log rtl BENCH
	test "$$(grep '^BENCH ' $(GATELEVEL_BUILD)/axi_reset_busy.log | tail -n 1)" = "BENCH PASS"

gate-axi-reset-busy: gatelevel-netlists $(GATELEVEL_BUILD)/cells/asap7_L.v $(GATELEVEL_BUILD)/cells/asap7_SL.v
	printf '%s\n' $(GATELEVEL_TOP_FILES) $(AXI_RESET_BUSY_BENCH) $(AXI_RESET_BUSY_PLUSARGS) \
	  > $(GATELEVEL_BUILD)/gate_axi_reset_busy.f
	$(SIM_RUN) axi_reset_busy_tb $(GATELEVEL_BUILD)/gate_axi_reset_busy.f $(GATELEVEL_BUILD)/gate_axi_reset_busy.log \
	  gates BENCH
	test "$$(grep '^BENCH ' $(GATELEVEL_BUILD)/gate_axi_reset_busy.log | tail -n 1)" = "BENCH PASS"

# The committed chain map must match the netlists
.PHONY: chain-map-check
chain-map-check: gatelevel-netlists
	mkdir -p $(GATELEVEL_BUILD)
	python3 checks/chain_map.py --tile $(GATELEVEL_TILE_NETLIST) --top $(GATELEVEL_TOP_NETLIST) \
	  --csv $(GATELEVEL_BUILD)/chain_map.csv
	tail -n +2 doc/chain_map.csv > $(GATELEVEL_BUILD)/chain_map_doc.body
	tail -n +2 $(GATELEVEL_BUILD)/chain_map.csv > $(GATELEVEL_BUILD)/chain_map_new.body
	cmp $(GATELEVEL_BUILD)/chain_map_doc.body $(GATELEVEL_BUILD)/chain_map_new.body || \
	  { echo "chain-map-check: doc/chain_map.csv differs from the netlists, run make chain-map"; exit 1; }
	@echo "chain-map-check: doc/chain_map.csv matches the netlists"
