# Tile timing view for the top's repair, with each input's hold set by its minimum budget

set corner $::env(BUDGET_CORNER)
set view_path $::env(BUDGET_VIEW)
set out_path $::env(BUDGET_OUT)
set margin $::env(BUDGET_MARGIN)

# Routed tile with its parasitics
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design cvu_tile
read_spef $::env(BUDGET_SPEF)

# Minimum input delays as the tile's SDC sets them, port by port
# The committed functional mode is read, as the tile's sign-off reads it.
unset -nocomplain ::env(FLOW_ALL_MODES)
set ::clock_tree_built 1
set minimums {}
rename set_input_delay set_input_delay_kept
proc set_input_delay {args} {
  set delay ""
  set sides {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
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
  if {"-min" in $sides || ![llength $sides]} {
    foreach port [get_ports $objects] {
      dict set ::minimums [get_name $port] $delay
    }
  }
  uplevel 1 set_input_delay_kept $args
}
read_sdc $::env(BUDGET_SDC)
rename set_input_delay {}
rename set_input_delay_kept set_input_delay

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
  expr {[lookup $::tree_slews $::tree_values $slew] + $::offset + $minimum + $::margin}
}

# Hold tables of each input against clk, rewritten where the budget asks for more
proc rewrite_group {group pin} {
  if {![dict exists $::minimums $pin]} { return $group }
  set joined [join $group "\n"]
  if {![regexp {related_pin : "clk";} $joined] || ![regexp {timing_type : hold_rising;} $joined]} {
    return $group
  }
  set minimum [dict get $::minimums $pin]
  set result {}
  set table ""
  foreach line $group {
    if {[regexp {^\s*(rise|fall)_constraint\((\w+)\)\s*\{} $line -> edge template]} {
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
      if {$variable_1 ne "related_pin_transition" || $variable_2 ne "constrained_pin_transition"} {
        error "hold table of $pin on template $table: $variable_1 by $variable_2"
      }
      set old [split [string map {" " "" "\\" "" "values(" "" ")" "" "\"" "" ";" ""} $old] ,]
      if {[llength $old] != [llength $index_1] * [llength $index_2]} {
        error "hold table of $pin: [llength $old] values on template $table"
      }
      set rows {}
      set k 0
      foreach slew $index_1 {
        set need [budget_hold $slew $minimum]
        set row {}
        foreach data_slew $index_2 {
          set value [lindex $old $k]
          lappend row [format %.2f [expr {max($value, $need)}]]
          incr k
        }
        lappend rows "\"[join $row ,]\""
      }
      lappend result " values([join $rows ",\\\n "]);"
      lappend result $line
      dict incr ::rewritten $pin
      set table ""
      continue
    }
    append old $line
  }
  return $result
}

set rewritten {}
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

# Inputs with a budget and no hold check in the view keep none
set unchecked [lmap port [dict keys $minimums] {
  expr {[dict exists $rewritten $port] ? [continue] : $port}
}]

set header [format "/* Generated by flow/top/tile_budget_view.tcl from %s for the top's layout only, not to be edited. Hold at each input against clk is at least the tile's mean register insertion (%.1f ps at a clk slew of %.1f ps, %s) plus the input's minimum budget plus %s ps. */" \
  [file tail $view_path] $mean $clock_slew $corner $margin]
set channel [open $out_path w]
puts $channel $header
puts -nonewline $channel [join $output "\n"]
close $channel

puts [format "Tile budget view %s: mean insertion %.1f ps at a clk slew of %.1f ps, %+.1f ps from the view's smallest" \
  $corner $mean $clock_slew $offset]
puts [format "Tile budget view %s: hold of %d inputs set from their budgets; %d inputs with a budget have no hold check in the view: %s" \
  $corner [dict size $rewritten] [llength $unchecked] [join [lsort -dictionary $unchecked] " "]]
