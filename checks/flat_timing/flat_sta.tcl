# Flat timing of the top with its eight tiles as netlists, one mode and corner a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report $::env(FLAT_REPORT)
set label $::env(FLAT_PARASITICS)
set path_count 10
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set problems {}

proc need {path} {
  if {![file readable $path]} {
    error "input $path not found"
  }
  return $path
}

# Run a reading step and keep every warning or error that it prints about the design.
# The kit's Liberty warns about its own tables (STA-1212 and the like), which are left
# out here because they are no fault of ours.
proc read_step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    lappend ::problems "$name: $message"
    return
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {\.lib(\.gz)? line \d+} $line]} {
      lappend ::problems "$name: $line"
    }
  }
}

# Clock arrival at the register that drives a pin, in ps from its rising clock edge
proc launch_latency {pin side} {
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$candidate vertices] 0] rise $side]
      if {$path ne "NULL"} {
        return [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  return ""
}

if {[catch {

# Design
read_step liberty {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty [need $lib]
  }
}
read_step netlists {
  read_verilog [need $::env(FLAT_TILE_NETLIST)]
  read_verilog [need $::env(FLAT_TOP_NETLIST)]
  link_design -no_black_boxes cvu_top
}
if {[llength $problems]} {
  foreach problem $problems { puts "FAIL  $problem" }
  puts "FAIL  flat $mode $corner: design not read"
  exit 1
}
foreach tile $tiles {
  set cell [get_cells -quiet $tile]
  if {![llength $cell] || [get_property $cell ref_name] ne "cvu_tile"} {
    lappend problems "no cvu_tile instance $tile"
  }
}

# Parasitics, the top's own and one copy of the tile's for each instance
read_step "top SPEF" {
  read_spef [need $::env(FLAT_TOP_SPEF)]
}
foreach tile $tiles {
  read_step "tile SPEF on $tile" {
    read_spef -path $tile [need $::env(FLAT_TILE_SPEF)]
  }
}
# A driver without parasitics counts only where its net has a load. Unused ports
# and the adders' unused carry outputs have none, and the extractor skips them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  lappend problems "no parasitic annotation summary to read"
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set driver [get_ports -quiet $name]
    set net [get_nets -quiet $name]
  }
  if {![llength $driver] || ![llength $net]} {
    lappend missing $name
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "parasitics: [llength $missing] loaded drivers unannotated, $unloaded unannotated drivers without a load"
if {[llength $missing]} {
  lappend problems "[llength $missing] loaded drivers without parasitics: [lrange $missing 0 4]"
}

# Constraints of the mode, with the clocks propagated through both levels
# A placed top has no clock tree yet, so its clocks stay ideal, in the tiles too, and
# the skew at the boundary is not measured.
set top_tree [expr {$::env(FLAT_TOP_CLOCK) eq "propagated"}]
set ::clock_tree_built $top_tree
# The SDC's axi_clk has no path from clk, because its divider stands outside the
# block (STA-1062 expected, the SDC says why).
read_step "$mode SDC" {
  read_sdc [need $::env(FLAT_SDC)]
}
set problems [lsearch -all -inline -not $problems {*Warning 1062: generated clock axi_clk*}]
if {$top_tree} {
  set_propagated_clock [all_clocks]
}


# Worst slack and TNS, setup at the slow corner and hold at the fast one
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set failing [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max -0.001]]

# Start and end of a path, by pin name
proc path_ends {end} {
  set start_pin [[[$end path] start_path] pin]
  return "[get_full_name $start_pin] -> [get_full_name [$end pin]]"
}
set worst_paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
if {[llength $worst_paths]} {
  set worst_ends [path_ends [lindex $worst_paths 0]]
} else {
  set worst_ends "none"
  lappend problems "no $check path found"
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Flat $check timing, $mode mode, $corner corner ($label)\n"
puts $channel [format "worst slack %.1f ps, TNS %.1f ps, %d failing endpoints\n" $worst $total $failing]
close $channel
report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report

# Paths across the tile boundaries, into and out of the tiles
# For each crossing the launch and capture clock latencies give the skew between the
# strip registers and the tiles' edge registers.
set boundary_lines {}
set worst_crossing {}
foreach tile $tiles {
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" $tile/*]
    set pins [lmap pin $pins {expr {[get_name $pin] in {clk} ? [continue] : $pin}}]
    if {![llength $pins]} {
      lappend problems "$tile has no $direction pins to trace"
      continue
    }
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set launch {}
    set capture {}
    set skews {}
    foreach end $ends {
      set start_pin [[[$end path] start_path] pin]
      set end_pin [$end pin]
      # Ports of the top have no register and no latency of their own
      if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port] || [$end is_output_delay]} continue
      set source [launch_latency $start_pin $side]
      set target [sta::time_sta_ui [$end target_clk_delay]]
      if {$source eq ""} continue
      lappend launch $source
      lappend capture $target
      lappend skews [expr {$target - $source}]
    }
    set first [lindex $ends 0]
    set slack [sta::time_sta_ui [$first slack]]
    if {$worst_crossing eq "" || $slack < [lindex $worst_crossing 0]} {
      set worst_crossing [list $slack $tile $direction [path_ends $first]]
    }
    set summary [format "%s %-6s %4d paths, worst slack %7.1f ps" $tile $direction [llength $ends] $slack]
    if {!$top_tree} {
      append summary ", skew not measured (ideal clocks)"
    } elseif {[llength $skews]} {
      set edge [expr {$direction eq "input" ? $capture : $launch}]
      set strip [expr {$direction eq "input" ? $launch : $capture}]
      append summary [format ", latency edge %.1f to %.1f ps, strip %.1f to %.1f ps, skew (capture - launch) %.1f to %.1f ps" \
        [tcl::mathfunc::min {*}$edge] [tcl::mathfunc::max {*}$edge] \
        [tcl::mathfunc::min {*}$strip] [tcl::mathfunc::max {*}$strip] \
        [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
    }
    lappend boundary_lines $summary
  }
}

set channel [open $report a]
puts $channel "\nTile boundary crossings, one path per endpoint\n"
puts $channel [join $boundary_lines "\n"]
puts $channel "\nWorst paths into the tiles\n"
close $channel
report_checks -path_delay $side -through [get_pins -filter "direction == input" u_tile_*/*] \
  -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
puts $channel "\nWorst paths out of the tiles\n"
close $channel
report_checks -path_delay $side -through [get_pins -filter "direction == output" u_tile_*/*] \
  -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -digits 1 >> $report

# Summary
# A fault in the parasitics or constraints fails the session here, after the figures.
puts [join $boundary_lines "\n"]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end -digits 1
set verdict [expr {$worst >= 0 && ![llength $problems] ? "pass" : "FAIL"}]
foreach problem [lrange $problems 0 9] { puts "FAIL  $problem" }
if {[llength $problems] > 10} {
  puts "FAIL  and [expr {[llength $problems] - 10}] more input faults"
}
puts [format "%s  flat %s %s %s: worst slack %.1f ps (%s), TNS %.1f ps, %d failing endpoints, worst crossing %.1f ps (%s %s, %s), %s; report %s" \
  $verdict $mode $corner $check $worst $worst_ends $total $failing \
  {*}[expr {$worst_crossing eq "" ? {0 none - none} : $worst_crossing}] $label $report]
exit [expr {$verdict eq "pass" ? 0 : 1}]

} message]} {
  puts "FAIL  flat $mode $corner: could not run: $message"
  exit 1
}
