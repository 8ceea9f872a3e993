# Abstract and timing view of a level, one corner per session
# The session loads one corner only, since with several loaded the fast view takes the
# slow clock-to-output. The LEF keeps the real shapes as obstructions rather than whole
# layers, so the top can route over the tile in the M6 bands left free for it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Functional constraints, as committed, without their port drivers
# The timing model would count a port's driving cell into every arc, and the top's
# own drivers stand there in use. The stage's own SDC is not read, since it names
# the slow library's driver, which a one-corner session may lack.
if {[info exists ::env(FLOW_ONLY_VARIABLES)]} {
  foreach name $::env(FLOW_ONLY_VARIABLES) { unset -nocomplain ::env($name) }
}
if {[string index $stage 0] >= 4} { set ::clock_tree_built 1 }
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(LEVEL_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The top's clock tree stands in for the source latency
set_clock_latency -source 0 [all_clocks]
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {[string index $stage 0] >= 5} {
  extract_parasitics {*}$::env(VIEW_EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

set views $::env(LEVEL_BUILD)/views
file mkdir $views
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib

# Abstract
# The M6 bands are routing blockages that keep the tile's own wires out. The top
# routes in them, so they are taken out of this session's copy before the LEF is
# written. The tile's straps and wires on M6 stay obstructions.
#
# With ABSTRACT_CLOSED (the tile), the rest of the level is closed to the top:
# M1 to M5 over the whole outline
# but a strip along the pin edge, where the top's wires reach the pins, and M6
# outside the bands. The top then crosses a tile only in the bands and on M7.
if {$corner eq [lindex $::env(VIEW_CORNERS) 0]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6" && [$box dx] == [$die dx]} {
      lappend bands [list [$box yMin] [$box yMax]]
      odb::dbObstruction_destroy $obstruction
    }
  }

  # The strip holds the pins (0.4 um) and the margin below the first row (1.08 um)
  set pin_strip [expr {round(1.08 * $dbu)}]
  set closed [expr {[info exists ::env(ABSTRACT_CLOSED)] && [string is true -strict $::env(ABSTRACT_CLOSED)]}]
  foreach name [expr {$closed ? {M1 M2 M3 M4 M5} : {}}] {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [expr {[$die yMin] + $pin_strip}] \
      [$die xMax] [$die yMax]
  }
  set m6 [$tech findLayer M6]
  set bottom [$die yMin]
  foreach band [expr {$closed ? [lsort -integer -index 0 $bands] : {}}] {
    lassign $band band_bottom band_top
    if {$band_bottom > $bottom} {
      odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $band_bottom
    }
    set bottom $band_top
  }
  if {$closed && $bottom < [$die yMax]} {
    odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] [$die yMax]
  }
  # Shapes are written as they are, not grown: grown, the pins along the edge
  # merged into one obstruction, and the top's vias on the pins reached into it.
  set lef_file $views/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_factor 0 $lef_file

  # Pin shapes repeated as obstructions
  # The writer lists every shape under OBS, the pins' own too, merged with the
  # tile's wire that leaves each pin. A copy of a pin goes, and the rest of such
  # a wire is written into the pin's port, since it is the pin's own metal. As an
  # obstruction, which has no net, it read as another net's shape at the line
  # end of the top's wire on the pin (M5 end-of-line keep-out).
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set pin_shapes [dict create]
  set pin_wires [dict create]
  set moved {}
  set section ""
  set layer ""
  set index -1
  foreach line $lines {
    incr index
    set words [string trim $line]
    if {[regexp {^PIN } $words]} { set section pin }
    if {[regexp {^OBS} $words]} { set section obs }
    if {[regexp {^LAYER (\S+)} $words -> layer] || ![regexp {^RECT } $words]} continue
    if {$section eq "pin"} {
      dict lappend pin_shapes $layer [list $index {*}[lrange $words 1 4]]
      continue
    }
    if {![dict exists $pin_shapes $layer]} continue
    lassign [lrange $words 1 4] x0 y0 x1 y1
    foreach pin [dict get $pin_shapes $layer] {
      lassign $pin pin_line px0 py0 px1 py1
      if {$px0 == $x0 && $px1 == $x1 && $py0 == $y0 && $py1 <= $y1} {
        lappend moved $index
        if {$py1 < $y1} {
          dict lappend pin_wires $pin_line "        RECT  $x0 $py1 $x1 $y1 ;"
        }
        break
      }
    }
  }

  set skipped [dict create]
  foreach index $moved { dict set skipped $index 1 }

  # Supply pins in pieces
  # An analysis of the level above takes a block's current at the centre of
  # each supply pin shape. One shape a strap put each strap's whole current
  # at its middle, up to 4.4 um from the nearest strap above. The tile draws
  # its current along the strap, at every M5 strap below, so each strap is
  # written as abutting pieces one M5 pitch long, with the same outline.
  set piece 0
  if {[info exists ::env(ABSTRACT_SUPPLY_PIECE)] && $::env(ABSTRACT_SUPPLY_PIECE) ne ""} {
    set piece $::env(ABSTRACT_SUPPLY_PIECE)
  }
  set supply_pin 0
  set layer ""
  set pieces 0
  set kept {}
  set index -1
  foreach line $lines {
    incr index
    set words [string trim $line]
    if {[regexp {^PIN } $words]} { set supply_pin 0 }
    if {[regexp {^USE (POWER|GROUND) ;} $words]} { set supply_pin 1 }
    if {[regexp {^OBS} $words]} { set supply_pin 0 }
    regexp {^LAYER (\S+)} $words -> layer
    if {[dict exists $skipped $index]} continue
    if {$piece > 0 && $supply_pin && $layer eq $::env(ABSTRACT_SUPPLY_LAYER) \
        && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $words -> x0 y0 x1 y1] \
        && $x1 - $x0 > 2 * $piece} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      set steps [expr {int(ceil(($x1 - $x0) / $piece))}]
      for {set step 0} {$step < $steps} {incr step} {
        set left [expr {$x0 + $step * $piece}]
        set right [expr {min($left + $piece, $x1)}]
        lappend kept [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
        incr pieces
      }
      continue
    }
    lappend kept $line
    if {[dict exists $pin_wires $index]} { lappend kept {*}[dict get $pin_wires $index] }
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "Abstract: [llength $moved] pin shapes taken out of the obstructions,\
    [dict size $pin_wires] pin ports extended by their wire, $pieces supply pin pieces"
}
