# Bound on crosstalk at the routed top: slack with every coupling capacitance grounded
# at a factor, 2 for setup (aggressors switching against the victim) and 0 for hold
# (with it), against 1 for the extraction as it is

set corner $::env(XTALK_CORNER)
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

proc need {path} {
  if {![file readable $path]} {
    error "input $path not found"
  }
  return $path
}

# Worst slack and failing endpoints, over all paths and over those through a tile pin
proc figures {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
  set worst {1e9 1e9}
  set failing {0 0}
  set count {0 0}
  foreach end $ends {
    set slack [get_property $end slack]
    set boundary 0
    foreach pin [[$end path] pins] {
      if {[get_property [$pin instance] ref_name] eq "cvu_tile"} {
        set boundary 1
        break
      }
    }
    foreach group [expr {$boundary ? {0 1} : {0}}] {
      lset count $group [expr {[lindex $count $group] + 1}]
      if {$slack < [lindex $worst $group]} { lset worst $group $slack }
      if {$slack < 0} { lset failing $group [expr {[lindex $failing $group] + 1}] }
    }
  }
  return [list [format %.1f [lindex $worst 0]] [lindex $failing 0] [lindex $count 0] \
    [format %.1f [lindex $worst 1]] [lindex $failing 1] [lindex $count 1]]
}

if {[catch {
  foreach lib $::env(XTALK_LIBS) {
    read_liberty [need $lib]
  }
  read_verilog [need $::env(XTALK_NETLIST)]
  link_design -no_black_boxes cvu_top
  set factor $::env(XTALK_FACTOR)
  read_spef -coupling_reduction_factor $factor [need $::env(XTALK_SPEF)]
  set ::clock_tree_built 1
  read_sdc [need $::env(XTALK_SDC)]
  set_propagated_clock [all_clocks]
  lassign [figures $side] worst failing count boundary_worst boundary_failing boundary_count
  puts [format "crosstalk %s %s, coupling x%s: worst %s ps, %d of %d endpoints failing; through tile pins worst %s ps, %d of %d failing" \
    $corner $check $::env(XTALK_LABEL) $worst $failing $count $boundary_worst $boundary_failing $boundary_count]
} message]} {
  puts "FAIL  crosstalk $corner: could not run: $message"
  exit 1
}
exit 0
