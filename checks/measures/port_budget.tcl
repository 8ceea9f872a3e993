# Tile port delays on the routed top against the tile's budgets, one mode and corner a session

set step $::env(MEASURE_STEP)
set mode $::env(MEASURE_MODE)
set corner $::env(MEASURE_CORNER)
set problems {}
set sources {}

proc need {path} {
  if {![file readable $path]} {
    error "input $path not found"
  }
  lappend ::sources $path
  return $path
}

# Run a reading step and stop on any warning about the design. The kit's Liberty
# warns about its own tables, and the top's axi_clk has no path from clk because
# its divider stands outside the block (STA-1062, the top's SDC says why).
proc read_checked {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  foreach line [split $text "\n"] {
    if {![regexp {^(Warning|Error)} $line]} continue
    if {[regexp {\.lib(\.gz)? line \d+} $line] || [regexp {^Warning 1062: generated clock axi_clk} $line]} continue
    error "input not read cleanly: $line"
  }
}

proc read_libraries {} {
  foreach lib $::env(MEASURE_LIBS) {
    read_liberty [need $lib]
  }
}

proc ps {value} {
  return [format %.1f $value]
}

# Budgets as the tile's SDC sets them, port by port
proc record_delay {kind arguments} {
  set sides {}
  set values {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string is double -strict $word]} {
      lappend values $word
      continue
    }
    switch -glob -- $word {
      -max { lappend sides max }
      -min { lappend sides min }
      -clock - -reference_pin { incr i }
      -* {}
      default { lappend values $word }
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  lassign $values delay objects
  foreach object $objects {
    foreach port [get_ports $object] {
      foreach side $sides {
        dict set ::budgets [get_name $port] ${kind}_$side $delay
      }
    }
  }
}

# Tile: the mean clock arrival at its registers, which its budgets count from
proc measure_tile {} {
  global mode corner
  read_checked {
    read_libraries
    read_verilog [need $::env(MEASURE_NETLIST)]
    link_design -no_black_boxes cvu_tile
    read_spef [need $::env(MEASURE_SPEF)]
  }

  set ::budgets {}
  rename set_input_delay set_input_delay_kept
  rename set_output_delay set_output_delay_kept
  proc set_input_delay {args} {
    record_delay input $args
    uplevel 1 set_input_delay_kept $args
  }
  proc set_output_delay {args} {
    record_delay output $args
    uplevel 1 set_output_delay_kept $args
  }
  set ::clock_tree_built 1
  read_checked {
    read_sdc [need $::env(MEASURE_SDC)]
  }
  rename set_input_delay {}
  rename set_output_delay {}
  rename set_input_delay_kept set_input_delay
  rename set_output_delay_kept set_output_delay

  set mean [mean_clock_arrival clk]
  if {$mean <= 0} {
    error "no propagated clock arrival at the tile's registers"
  }
  set slew [get_property [get_ports clk] slew_max]
  set file [open $::env(MEASURE_INSERTION) w]
  puts $file [list mode $mode corner $corner mean $mean slew $slew budgets $::budgets sources $::sources]
  close $file
  puts [format "cvu_tile %s %s: mean clock arrival %.1f ps at a clk slew of %.1f ps, budgets on %d ports" \
    $mode $corner $mean $slew [dict size $::budgets]]
  return 1
}

# One timing() table of the view's clk pin, as {slews} {rise values}
proc view_table {lib_text timing_type} {
  if {![regexp {pin\("clk"\)(.*?)\n    \W\n} $lib_text -> pin_text]} {
    error "no clk pin in the timing view"
  }
  set pattern "timing_type : $timing_type;\\W*cell_rise\\((\\w+)\\)\\W*values\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $pin_text -> template values]} {
    error "no $timing_type table on the view's clk pin"
  }
  set pattern "lu_table_template\\($template\\)\\W*variable_1 : \\w+;\\W*index_1\\s*\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $lib_text -> index]} {
    error "no index for template $template"
  }
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

# Linear interpolation in a one-dimensional table, held at its ends
proc lookup {table slew} {
  lassign $table slews values
  if {$slew <= [lindex $slews 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$i - 1}]]
      set fraction [expr {($slew - $low) / ($high - $low)}]
      return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
    }
  }
  return [lindex $values end]
}

proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [list [sta::time_sta_ui [$path arrival]] [path_clock $path]]
}

proc path_clock {path} {
  if {![regexp {(\S+) [v^] } [$path tag] -> clock]} {
    return ""
  }
  return [string map {\\ {}} $clock]
}

proc register_clock_pin {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

# Capture edge of a check, from its clock arrival at the capturing pin. Budgets are
# converted for the next edge in setup and the same edge in hold, so anything else
# (a multicycle or a crossing) is reported instead of converted.
proc capture_edge {end side period} {
  set sign [expr {$side eq "max" ? 1 : -1}]
  set clock_time [expr {[sta::time_sta_ui [$end data_required_time]] + $sign * [sta::time_sta_ui [$end margin]]}]
  set offset [expr {$clock_time - [sta::time_sta_ui [$end target_clk_delay]]}]
  set edge [expr {$period * round($offset / $period)}]
  set expected [expr {$side eq "max" ? $period : 0.0}]
  if {abs($edge - $expected) > 0.01 * $period} {
    return [list "" $clock_time]
  }
  return [list $edge $clock_time]
}

# Worst figure of a list of {value where} pairs
proc extreme {pairs side} {
  set sorted [lsort -real -index 0 [expr {$side eq "max" ? "-decreasing" : "-increasing"}] $pairs]
  return [lindex $sorted 0]
}

proc range_text {values} {
  if {![llength $values]} { return "-" }
  return "[ps [tcl::mathfunc::min {*}$values]] to [ps [tcl::mathfunc::max {*}$values]]"
}

set row_format "%-8s %-3s %5s %5s %8s %-26s %8s %-26s %7s %-26s %7s %-26s %-16s %-11s %s"

# Top: every tile pin's delay as the tile's SDC counts it
proc measure_top {} {
  global mode corner problems
  set inserted [open [need $::env(MEASURE_INSERTION)]]
  set tile [read $inserted]
  close $inserted
  if {[dict get $tile mode] ne $mode || [dict get $tile corner] ne $corner} {
    error "$::env(MEASURE_INSERTION) is for [dict get $tile mode] [dict get $tile corner], not $mode $corner"
  }
  foreach path [dict get $tile sources] {
    lappend ::sources $path
  }
  set budgets [dict get $tile budgets]

  read_checked {
    read_libraries
    read_liberty [need $::env(MEASURE_VIEW)]
    read_verilog [need $::env(MEASURE_NETLIST)]
    link_design -no_black_boxes cvu_top
    read_spef [need $::env(MEASURE_SPEF)]
  }
  set ::clock_tree_built 1
  read_checked {
    read_sdc [need $::env(MEASURE_SDC)]
  }
  set_propagated_clock [all_clocks]

  # The tile's SDC applies its own uncertainty, so the top's is dropped here to
  # avoid counting it twice.
  foreach from [all_clocks] {
    set_clock_uncertainty -setup 0 $from
    set_clock_uncertainty -hold 0 $from
    foreach to [all_clocks] {
      set_clock_uncertainty -setup 0 -from $from -to $to
      set_clock_uncertainty -hold 0 -from $from -to $to
    }
  }
  sta::worst_slack -max
  sta::worst_slack -min

  # Tiles
  set tiles [lsort -dictionary [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq "cvu_tile" ? [get_full_name $cell] : [continue]}
  }]]
  if {[llength $tiles] != 8} {
    error "[llength $tiles] cvu_tile instances, not 8"
  }

  # Interface groups. tile_id is tied off at the top, and the mode pins are static
  # by the top's case analysis, so those may be constant. Any other constant pin is
  # a fault in the netlist or the constraints.
  set groups {
    bc {bc_*} ctl {ctl_*} snap {snap_*} sum {sum_*} mbist {mbist_*}
    scan {scan_in* scan_out*} reset {rst_n} tile_id {tile_id*} test {test_mode scan_en}
  }
  set may_be_constant {tile_id* test_mode mbist_mode scan_en}

  # Insertion delay of the tile at the top's clk slew: the tile's own mean, moved by
  # the slope of its view's clock tree table between the two slews
  set lib_file [open $::env(MEASURE_VIEW)]
  set view_tree [view_table [read $lib_file] min_clock_tree_path]
  close $lib_file
  set tile_mean [dict get $tile mean]
  set tile_slew [dict get $tile slew]

  array set kinds {input to output through}
  set measured {}
  set latency_rows {}
  foreach name $tiles {
    set clock_pin [get_pins $name/clk]
    set early [clock_arrival $clock_pin min]
    set late [clock_arrival $clock_pin max]
    if {$early eq "" || $late eq ""} {
      error "no clock arrival at $name/clk"
    }
    lassign $early pin_early clock
    set pin_late [lindex $late 0]
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set slew [get_property $clock_pin slew_max]
    set shift [expr {[lookup $view_tree $slew] - [lookup $view_tree $tile_slew]}]
    set insertion [expr {$tile_mean + $shift}]
    lappend latency_rows [format "%-9s %7s %7s %6s %9s %+6.1f %9s %9s" $name [ps $pin_early] [ps $pin_late] [ps $slew] \
      [ps $tile_mean] $shift [ps $insertion] [ps [lookup $view_tree $slew]]]

    foreach pin [get_pins $name/*] {
      set port [get_name $pin]
      if {$port eq "clk"} continue
      set group ""
      dict for {candidate patterns} $groups {
        foreach pattern $patterns {
          if {[string match $pattern $port]} { set group $candidate }
        }
      }
      if {$group eq ""} {
        lappend problems "$name/$port belongs to no interface group"
        continue
      }
      set direction [get_property $pin direction]
      set record [list tile $name port $port]

      # Constants
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} {
        set allowed 0
        foreach pattern $may_be_constant {
          if {[string match $pattern $port]} { set allowed 1 }
        }
        if {!$allowed} {
          lappend problems "$name/$port is constant $value"
        }
        dict lappend measured $group [dict merge $record [list kind constant]]
        continue
      }

      # Each figure takes the tile clock pin's latency on the side that the flat check
      # takes (early for setup into the tile, late for setup out of it, and the other
      # way for hold), with the same reconvergence credit.
      foreach side {max min} {
        set ends [find_timing_paths -$kinds($direction) $pin -path_delay $side -sort_by_slack]
        if {![llength $ends]} {
          # The view has no check on some inputs (scan_en outside shift). Their
          # arrival counts against the clk pin alone, without reconvergence credit.
          if {$direction eq "input" && ![llength [get_timing_edges -from $clock_pin -to $pin]]} {
            set arrivals {}
            foreach edge_name {rise fall} {
              set text [get_property $pin arrival_${side}_$edge_name]
              if {[string is double -strict $text]} { lappend arrivals $text }
            }
            if {[llength $arrivals]} {
              set tile_clock [expr {$side eq "max" ? $pin_early : $pin_late}]
              dict set record $side [expr {[tcl::mathfunc::$side {*}$arrivals] - $tile_clock - $insertion}]
              dict set record strip_$side ""
              dict set record left_$side ""
              dict set record note "no check in the view"
              continue
            }
          }
          lappend problems "$name/$port: no $side path"
          continue
        }
        set end [lindex $ends 0]
        set launch_clock [path_clock [$end path]]
        set capture_clock [sta::get_name [$end target_clk]]
        if {$launch_clock ne $clock || $capture_clock ne $clock} {
          lappend problems "$name/$port: $side path from $launch_clock to $capture_clock, not within $clock"
          continue
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set start [[[$end path] start_path] pin]
        dict set record left_$side [sta::time_sta_ui [$end slack]]

        if {$direction eq "input"} {
          # Inputs: arrival against the tile's clock as its check sees it
          lassign [capture_edge $end $side $period] edge clock_time
          if {$edge eq ""} {
            lappend problems "$name/$port: $side check at [ps $clock_time] ps, not on the next or same edge of $clock"
            continue
          }
          dict set record $side [expr {$arrival - ($clock_time - $edge) - $insertion}]
          if {[$start is_top_level_port]} {
            dict set record strip_$side port
          } else {
            set register_pin [register_clock_pin [$start instance]]
            dict set record strip_$side [expr {$register_pin eq "" ? "" : [lindex [clock_arrival $register_pin $side] 0]}]
          }
        } else {
          # Outputs: required time at the pin, as the top's capturing register sets it
          if {[get_full_name $start] ne [get_full_name $pin]} {
            lappend problems "$name/$port: $side path starts at [get_full_name $start], not at the pin"
            continue
          }
          set at_pin [sta::time_sta_ui [[[$end path] start_path] arrival]]
          set required [expr {[sta::time_sta_ui [$end data_required_time]] - ($arrival - $at_pin)}]
          if {$side eq "max"} {
            dict set record max [expr {$period + $pin_late + $insertion - $required}]
          } else {
            dict set record min [expr {$pin_early + $insertion - $required}]
          }
          if {[$end is_output_delay]} {
            dict set record strip_$side port
            continue
          }
          lassign [capture_edge $end $side $period] edge clock_time
          if {$edge eq ""} {
            lappend problems "$name/$port: $side check at [get_full_name [$end pin]], not on the next or same edge of $clock"
            continue
          }
          dict set record strip_$side [sta::time_sta_ui [$end target_clk_delay]]
        }
      }
      if {[dict exists $record max] && [dict exists $record min]} {
        dict lappend measured $group [dict merge $record [list kind $direction]]
      }
    }
  }

  # Table by group
  set failed_budgets {}
  set rows {}
  dict for {group patterns} $groups {
    if {![dict exists $measured $group]} {
      set problems [linsert $problems 0 "group $group: no paths at any tile"]
      continue
    }
    set records [dict get $measured $group]
    foreach kind {input output} {
      set timed [lmap record $records { expr {[dict get $record kind] eq $kind ? $record : [continue]} }]
      set constant [lmap record $records {
        expr {[dict get $record kind] eq "constant" && [get_property [get_pins [dict get $record tile]/[dict get $record port]] direction] eq $kind ? $record : [continue]}
      }]
      if {![llength $timed] && ![llength $constant]} continue
      if {![llength $timed]} {
        lappend rows [format "%-8s %-3s %5d %5d  %s" $group [expr {$kind eq "input" ? "in" : "out"}] 0 [llength $constant] "constant at every tile, no budget needed"]
        continue
      }
      set worst [extreme [lmap record $timed { list [dict get $record max] "[dict get $record tile]/[dict get $record port]" }] max]
      set best [extreme [lmap record $timed { list [dict get $record min] "[dict get $record tile]/[dict get $record port]" }] min]
      set left {}
      foreach side {max min} {
        set pairs [lmap record $timed {
          expr {[dict get $record left_$side] eq "" ? [continue] : [list [dict get $record left_$side] "[dict get $record tile]/[dict get $record port]"]}
        }]
        lappend left [expr {[llength $pairs] ? [extreme $pairs min] : {"" -}}]
      }
      set strip {}
      set ports 0
      foreach record $timed {
        foreach side {max min} {
          set latency [dict get $record strip_$side]
          if {$latency eq "port"} { incr ports } elseif {$latency ne ""} { lappend strip $latency }
        }
      }
      set notes [lsort -unique [lmap record $timed { expr {[dict exists $record note] ? [dict get $record note] : [continue]} }]]

      # Against the tile's SDC: the top may take at most its -max and at least its -min
      set limits {}
      foreach record $timed {
        set port [dict get $record port]
        if {![dict exists $budgets $port ${kind}_max] || ![dict exists $budgets $port ${kind}_min]} {
          lappend failed_budgets "[dict get $record tile]/$port has no $kind delay in the tile's SDC"
          continue
        }
        set limit_max [dict get $budgets $port ${kind}_max]
        set limit_min [dict get $budgets $port ${kind}_min]
        lappend limits "$limit_max/$limit_min"
        if {[dict get $record max] > $limit_max} {
          lappend failed_budgets [format "%s/%s: %s delay %.1f ps over the tile's -max %s" [dict get $record tile] $port $kind [dict get $record max] $limit_max]
        }
        if {[dict get $record min] < $limit_min} {
          lappend failed_budgets [format "%s/%s: %s delay %.1f ps under the tile's -min %s" [dict get $record tile] $port $kind [dict get $record min] $limit_min]
        }
      }
      set toward [expr {$kind eq "input" ? "from" : "to"}]
      set note [expr {!$ports ? "" : [llength $strip] ? "partly $toward top ports" : "$toward top ports"}]
      set note [join [concat [expr {$note eq "" ? {} : [list $note]}] $notes] ", "]
      lappend rows [format $::row_format $group [expr {$kind eq "input" ? "in" : "out"}] \
        [llength $timed] [llength $constant] [ps [lindex $worst 0]] [lindex $worst 1] [ps [lindex $best 0]] [lindex $best 1] \
        {*}[concat {*}[lmap pair $left { list [expr {[lindex $pair 0] eq "" ? "-" : [ps [lindex $pair 0]]}] [lindex $pair 1] }]] \
        [range_text $strip] [join [lsort -unique $limits] ,] $note]
    }
  }

  # Report
  set lines {}
  lappend lines "cvu_top $mode $corner: tile port delays in ps from the tile's mean clock arrival (top latency at its clk pin plus its insertion delay)"
  lappend lines ""
  lappend lines "Max and min are the delays that the tile's SDC would state. Setup and hold left are the least slack"
  lappend lines "through a pin with the tile's own paths from its view, before any uncertainty."
  lappend lines ""
  lappend lines [format $::row_format group dir pins const "max" "(worst at)" "min" "(best at)" "setup" "(least left at)" \
    "hold" "(least left at)" "strip latency" "tile SDC" note]
  lappend lines {*}$rows
  lappend lines ""
  lappend lines "Clock latency at each tile, ps: top at the clk pin (early, late), clk slew, tile mean at its own clk slew ([ps $tile_slew] ps),"
  lappend lines "the view's slew correction, the insertion used, and the view's min_clock_tree_path at the same slew"
  lappend lines [format "%-9s %7s %7s %6s %9s %6s %9s %9s" tile early late slew "tile mean" shift insertion view]
  lappend lines {*}$latency_rows
  lappend lines ""
  lappend lines "By port, over the eight tiles: worst max, best min, least setup and hold left"
  foreach kind {input output} {
    set ports {}
    dict for {group records} $measured {
      foreach record $records {
        if {[dict get $record kind] eq $kind} { dict lappend ports [dict get $record port] $record }
      }
    }
    foreach port [lsort -dictionary [dict keys $ports]] {
      set records [dict get $ports $port]
      set figures {}
      foreach {key side} {max max min min left_max min left_min min} {
        set values [lmap record $records { expr {[dict get $record $key] eq "" ? [continue] : [dict get $record $key]} }]
        lappend figures [expr {[llength $values] ? [ps [tcl::mathfunc::$side {*}$values]] : "-"}]
      }
      lappend lines [format "  %-3s %-16s %8s %8s %8s %8s" [expr {$kind eq "input" ? "in" : "out"}] $port {*}$figures]
    }
  }
  lappend lines ""
  lappend lines "Read:"
  foreach path [lsort -unique $::sources] {
    lappend lines "  $path ([file size $path] bytes, [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}])"
  }
  set report [join $lines "\n"]
  puts $report
  file mkdir [file dirname $::env(MEASURE_REPORT)]
  set channel [open $::env(MEASURE_REPORT) w]
  puts $channel $report
  if {[llength $problems]} {
    puts $channel "\nNot measured:"
    puts $channel [join $problems "\n"]
  }
  if {[llength $failed_budgets]} {
    puts $channel "\nOutside the tile's budgets:"
    puts $channel [join $failed_budgets "\n"]
  }
  close $channel

  foreach failure [lrange $failed_budgets 0 9] { puts "FAIL  $failure" }
  if {[llength $failed_budgets] > 10} {
    puts "FAIL  and [expr {[llength $failed_budgets] - 10}] more pins outside the tile's budgets, see $::env(MEASURE_REPORT)"
  }
  return [expr {![llength $failed_budgets]}]
}

if {[catch {measure_$step} ok]} {
  puts "FAIL  port budget $step $mode $corner: could not run: $ok"
  exit 1
}
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] { puts "FAIL  $problem" }
  if {[llength $problems] > 20} { puts "FAIL  and [expr {[llength $problems] - 20}] more[expr {$step eq "top" ? ", see $::env(MEASURE_REPORT)" : ""}]" }
  puts "FAIL  port budget $step $mode $corner: [llength $problems] tile pins or groups could not be measured"
  exit 1
}
if {$step eq "tile"} {
  exit 0
}
puts [expr {$ok ? "pass  port budget $mode $corner: every tile pin within the tile's budgets" \
  : "FAIL  port budget $mode $corner: tile pins outside the tile's budgets"}]
exit [expr {$ok ? 0 : 1}]
