#!/usr/bin/env tclsh
# Tile pin table from the final layout's pins and the tile's constraints of each mode
#   tclsh checks/pin_table.tcl DEF CSV SDC...

set command [expr {[info exists ::env(PIN_TABLE_COMMAND)] ? $::env(PIN_TABLE_COMMAND) : "make pin-table"}]
append command " (checks/pin_table.tcl)"

proc fail {message} {
  puts stderr "pin_table: FAIL: $message"
  exit 1
}

if {[llength $argv] < 3} {
  fail "usage: tclsh checks/pin_table.tcl DEF CSV SDC..."
}
set sdc_files [lassign $argv def_file csv_file]

# Pins of the layout
# A pin statement runs from "- NAME" to ";". Each PORT's shapes are placed by the
# FIXED or PLACED point and orientation that follow them.
proc place_rect {rect x y orientation} {
  set corners {}
  foreach {u v} $rect {
    switch -- $orientation {
      N  { lappend corners [expr {$x + $u}] [expr {$y + $v}] }
      S  { lappend corners [expr {$x - $u}] [expr {$y - $v}] }
      E  { lappend corners [expr {$x - $v}] [expr {$y + $u}] }
      W  { lappend corners [expr {$x + $v}] [expr {$y - $u}] }
      FN { lappend corners [expr {$x - $u}] [expr {$y + $v}] }
      FS { lappend corners [expr {$x + $u}] [expr {$y - $v}] }
      FE { lappend corners [expr {$x + $v}] [expr {$y + $u}] }
      FW { lappend corners [expr {$x - $v}] [expr {$y - $u}] }
      default { fail "orientation $orientation is not a DEF orientation" }
    }
  }
  lassign $corners x0 y0 x1 y1
  return [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}

proc read_pin {statement} {
  set words [regsub -all {[()]} $statement { }]
  set name [lindex $words 1]
  set pin [dict create name $name direction "" use SIGNAL layers {} shapes {}]
  set pending {}
  for {set index 2} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      DIRECTION { dict set pin direction [lindex $words [incr index]] }
      USE { dict set pin use [lindex $words [incr index]] }
      LAYER {
        set layer [lindex $words [incr index]]
        if {[lindex $words $index+1] eq "MASK"} { incr index 2 }
        lappend pending $layer [lrange $words $index+1 $index+4]
        incr index 4
      }
      FIXED - PLACED - COVER {
        lassign [lrange $words $index+1 $index+3] x y orientation
        incr index 3
        foreach {layer rect} $pending {
          if {$layer ni [dict get $pin layers]} { dict lappend pin layers $layer }
          dict lappend pin shapes [place_rect $rect $x $y $orientation]
        }
        set pending {}
      }
    }
  }
  if {[llength $pending] || ![llength [dict get $pin shapes]]} {
    fail "pin $name has a shape without a placement in the DEF"
  }
  return $pin
}

set file [open $def_file]
set section ""
set statement ""
set pins {}
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> die_x0 die_y0 die_x1 die_y1]} continue
  if {[regexp {^PINS \d+} $line]} {
    set section pins
    continue
  }
  if {$line eq "END PINS"} break
  if {$section ne "pins"} continue
  append statement " " $line
  if {[string index $line end] eq ";"} {
    lappend pins [read_pin [string trim $statement]]
    set statement ""
  }
}
close $file
if {![info exists dbu] || ![info exists die_x0]} {
  fail "$def_file has no UNITS or no rectangular DIEAREA"
}
if {![llength $pins]} {
  fail "$def_file has no PINS section"
}

