# Synthesis of both levels against the speed grade's constraints, included by checks/grade.mk
# The netlists stay in the build folder and feed no layout.
.PHONY: grade-synth
grade-synth: $(GRADE_BUILD)/sdc_changes.txt
	env SYNTH_TOP=cvu_tile SYNTH_OUT=$(abspath $(GRADE_BUILD)/synth/tile) \
	  SYNTH_SOURCES="$(abspath rtl/common/cvu_pkg.sv $(filter-out rtl/common/cvu_pkg.sv,$(wildcard rtl/common/*.sv)) $(wildcard rtl/tile/*.sv))" \
	  SYNTH_SDC=$(abspath $(GRADE_SDC_DIR)/tile/func.sdc) SYNTH_THREADS=$(LAYOUT_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS) $(FLAT_MACRO_LIBS)" \
	  $(SYNTH_EXE) tools/synth.tcl > $(GRADE_BUILD)/synth_tile.log 2>&1
	env SYNTH_TOP=cvu_top SYNTH_OUT=$(abspath $(GRADE_BUILD)/synth/top) \
	  SYNTH_SOURCES="$(abspath rtl/common/cvu_pkg.sv $(filter-out rtl/common/cvu_pkg.sv,$(wildcard rtl/common/*.sv)) rtl/top/cvu_top_pkg.sv $(filter-out rtl/top/cvu_top_pkg.sv,$(wildcard rtl/top/*.sv)))" \
	  SYNTH_SDC=$(abspath $(GRADE_SDC_DIR)/top/func.sdc) SYNTH_THREADS=$(LAYOUT_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS) $(FLAT_TILE_VIEWS)/cvu_tile_slow.lib" \
	  $(SYNTH_EXE) tools/synth.tcl > $(GRADE_BUILD)/synth_top.log 2>&1
	grep -h 'FLOW-040\|FLOW-046' $(GRADE_BUILD)/synth_tile.log $(GRADE_BUILD)/synth_top.log
