# Failing endpoints at the grade's period, sorted into classes, one level, stage, mode and corner a session

set level $::env(GRADE_LEVEL)
set stage $::env(GRADE_STAGE)
set mode $::env(GRADE_MODE)
set corner $::env(GRADE_CORNER)
set out $::env(GRADE_OUT)
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set problems {}
set tag "$level $stage $mode $corner"

proc need {path} {
  if {![file readable $path]} {
    error "input $path not found"
  }
  return $path
}

# Run a reading step and keep every warning about the design. The kit's Liberty
# warns about its own tables, and the top's axi_clk has no path from clk because
# its divider stands outside the block (STA-1062, the SDC says why).
proc read_step {name script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    lappend ::problems "$name: $message"
    return
  }
  foreach line [split $text "\n"] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {[regexp {\.lib(\.gz)? line \d+} $line] || [regexp {Warning 1062: generated clock axi_clk} $line]} continue
    lappend ::problems "$name: $line"
  }
}

proc ps {value} {
  return [format %.1f $value]
}

if {[catch {

# Design
read_step liberty {
  foreach lib $::env(GRADE_LIBS) {
    read_liberty [need $lib]
  }
}
read_step netlists {
  foreach netlist $::env(GRADE_NETLISTS) {
    read_verilog [need $netlist]
  }
  link_design -no_black_boxes $::env(GRADE_TOP)
}

# Parasitics: the level's own, and for flat timing one copy of the tile's for each instance
read_step SPEF {
  read_spef [need $::env(GRADE_SPEF)]
}
if {$level eq "flat"} {
  foreach tile $tiles {
    read_step "tile SPEF on $tile" {
      read_spef -path $tile [need $::env(GRADE_TILE_SPEF)]
    }
  }
}

# Constraints, against the built tree once there is one
set ::clock_tree_built [expr {$stage eq "routed"}]
read_step SDC {
  read_sdc [need $::env(GRADE_SDC)]
}
# Before the tree the clock nets are single unbuffered wires, whose estimated slew
# would run the tile model's insertion delay table far outside its range (-8 ns at
# the top). The ideal clocks, and the clock pins of tiles and memories, get the
# slew of the built tree's leaves instead.
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_transition $::env(GRADE_IDEAL_SLEW) [all_clocks]
  set hard_clock_pins [get_pins -quiet -filter "is_clock" */clk]
  if {[llength $hard_clock_pins]} {
    set_assigned_transition $::env(GRADE_IDEAL_SLEW) $hard_clock_pins
  }
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 9] { puts "FAIL  $problem" }
  error "[llength $problems] faults in the inputs"
}

# Classes, first match wins
source [need $::env(GRADE_CLASSES)]

proc class_of {check start end} {
  foreach rule $::classes {
    lassign $rule name where rule_check pattern
    if {$rule_check ne $check} continue
    set here 0
    foreach item $where {
      if {[string match $item "$::level/$::stage"]} { set here 1 }
    }
    if {!$here} continue
    if {[regexp -- $pattern "$start -> $end"]} {
      return $name
    }
  }
  return unclassified
}

# Clock arrival at the register that launches a path, 0 at a port
proc launch_latency {pin side} {
  if {[$pin is_top_level_port]} {
    return 0.0
  }
  foreach candidate [get_pins -of_objects [$pin instance]] {
    if {[get_property $candidate is_register_clock]} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$candidate vertices] 0] rise $side]
      if {$path ne "NULL"} {
        return [sta::time_sta_ui [$path arrival]]
      }
    }
  }
  return 0.0
}

# Every failing endpoint of each check, with its clocks and cells
set table [open $out.tsv w]
puts $table [join {check slack class start end launch_latency capture_latency cells path} "\t"]
set summary [open $out.summary w]
set worst_ends {}
foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]

  # Worst path of the check, failing or not, in full
  # It comes first: a later path search or report frees the path ends of an earlier
  # one, and sta stopped with a segmentation fault on the failing ends' list when
  # this search and report came after it (run record 019).
  set worst_path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set worst_line ""
  if {$worst_path ne ""} {
    set worst_line [format "grade %s %s worst path: %s -> %s" $tag $check \
      [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]]
    report_checks -path_delay $side -group_path_count 1 -digits 1 > $out.$check.worst.rpt
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max -0.0001 -sort_by_slack]
  puts $summary [format "grade %s %s: worst %s ps, TNS %s ps, %d failing endpoints" $tag $check \
    [ps $worst] [ps $total] [llength $ends]]
  if {$worst_line ne ""} { puts $summary $worst_line }
  set counts {}
  foreach end $ends {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set cells {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_property [$pin instance] ref_name]
      }
    }
    set class [class_of $check $start $finish]
    puts $table [join [list $check [ps $slack] $class $start $finish \
      [ps [launch_latency [get_property $end startpoint] $side]] [ps [sta::time_sta_ui [$end target_clk_delay]]] \
      [llength $cells] [join $cells " "]] "\t"]
    if {![dict exists $counts $class]} {
      dict set counts $class [list 0 0.0 $slack $start $finish]
    }
    lassign [dict get $counts $class] count class_total class_worst first_start first_end
    dict set counts $class [list [incr count] [expr {$class_total + $slack}] $class_worst $first_start $first_end]
  }
  dict for {class figures} $counts {
    lassign $figures count class_total class_worst first_start first_end
    puts $summary [format "class %s %s %s: %d endpoints, worst %s ps, TNS %s ps, from %s to %s" $tag $check $class \
      $count [ps $class_worst] [ps $class_total] $first_start $first_end]
    lappend worst_ends [list $check $side $class $first_start $first_end]
  }
}
close $table

# The worst path of each class, stage by stage
set report [open $out.rpt w]
puts $report "Worst path of each class, $tag\n"
close $report
foreach entry $worst_ends {
  lassign $entry check side class start end
  set report [open $out.rpt a]
  puts $report "\n=== $check, class $class\n"
  close $report
  set from [get_pins -quiet $start]
  if {![llength $from]} { set from [get_ports $start] }
  set to [get_pins -quiet $end]
  if {![llength $to]} { set to [get_ports $end] }
  report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
    -fields {input_pin slew capacitance fanout} -digits 1 >> $out.rpt
}

# Clock arrival at the registers, for the tree's share of the misses
if {$::clock_tree_built} {
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set late [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$late eq "NULL"} continue
    lappend latencies [sta::time_sta_ui [$late arrival]]
  }
  set sorted [lsort -real $latencies]
  set count [llength $sorted]
  if {$count} {
    puts $summary [format "clock %s: %d register clock pins, late arrival %s to %s ps, median %s ps" $tag $count \
      [ps [lindex $sorted 0]] [ps [lindex $sorted end]] [ps [lindex $sorted [expr {$count / 2}]]]]
  }
}
close $summary

set channel [open $out.summary]
puts -nonewline [read $channel]
close $channel
puts "done  grade $tag"

} message]} {
  puts "FAIL  grade $tag: could not run: $message"
  exit 1
}
exit 0
