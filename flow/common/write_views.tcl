# Views and figures of one layout stage: DEF, netlist, timing and utilisation

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_STAGE)
load_design $stage.odb $stage.sdc

set views $::env(LEVEL_BUILD)/views
set reports $::env(LEVEL_BUILD)/reports
file mkdir $views $reports
set name $::env(DESIGN_NAME)_$stage

# Views
# Taps carry no logic, so the netlist for the equivalence check leaves them out.
write_def $views/$name.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $views/$name.v

# Cell figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set taps 0
set tap_area 0.0
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Timing with the built tree from the clock tree stage on, and extracted wires
# once they are routed
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
  extract_parasitics {*}$::env(VIEW_EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set figures [open $reports/$name.figures w]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
puts $figures [format "taps %d" $taps]
puts $figures [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $figures [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
puts $figures [format "cell_density_pct %.1f" [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
foreach flavour {R L SL} {
  puts $figures [format "share_%s_pct %.1f" $flavour [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
close $figures

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/$name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.rpt