# The edge that a pin touches
# A signal pin must touch exactly one edge of the die. Supply pins are straps over
# the tile's area.
proc side_of {pin} {
  global die_x0 die_y0 die_x1 die_y1
  set x0 [tcl::mathfunc::min {*}[lmap shape [dict get $pin shapes] { lindex $shape 0 }]]
  set y0 [tcl::mathfunc::min {*}[lmap shape [dict get $pin shapes] { lindex $shape 1 }]]
  set x1 [tcl::mathfunc::max {*}[lmap shape [dict get $pin shapes] { lindex $shape 2 }]]
  set y1 [tcl::mathfunc::max {*}[lmap shape [dict get $pin shapes] { lindex $shape 3 }]]
  set sides {}
  if {$y0 == $die_y0} { lappend sides south }
  if {$y1 == $die_y1} { lappend sides north }
  if {$x0 == $die_x0} { lappend sides west }
  if {$x1 == $die_x1} { lappend sides east }
  return [list $sides [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Constraints of each mode
# Each SDC runs in a safe interpreter of its own, in which the commands that bear on
# the ports record what they set and the rest are taken and ignored. A command that
# is neither stops the table, and so does a pattern that matches no port.
set ports [lmap pin $pins { dict get $pin name }]
set directions [dict create]
foreach pin $pins {
  dict set directions [dict get $pin name] [string tolower [dict get $pin direction]]
}

proc match_ports {patterns {quiet 0} {direction ""}} {
  global ports directions
  set found {}
  foreach pattern $patterns {
    set expression "^[string map {\\* .* \\? .} [regsub -all {[][\\.^$+(){}|*?]} $pattern {\\&}]]\$"
    set matched 0
    foreach port $ports {
      if {![regexp $expression $port] && ![regexp $expression [regsub {\[\d+\]$} $port {}]]} continue
      set matched 1
      if {$direction ne "" && [dict get $directions $port] ne $direction} continue
      if {$port ni $found} { lappend found $port }
    }
    if {!$matched && !$quiet} {
      fail "$::mode: get_ports $pattern matches no pin of the layout"
    }
  }
  return $found
}

proc sdc_get_ports {args} {
  set quiet 0
  set direction ""
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet { set quiet 1 }
      -filter {
        set filter [lindex $args [incr index]]
        if {![regexp {^\s*direction\s*==\s*(input|output|inout)\s*$} $filter -> direction]} {
          fail "$::mode: get_ports -filter \"$filter\" is not understood"
        }
      }
      default { lappend patterns {*}$word }
    }
  }
  return [match_ports $patterns $quiet $direction]
}

proc sdc_all_inputs {} {
  return [match_ports * 0 input]
}

proc sdc_all_outputs {} {
  return [match_ports * 0 output]
}

proc sdc_create_clock {args} {
  set name ""
  set sources {}
  set period ""
  set master ""
  set factor 1.0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -name { set name [lindex $args [incr index]] }
      -period { set period [lindex $args [incr index]] }
      -source { set master [lindex $args [incr index]] }
      -master_clock { set master [lindex $args [incr index]] }
      -divide_by { set factor [expr {$factor * [lindex $args [incr index]]}] }
      -multiply_by { set factor [expr {$factor / [lindex $args [incr index]]}] }
      -waveform { incr index }
      -add - -invert - -combinational {}
      default { lappend sources {*}$word }
    }
  }
  if {$name eq ""} { set name [lindex $sources 0] }
  foreach port $sources {
    dict set ::clock_pins $::mode $port $name
  }

  # A generated clock takes its period from the clock on its source or master
  if {$period eq "" && $master ne ""} {
    foreach source $master {
      if {[dict exists $::clock_pins $::mode $source]} { set source [dict get $::clock_pins $::mode $source] }
      if {[dict exists $::clocks $::mode $source] && [dict get $::clocks $::mode $source] ne ""} {
        set period [expr {[dict get $::clocks $::mode $source] * $factor}]
      }
    }
  }
  dict set ::clocks $::mode $name $period
  return $name
}

proc sdc_get_clocks {args} {
  set names [lindex $args end]
  foreach name $names {
    if {![dict exists $::clocks $::mode $name]} { fail "$::mode: clock $name is not defined" }
  }
  return $names
}

proc sdc_all_clocks {} {
  return [dict keys [dict get $::clocks $::mode]]
}

proc sdc_set_case_analysis {value objects} {
  foreach port $objects {
    dict set ::static $::mode $port $value
  }
}

# Port delays, kept by mode, port, direction and max or min
# Without -add_delay a delay replaces those set before on the same side of the port.
proc sdc_port_delay {direction args} {
  set clock ""
  set sides {}
  set add 0
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -max { lappend sides max }
      -min { lappend sides min }
      -add_delay { set add 1 }
      -reference_pin { incr index }
      -network_latency_included - -source_latency_included {}
      -rise - -fall - -clock_fall {
        fail "$::mode: set_${direction}_delay $word is not in the table's columns"
      }
      default { lappend positional $word }
    }
  }
  if {[llength $positional] != 2} {
    fail "$::mode: set_${direction}_delay $args is not understood"
  }
  lassign $positional value objects
  if {![llength $sides]} { set sides {max min} }
  foreach port $objects {
    foreach side $sides {
      set key [list $::mode $port $direction $side]
      if {!$add || ![dict exists $::delays $key]} { dict set ::delays $key {} }
      dict set ::delays $key $clock [expr {double($value)}]
    }
  }
}

# A procedure of the sign-off command finds the register nearest the mean clock arrival on
# the built tree. The table gives the delays as the SDC states them, from that arrival.
proc sdc_source {path} {
  if {$path ne "/opt/signoff/sdc.tcl"} { fail "$::mode: source $path is not followed" }
}

proc sdc_at_mean_arrival {clock} {
  return [list -clock $clock]
}

