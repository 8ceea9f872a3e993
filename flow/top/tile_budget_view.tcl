# Tile timing view for the top's repair, with each input's hold set by its minimum budget
# and each output's late launch by its maximum budget

set corner $::env(BUDGET_CORNER)
set view_path $::env(BUDGET_VIEW)
set out_path $::env(BUDGET_OUT)
set hold_margin $::env(BUDGET_HOLD_MARGIN)
set setup_margin $::env(BUDGET_SETUP_MARGIN)

# Period and late cell derate of the top's layout
# The top derates the tile's arcs as it derates its own cells, so a launch is
# written as its budget divided by the derate.
set channel [open $::env(BUDGET_FLOW_SDC)]
set flow_sdc [read $channel]
close $channel
if {![regexp {create_clock -name clk -period ([0-9.]+)} $flow_sdc -> period]} {
  error "no clk period in $::env(BUDGET_FLOW_SDC)"
}
set late_derate 1.0
regexp -line {^set_timing_derate -late -cell_delay ([0-9.]+)$} $flow_sdc -> late_derate

# Routed tile with its parasitics
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design cvu_tile
read_spef $::env(BUDGET_SPEF)

# Minimum input and maximum output delays as the tile's SDC sets them, port by port
# The committed functional mode is read, as the tile's sign-off reads it. Its output
# maximums are the least of the three modes.
unset -nocomplain ::env(FLOW_ALL_MODES)
set ::clock_tree_built 1
set minimums {}
set maximums {}
proc record_budget {budgets side arguments} {
  set delay ""
  set sides {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$delay eq "" && [string is double -strict $word]} {
      set delay $word
      continue
    }
    switch -glob -- $word {
      -min - -max { lappend sides $word }
      -clock - -reference_pin { incr i }
      -* {}
      default { set objects $word }
    }
  }
  if {$side in $sides || ![llength $sides]} {
    foreach port [get_ports $objects] {
      dict set ::$budgets [get_name $port] $delay
    }
  }
}
rename set_input_delay set_input_delay_kept
rename set_output_delay set_output_delay_kept
proc set_input_delay {args} {
  record_budget minimums -min $args
  uplevel 1 set_input_delay_kept $args
}
proc set_output_delay {args} {
  record_budget maximums -max $args
  uplevel 1 set_output_delay_kept $args
}
read_sdc $::env(BUDGET_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename set_input_delay_kept set_input_delay
rename set_output_delay_kept set_output_delay

# The budgets count from the mean clock arrival at the tile's registers
set mean [mean_clock_arrival clk]
set clock_slew [get_property [get_ports clk] slew_max]
if {$mean <= 0} {
  error "no propagated clock arrival at the tile's registers"
}

# Tables of the view
set channel [open $view_path]
set lines [split [read $channel] "\n"]
close $channel
set text [join $lines "\n"]

proc template_index {text template number} {
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{([^\}]*)\}}]
  if {![regexp $pattern $text -> body]} {
    error "no template $template in the view"
  }
  set variable ""
  set index ""
  regexp "variable_$number : (\\w+);" $body -> variable
  regexp "index_$number\\s*\\(\"(\[^\"\]+)\"\\)" $body -> index
  list $variable [split [string map {" " ""} $index] ,]
}

proc lookup {slews values slew} {
  if {$slew <= [lindex $slews 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set low [lindex $slews [expr {$i - 1}]]
      set v0 [lindex $values [expr {$i - 1}]]
      set v1 [lindex $values $i]
      return [expr {$v0 + ($slew - $low) / ($high - $low) * ($v1 - $v0)}]
    }
  }
  return [lindex $values end]
}

# Register insertion delay behind the clk pin against the clock's slew: the view's
# smallest insertion, moved to the measured mean at the tile's own clk slew
set clock_at [string first {pin("clk")} $text]
set tree_at [string first min_clock_tree_path $text $clock_at]
if {$clock_at < 0 || $tree_at < 0 ||
    ![regexp -start $tree_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> tree_template tree_values]} {
  error "no min_clock_tree_path on the clk pin of $view_path"
}
lassign [template_index $text $tree_template 1] variable tree_slews
set tree_values [split [string map {" " ""} $tree_values] ,]
set offset [expr {$mean - [lookup $tree_slews $tree_values $clock_slew]}]

proc budget_hold {slew minimum} {
  expr {[lookup $::tree_slews $::tree_values $slew] + $::offset + $minimum + $::hold_margin}
}

# Latest launch at an output that leaves the top its maximum budget in the layout's period
proc budget_launch {slew maximum} {
  expr {([lookup $::tree_slews $::tree_values $slew] + $::offset + $::period - $maximum + $::setup_margin) / $::late_derate}
}

