# Placement targets of the speed grade on a placed or routed DEF
# Each target prints one PASS or FAIL line with its figure, and the script exits 1
# on any FAIL or on a missing cell or pin.

foreach lef $::env(TARGET_LEFS) { read_lef $lef }
read_def $::env(TARGET_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0

proc report_target {name pass text} {
  puts "[expr {$pass ? {PASS} : {FAIL}}] $name: $text"
  if {!$pass} { set ::failed 1 }
}

# Patterns match the names with the DEF's escapes taken out
proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend found $inst }
  }
  if {![llength $found]} {
    puts "FAIL cells: none match $pattern"
    exit 1
  }
  return $found
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

proc distance_um {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Cells on a net's fan-out up to the first register, with their masters
proc cells_to_registers {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend cells "[$inst getName]:$master"
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}

if {$::env(TARGET_LEVEL) eq "tile"} {
  # Memory row: the lower edge of the covariance memories
  set row_low inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { set row_low [expr {min($row_low, [[$inst getBBox] yMin])}] }
  }
  foreach lane {0 1 2 3} {
    set read [centre [cells_matching "gen_lane\\\[$lane\\\].u_lane.entry*"]]
    set difference [cells_matching "gen_lane\\\[$lane\\\].u_lane.stage3_difference*"]
    set worst 0.0
    foreach inst $difference {
      set worst [expr {max($worst, [distance_um [centre [list $inst]] $read])}]
    }
    report_target "lane $lane d register within 35 um of its read registers" [expr {$worst <= 35.0}] \
      [format "farthest bit %.1f um from the read registers' centre" $worst]

    set above 0
    set square [cells_matching "gen_lane\\\[$lane\\\].u_lane.square_entry*"]
    foreach inst $square {
      if {[[$inst getBBox] yMax] > $row_low} { incr above }
    }
    report_target "lane $lane square_entry below the memory row" [expr {$above == 0}] \
      "$above of [llength $square] bits above [expr {$row_low / double($dbu)}] um"
  }
} else {
  # out_ready and the flops that it reaches
  set bterm [$block findBTerm out_ready]
  if {$bterm eq "NULL"} {
    puts "FAIL out_ready: no such port"
    exit 1
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]]
  foreach name {read_select out_valid out_full snapshot_done_toggle} {
    set worst 0.0
    foreach inst [cells_matching "u_egress.$name*"] {
      set worst [expr {max($worst, [distance_um [centre [list $inst]] $pin])}]
    }
    report_target "u_egress.$name within 10 um of out_ready" [expr {$worst <= 10.0}] [format "%.1f um" $worst]
  }
  set cells [cells_to_registers [$bterm getNet]]
  # Hold repair's cells and the hold cell family; a plain buffer that gives the
  # input delay (out_ready_delay) is what the plan allows in their place
  set hold [lsearch -all -inline -regexp $cells {^hold\d+:|:HB}]
  report_target "no hold cell on out_ready" [expr {![llength $hold]}] \
    "[llength $cells] cells to the registers: [join $cells { }]"

  # No HB cell drives a clock net
  set hb {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
        lappend hb [[$iterm getInst] getName]
      }
    }
  }
  report_target "no HB cell as a clock buffer" [expr {![llength $hb]}] "[llength $hb] [lrange $hb 0 9]"
}

# Cells that repair added
set repair 0
set hold 0
foreach inst [$block getInsts] {
  if {[regexp {^(rebuffer|split|clone|gate_clone|place)\d*} [$inst getName]] || [string match "*_rebuffer*" [$inst getName]]} { incr repair }
  if {[regexp {^hold\d+} [$inst getName]]} { incr hold }
}
puts "figure repair_cells $repair"
puts "figure hold_cells $hold"
exit $failed