set taken {set_clock_uncertainty set_timing_derate set_driving_cell set_load set_max_delay set_min_delay
  set_multicycle_path set_false_path set_clock_latency set_input_transition set_max_transition
  set_max_capacitance set_max_fanout set_propagated_clock set_clock_groups set_clock_transition
  get_lib_cells get_pins get_cells get_nets}
set clocks [dict create]
set clock_pins [dict create]
set static [dict create]
set delays [dict create]
set modes {}
foreach sdc_file $sdc_files {
  set mode [file rootname [file tail $sdc_file]]
  lappend modes $mode
  dict set clocks $mode {}
  dict set clock_pins $mode {}
  dict set static $mode {}
  set sdc [interp create -safe]
  foreach name {get_ports all_inputs all_outputs create_clock get_clocks all_clocks set_case_analysis
                source at_mean_arrival} {
    $sdc alias $name sdc_$name
  }
  $sdc alias create_generated_clock sdc_create_clock
  $sdc alias set_input_delay sdc_port_delay input
  $sdc alias set_output_delay sdc_port_delay output
  foreach name $taken {
    $sdc alias $name list
  }
  set file [open $sdc_file]
  set text [read $file]
  close $file
  if {[catch {$sdc eval $text} message]} {
    fail "$sdc_file: $message"
  }
  interp delete $sdc
}

# Rows
# Every signal pin needs a max and a min delay in every mode, unless the mode holds
# it constant. The clock column names the clock that the delays count from.
set rows {}
foreach pin $pins {
  set name [dict get $pin name]
  set direction [dict get $directions $name]
  set use [string tolower [dict get $pin use]]
  set layers [join [dict get $pin layers] " "]
  if {$use in {power ground}} {
    lappend rows [list 4 0 [list $name $direction $use area $layers "" "" "" {*}[lrepeat [expr {3 * [llength $modes]}] ""] ""]]
    continue
  }

  lassign [side_of $pin] sides x y
  if {[llength $sides] != 1} {
    fail "$name can't be placed on one side of the die (touches [expr {[llength $sides] ? [join $sides { and }] : {no edge}}])"
  }
  set side [lindex $sides 0]

  set clock_names {}
  set cells {}
  set constants {}
  foreach mode $modes {
    if {[dict exists $clock_pins $mode $name]} {
      set use clock
      set clock_name [dict get $clock_pins $mode $name]
      if {$clock_name ni $clock_names} { lappend clock_names $clock_name }
      lappend cells "" "" ""
      continue
    }
    lappend cells ""
    if {[dict exists $static $mode $name]} {
      lappend constants "$mode=[dict get $static $mode $name]"
    }
    set delay_direction [expr {$direction eq "output" ? "output" : "input"}]
    foreach side_name {max min} {
      set key [list $mode $name $delay_direction $side_name]
      set values [expr {[dict exists $delays $key] ? [dict get $delays $key] : {}}]
      if {![dict size $values]} {
        if {[dict exists $static $mode $name]} {
          lappend cells ""
          continue
        }
        fail "$name has no $side_name $delay_direction delay in $mode and is not a clock, a supply or a static pin of that mode"
      }
      if {[dict size $values] > 1} {
        fail "$name has $side_name $delay_direction delays from several clocks in $mode ([dict keys $values])"
      }
      dict for {clock_name value} $values {
        if {$clock_name ni $clock_names} { lappend clock_names $clock_name }
        lappend cells [format %.10g $value]
      }
    }
  }
  if {[llength $clock_names] > 1} {
    fail "$name counts from several clocks ([join $clock_names {, }]), and the table has one clock column"
  }

  # Period of the pin's clock in each mode, ahead of that mode's delays
  set clock_name [lindex $clock_names 0]
  set position 0
  foreach mode $modes {
    if {$clock_name ne "" && [dict get $clocks $mode $clock_name] ne ""} {
      lset cells $position [format %.10g [dict get $clocks $mode $clock_name]]
    }
    incr position 3
  }

  set along [expr {$side in {south north} ? $x : $y}]
  set order [lsearch -exact {south west north east} $side]
  lappend rows [list $order $along [list $name $direction $use $side $layers \
    [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [lindex $clock_names 0] {*}$cells [join $constants " "]]]
}

# Signal pins along each edge, then the supplies
set header {pin direction use side layer x_um y_um clock}
foreach mode $modes {
  lappend header ${mode}_period_ps ${mode}_max_ps ${mode}_min_ps
}
lappend header static
set temporary $csv_file.new
set file [open $temporary w]
puts $file "# Generated by $command from $def_file and [join $sdc_files {, }]. Do not edit."
puts $file [join $header ,]
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -index {2 0} $rows]]] {
  puts $file [join [lindex $row 2] ,]
}
close $file
file rename -force $temporary $csv_file
puts "pin_table: [llength $rows] pins written to $csv_file"