# Hold tables of each input and late clk-to-output tables of each output, rewritten
# where the budget asks for more. Only the group without sdf_cond holds late times, so
# the early launch that hold repair reads stays the tile's own. Where a raised entry
# meets the tile's own value between two of the table's loads, the interpolated
# launch there is later than both, by up to 20 ps at slow, which errs toward the
# budget.
proc rewrite_group {group pin} {
  set joined [join $group "\n"]
  if {![regexp {related_pin : "clk";} $joined]} {
    return $group
  }
  if {[dict exists $::minimums $pin] && [regexp {timing_type : hold_rising;} $joined]} {
    set budget [dict get $::minimums $pin]
    set tables {rise_constraint fall_constraint}
    set variables {related_pin_transition constrained_pin_transition}
    set need_proc budget_hold
    set count held
  } elseif {[dict exists $::maximums $pin] && [regexp {timing_type : rising_edge;} $joined] &&
            ![regexp {sdf_cond} $joined]} {
    set budget [dict get $::maximums $pin]
    set tables {cell_rise cell_fall}
    set variables {input_net_transition total_output_net_capacitance}
    set need_proc budget_launch
    set count launched
  } else {
    return $group
  }
  set result {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(\w+)\((\w+)\)\s*\{} $line -> kind template] && $kind in $tables} {
      set table $template
      set old {}
      lappend result $line
      continue
    }
    if {$table eq ""} {
      lappend result $line
      continue
    }
    if {[regexp {^\s*\}} $line]} {
      lassign [template_index $::text $table 1] variable_1 index_1
      lassign [template_index $::text $table 2] variable_2 index_2
      if {[list $variable_1 $variable_2] ne $variables} {
        error "table of $pin on template $table: $variable_1 by $variable_2"
      }
      set old [split [string map {" " "" "\\" "" "values(" "" ")" "" "\"" "" ";" ""} $old] ,]
      if {[llength $old] != [llength $index_1] * [llength $index_2]} {
        error "table of $pin: [llength $old] values on template $table"
      }
      set rows {}
      set k 0
      foreach slew $index_1 {
        set need [$need_proc $slew $budget]
        set row {}
        foreach column $index_2 {
          set value [lindex $old $k]
          if {$need > $value} {
            set before 0
            if {[dict exists $::raised $count $pin]} {
              set before [dict get $::raised $count $pin]
            }
            dict set ::raised $count $pin [expr {max($before, $need - $value)}]
          }
          lappend row [format %.2f [expr {max($value, $need)}]]
          incr k
        }
        lappend rows "\"[join $row ,]\""
      }
      lappend result " values([join $rows ",\\\n "]);"
      lappend result $line
      dict set ::rewritten $count $pin 1
      set table ""
      continue
    }
    append old $line
  }
  return $result
}

set rewritten {held {} launched {}}
set raised {held {} launched {}}
set output {}
set pin ""
set group {}
set depth 0
foreach line $lines {
  if {$depth == 0} {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    lappend output $line
    continue
  }
  lappend group $line
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$depth == 0} {
    lappend output {*}[rewrite_group $group $pin]
  }
}

# Ports with a budget and no such table in the view keep none
set unchecked [lmap port [dict keys $minimums] {
  expr {[dict exists $rewritten held $port] ? [continue] : $port}
}]
set unlaunched [lmap port [dict keys $maximums] {
  expr {[dict exists $rewritten launched $port] ? [continue] : $port}
}]
if {[llength $unlaunched]} {
  error "outputs with a maximum budget and no late clk-to-output table in the view: [join [lsort -dictionary $unlaunched] " "]"
}

set header [format "/* Generated by flow/top/tile_budget_view.tcl from %s for the top's layout only, not to be edited. From the tile's mean register insertion (%.1f ps at a clk slew of %.1f ps, %s), hold at each input against clk is at least the input's minimum budget plus %s ps, and the late clk-to-output delay of each output at least the period of %s ps less the output's maximum budget plus %s ps, divided by the late cell derate of %s. */" \
  [file tail $view_path] $mean $clock_slew $corner $hold_margin $period $setup_margin $late_derate]
set channel [open $out_path w]
puts $channel $header
puts -nonewline $channel [join $output "\n"]
close $channel

puts [format "Tile budget view %s: mean insertion %.1f ps at a clk slew of %.1f ps, %+.1f ps from the view's smallest" \
  $corner $mean $clock_slew $offset]
puts [format "Tile budget view %s: hold of %d inputs set from their budgets; %d inputs with a budget have no hold check in the view: %s" \
  $corner [dict size [dict get $rewritten held]] [llength $unchecked] [join [lsort -dictionary $unchecked] " "]]
set launch_raised [dict get $raised launched]
set most [lindex [lsort -real -stride 2 -index 1 -decreasing $launch_raised] 1]
puts [format "Tile budget view %s: late clk-to-output of %d outputs read, %d raised to their budgets in at least one entry, by up to %.1f ps" \
  $corner [dict size [dict get $rewritten launched]] [dict size $launch_raised] [expr {$most eq "" ? 0 : $most}]]
