# Floorplan and scan targets of one placed level (CHECK_LEVEL), held against its DEF

set passed 0
set failed 0

proc verdict {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# A setting of the level's flow, as "export NAME = value" in its config.mk
proc flow_setting {name} {
  set file [open $::env(CHECK_CONFIG)]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $::env(CHECK_CONFIG)"
  }
  return $value
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|CKBUF)\w*_ASAP7} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(CK)?INV\w*_ASAP7} [$master getName]]
}

# The one output of a single-input cell
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The first few entries of a list, for a miss line
proc few {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return ": [join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}]"
}

proc overlaps {a_low a_high b_low b_high} {
  return [expr {$a_low < $b_high && $b_low < $a_high}]
}

# Scan path from a net: the SI pins, scan_out ports and tile scan_in pins that it
# reaches directly or through buffers and inverters
proc scan_targets {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 24} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out\\\[*" [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match "scan_in\\\[*" $pin]} {
      lappend found [list block $iterm]
    } elseif {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      lappend found {*}[scan_targets [output_net $inst] [expr {$depth + 1}]]
    }
  }
  return $found
}

proc run_checks {} {
  global dbu
  set level $::env(CHECK_LEVEL)
  if {$level ni {tile top}} {
    error "CHECK_LEVEL must be tile or top, not '$level'"
  }

  # Design
  foreach lef $::env(CHECK_LEFS) {
    if {![file readable $lef]} {
      error "LEF $lef not found"
    }
    read_lef $lef
  }
  if {![file readable $::env(CHECK_DEF)]} {
    error "DEF $::env(CHECK_DEF) not found"
  }
  read_def $::env(CHECK_DEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts "Checking [$block getName] in $::env(CHECK_DEF)"

  # Instances by kind
  set macros {}
  set cells {}
  set flops 0
  set scan_flops {}
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    lappend cells $inst
    if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
      incr flops
      if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
        lappend scan_flops $inst
      } else {
        lappend plain_flops [$inst getName]
      }
    }
  }

  if {$level eq "tile"} {
    check_tile_outline $block $die $core $macros $cells
    check_tile_macros $block $core $macros
    check_tile_pins $block $die
    check_tile_bands $block $die
    set keepout_x [flow_setting MACRO_ROWS_HALO_X]
    set keepout_y [flow_setting MACRO_ROWS_HALO_Y]
    set layer_limit M6
    set supply_limit M6
  } else {
    check_top_outline $die $macros
    check_top_tiles $macros
    check_top_pins $block $die
    set keepout_x [flow_setting MACRO_ROWS_HALO_X]
    set keepout_y [flow_setting MACRO_ROWS_HALO_Y]
    set layer_limit M7
    set supply_limit M9
  }
  check_keepouts $macros $cells $keepout_x $keepout_y
  check_layers $block $layer_limit $supply_limit
  check_scan $block $flops $scan_flops $plain_flops
}

# Tile outline and utilisation
proc check_tile_outline {block die core macros cells} {
  # 1.5:1 outline within 1% of the ratio
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set error_pct [expr {100.0 * abs($ratio / 1.5 - 1)}]
  verdict [expr {$error_pct <= 1.0}] "outline" \
    [format "die %.3f x %.3f um, ratio %.4f, %.2f%% from 1.5:1 (limit 1%%)" [um [$die dx]] [um [$die dy]] $ratio $error_pct]

  # Cells, taps and macros over the core, against the stated 54%
  # The 54% holds for the routed tile. A placed tile still lacks the clock tree
  # and its repairs, which CHECK_UTIL_GROWTH gives in points, so the placed target
  # is that much lower. One point either way is a miss.
  set growth 0.0
  if {[info exists ::env(CHECK_UTIL_GROWTH)]} {
    set growth $::env(CHECK_UTIL_GROWTH)
  }
  set target [expr {54.0 - $growth}]
  set area 0.0
  foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilisation [expr {100.0 * $area / $core_area}]
  verdict [expr {abs($utilisation - $target) <= 1.0}] "utilisation" \
    [format "%.1f%% of the %.1f um2 core (target %.1f%%, 54%% less %.1f points still to come, tolerance 1 point)" \
      $utilisation $core_area $target $growth]
}

# C memory row, lane pairs and the x buffer
proc check_tile_macros {block core macros} {
  set memories {}
  set buffers {}
  foreach inst $macros {
    switch [[$inst getMaster] getName] {
      fakeregfile_128x64 { lappend memories $inst }
      fakeregfile_64x64 { lappend buffers $inst }
    }
  }
  verdict [expr {[llength $memories] == 8 && [llength $buffers] == 1}] "macro count" \
    "[llength $memories] fakeregfile_128x64 (8) and [llength $buffers] fakeregfile_64x64 (1)"
  if {[llength $memories] != 8 || [llength $buffers] != 1} return

  # One row, flush with the core's north edge
  # The flow puts the row on the 0.048 um M4 grid, so flush means less than one
  # grid step below the core edge.
  set bottoms [lsort -unique [lmap inst $memories {[$inst getBBox] yMin}]]
  set row_top [[[lindex $memories 0] getBBox] yMax]
  set gap [expr {[um [$core yMax]] - [um $row_top]}]
  verdict [expr {[llength $bottoms] == 1 && $gap >= 0 && $gap < 0.048}] "memory row" \
    [format "%d distinct bottom edges, top edge %.3f um below the core's north edge (limit 0.048)" \
      [llength $bottoms] $gap]

  # Mirrored pairs around a lane channel
  set row [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $memories]
  for {set lane 0} {$lane < 4} {incr lane} {
    set west [lindex $row [expr {2 * $lane}]]
    set east [lindex $row [expr {2 * $lane + 1}]]
    set names [lmap inst [list $west $east] {
      expr {[regexp {u_cmem(\d)} [$inst getName] -> index] ? $index : "?"}
    }]
    set sides [lmap inst [list $west $east] {pin_side $inst}]
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    set ok [expr {[lsort $names] eq [list [expr {2 * $lane}] [expr {2 * $lane + 1}]]
                  && $sides eq {east west} && $channel > 0 && $channel <= 12.0}]
    verdict $ok "lane $lane pair" [format "u_cmem%s %s pins %s, u_cmem%s %s pins %s, channel %.3f um (limit 12)" \
      [lindex $names 0] [$west getOrient] [lindex $sides 0] [lindex $names 1] [$east getOrient] [lindex $sides 1] $channel]
  }

  # x buffer centred below the row
  set buffer [lindex $buffers 0]
  set box [$buffer getBBox]
  set row_low [tcl::mathfunc::min {*}[lmap inst $memories {[$inst getBBox] yMin}]]
  set row_centre [expr {([[[lindex $row 0] getBBox] xMin] + [[[lindex $row end] getBBox] xMax]) / 2.0}]
  set offset [expr {[um [expr {([$box xMin] + [$box xMax]) / 2.0}]] - [um $row_centre]}]
  verdict [expr {[$box yMax] <= $row_low && abs($offset) <= 1.0}] "x buffer" \
    [format "top %.3f um, memory row bottom %.3f um, %.3f um off the row's centre (limit 1)" \
      [um [$box yMax]] [um $row_low] $offset]
}

# Side of an instance that holds its signal pins: west, east, south, north or mixed
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
      south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
    set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    dict set sides $nearest 1
  }
  return [expr {[dict size $sides] == 1 ? [dict keys $sides] : "mixed"}]
}

# Signal pins of the tile on the south edge
proc check_tile_pins {block die} {
  set off {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
      lappend off "[$bterm getName] at [box_um $box]"
    }
  }
  verdict [expr {$count > 0 && [llength $off] == 0}] "pins south" \
    "[expr {$count - [llength $off]}] of $count signal pins on the south edge[few $off]"
}

# M6 extent {yMin yMax} of the level's own wires, straps and pins
proc m6_spans {block} {
  set spans {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M6"} {
            lappend spans [list [$shape yMin] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M6"} {
          lappend spans [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  return $spans
}

# Heights between low and high that no span reaches
proc free_bands {spans low high} {
  set bands {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    if {$y0 > $low} {
      lappend bands [list $low $y0]
    }
    set low [expr {max($low, $y1)}]
  }
  if {$low < $high} {
    lappend bands [list $low $high]
  }
  return $bands
}

# Reserved M6 bands, full width, over a third of the M6 tracks at least
# A placed tile reserves them with routing blockages. The routed DEF need not
# keep those blockages, so there the bands are the heights that none of the
# tile's own M6 wires, straps and pins reaches.
proc check_tile_bands {block die} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set grid [$block findTrackGrid $m6]
  if {$grid eq "NULL"} {
    error "no M6 track grid in the DEF"
  }
  set tracks [$grid getGridY]

  set blockages {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      lappend blockages [list [$box yMin] [$box yMax]]
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set spans [m6_spans $block]

  # Tracks inside the bands
  # A track on the edge of a free band touches a shape, so only a blockage
  # counts its edge tracks.
  set bands [expr {$routed ? [free_bands $spans [$die yMin] [$die yMax]] : $blockages}]
  set margin [expr {$routed ? 1 : 0}]
  set covered 0
  foreach track $tracks {
    foreach band $bands {
      if {$track >= [lindex $band 0] + $margin && $track <= [lindex $band 1] - $margin} {
        incr covered
        break
      }
    }
  }
  set share [expr {[llength $tracks] ? 100.0 * $covered / [llength $tracks] : 0}]
  if {$routed} {
    set widest [tcl::mathfunc::max 0 {*}[lmap band $bands {expr {[lindex $band 1] - [lindex $band 0]}}]]
    set source [format "%d free bands between %d M6 wire, strap and pin shapes (widest %.3f um)" \
      [llength $bands] [llength $spans] [um $widest]]
  } else {
    set source "[llength $bands] full-width M6 blockages"
  }
  verdict [expr {$share >= 100.0 / 3}] "M6 bands" \
    [format "%s cover %d of %d M6 tracks, %.1f%% (at least 33.3%%)" $source $covered [llength $tracks] $share]

  # The tile's own shapes stay out of any blockage that the DEF still carries
  if {[llength $blockages] == 0} return
  set intruders 0
  foreach span $spans {
    foreach band $blockages {
      if {[overlaps {*}$span {*}$band]} {
        incr intruders
        break
      }
    }
  }
  verdict [expr {$intruders == 0}] "M6 bands clear" \
    "$intruders of [llength $spans] M6 shapes inside the [llength $blockages] blockages"
}

# Top outline, as the floorplan derives it
# Width: four tiles, three channels, the west margin for the ingress and the east
# margin for the egress. Height: two tiles, the strip and a margin to the south and
# north. The die is the core plus one margin all round. Sizes as in Top layout,
# Outline; the tile's size is read from its abstract.
set top_floorplan {
  channel 10.0 west 11.4 east 21.888 strip 27.0 north_south 4.59 die_margin 1.08
}
proc check_top_outline {die macros} {
  set sizes $::top_floorplan
  set tile ""
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "cvu_tile"} {
      set tile [$inst getMaster]
      break
    }
  }
  if {$tile eq ""} {
    verdict 0 "outline" "no cvu_tile instance to derive the outline from"
    return
  }
  set tile_width [um [$tile getWidth]]
  set tile_height [um [$tile getHeight]]
  set margin [dict get $sizes die_margin]
  set want_width [expr {4 * $tile_width + 3 * [dict get $sizes channel] + [dict get $sizes west] \
    + [dict get $sizes east] + 2 * $margin}]
  set want_height [expr {2 * $tile_height + [dict get $sizes strip] + 2 * [dict get $sizes north_south] + 2 * $margin}]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set ok [expr {abs($width - $want_width) < 0.001 && abs($height - $want_height) < 0.001}]
  verdict $ok "outline" [format "die %.3f x %.3f um, derived %.3f x %.3f um from tiles of %.3f x %.3f um" \
    $width $height $want_width $want_height $tile_width $tile_height]
}

# Tiles in two rows of four, north R0 and south MX, channels of at most 12 um
proc check_top_tiles {macros} {
  set tiles {}
  foreach inst $macros {
    if {[regexp {^u_tile_(\d)$} [$inst getName] -> index] && [[$inst getMaster] getName] eq "cvu_tile"} {
      dict set tiles $index $inst
    }
  }
  verdict [expr {[lsort -integer [dict keys $tiles]] eq {0 1 2 3 4 5 6 7}}] "tile count" \
    "cvu_tile instances [lsort -integer [dict keys $tiles]] (u_tile_0 to u_tile_7)"
  if {[dict size $tiles] != 8} return

  set south_top [tcl::mathfunc::max {*}[lmap index {0 1 2 3} {[[dict get $tiles $index] getBBox] yMax}]]
  set north_bottom [tcl::mathfunc::min {*}[lmap index {4 5 6 7} {[[dict get $tiles $index] getBBox] yMin}]]
  foreach {row first orient} {south 0 MX north 4 R0} {
    set members [lmap step {0 1 2 3} {dict get $tiles [expr {$first + $step}]}]
    set orients [lsort -unique [lmap inst $members {$inst getOrient}]]
    set bottoms [lsort -unique [lmap inst $members {[$inst getBBox] yMin}]]
    set channels {}
    set order_ok 1
    for {set step 0} {$step < 3} {incr step} {
      set west [[lindex $members $step] getBBox]
      set east [[lindex $members [expr {$step + 1}]] getBBox]
      set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
      lappend channels [format %.3f $channel]
      if {$channel <= 0 || $channel > 12.0} {
        set order_ok 0
      }
    }
    set ok [expr {$orients eq $orient && [llength $bottoms] == 1 && $order_ok && $south_top <= $north_bottom}]
    verdict $ok "$row row" "u_tile_$first to u_tile_[expr {$first + 3}] west to east in $orients\
      (want $orient), [llength $bottoms] bottom edges, channels $channels um (limit 12)"
  }
}

# Top pins by edge
proc check_top_pins {block die} {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[string match in_* $name]} {
      set edge west
    } elseif {[string match out_* $name]} {
      set edge east
    } elseif {[regexp {^(s_axi_|scan_in|scan_out|test_mode$|scan_en$|mbist_mode$|clk$|rst_n$|axi_clk$|axi_rst_n$)} $name]} {
      set edge south
    } else {
      lappend misplaced "$name (no edge assigned)"
      continue
    }
    incr count
    set box [$bterm getBBox]
    set on [dict create west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}] \
      south [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $on $edge]} {
      lappend misplaced "$name not on the $edge edge, at [box_um $box]"
    }
  }
  verdict [expr {[llength $misplaced] == 0}] "pins by edge" \
    "[expr {$count - [llength $misplaced]}] pins on their edge, [llength $misplaced] off[few $misplaced]"
}

# No standard cell inside a macro or its keep-out
proc check_keepouts {macros cells keepout_x keepout_y} {
  set margin_x [expr {round($keepout_x * $::dbu)}]
  set margin_y [expr {round($keepout_y * $::dbu)}]
  set zones {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
      [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
  }
  set inside {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone name x_low y_low x_high y_high
      if {[overlaps [$box xMin] [$box xMax] $x_low $x_high] && [overlaps [$box yMin] [$box yMax] $y_low $y_high]} {
        lappend inside "[$inst getName] in $name"
        break
      }
    }
  }
  verdict [expr {[llength $inside] == 0}] "keep-outs" \
    "[llength $inside] of [llength $cells] cells inside a macro or its keep-out ($keepout_x um east and west,\
      $keepout_y um north and south)[few $inside]"
}

# Routing layers: the flow's setting and the layers that the DEF's wires use
proc check_layers {block layer_limit supply_limit} {
  set setting [flow_setting MAX_ROUTING_LAYER]
  verdict [expr {$setting eq $layer_limit}] "routing layer setting" "MAX_ROUTING_LAYER = $setting (want $layer_limit)"

  set tech [ord::get_db_tech]
  set limit [[$tech findLayer $layer_limit] getRoutingLevel]
  set supply [[$tech findLayer $supply_limit] getRoutingLevel]
  set high {}

  # Signal wires, read from the DEF's NETS section
  set file [open $::env(CHECK_DEF)]
  set section ""
  set wired 0
  while {[gets $file line] >= 0} {
    if {[regexp {^(NETS|SPECIALNETS|END)\s} $line -> word]} {
      set section [expr {$word eq "NETS" ? "nets" : ""}]
      continue
    }
    if {$section ne "nets"} continue
    foreach {-> layer_name} [regexp -all -inline {\m(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)} $line] {
      incr wired
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        close $file
        error "unknown layer $layer_name in the DEF's NETS"
      }
      if {[$layer getRoutingLevel] > $limit} {
        dict incr high "$layer_name signal"
      }
    }
  }
  close $file

  # Supply wires and pins
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {![$box isVia] && [$layer getRoutingLevel] > $supply} {
          dict incr high "[$layer getName] supply"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          dict incr high "[[$box getTechLayer] getName] pin"
        }
      }
    }
  }
  verdict [expr {[dict size $high] == 0}] "routing layers" \
    "$wired signal wire segments, signals up to $layer_limit, supply up to $supply_limit, above the limit: [expr {[dict size $high] ? [join [lmap {what count} $high {format "%s %d" $what $count}] {, }] : "none"}]"
}

# Scan: every flop a scan flop, chains of at most 300 that stay in the level
proc check_scan {block flops scan_flops plain_flops} {
  verdict [expr {[llength $plain_flops] == 0}] "scan flops" \
    "[llength $scan_flops] of $flops flops are scan flops[few $plain_flops]"

  # Chains from each scan_in port
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match "scan_in\\\[*" [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set visited [dict create]
  set outputs [dict create]
  set longest 0
  set broken {}
  set mixed {}
  set long {}
  foreach name $inputs {
    set net [[$block findBTerm $name] getNet]
    set count 0
    set segments 0
    set end ""
    while {1} {
      set targets [scan_targets $net 0]
      if {[llength $targets] != 1} {
        lappend broken "$name after $count flops: [llength $targets] scan targets"
        break
      }
      lassign [lindex $targets 0] kind object
      if {$kind eq "port"} {
        set end [$object getName]
        dict lappend outputs $end $name
        break
      }
      if {$kind eq "block"} {
        incr segments
        set pin [[$object getMTerm] getName]
        set out [[$object getInst] findITerm [string map {scan_in scan_out} $pin]]
        set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
        continue
      }
      if {[dict exists $visited $object]} {
        lappend broken "$name reaches [$object getName] a second time"
        break
      }
      dict set visited $object $name
      incr count
      set net [[$object findITerm QN] getNet]
    }
    if {$count > 0 && $segments > 0 || $segments > 1} {
      lappend mixed "$name ($count flops and $segments tile chains)"
    }
    if {$count > 300} {
      lappend long "$name ($count)"
    }
    set longest [expr {max($longest, $count)}]
  }
  set unchained [expr {[llength $scan_flops] - [dict size $visited]}]
  set shared [dict filter $outputs script {port chains} {expr {[llength $chains] > 1}}]
  verdict [expr {[llength $inputs] > 0 && [llength $broken] == 0 && $unchained == 0 && [dict size $shared] == 0}] "scan chains" \
    "[llength $inputs] chains traced, [dict size $visited] flops on them, $unchained scan flops on no chain,\
      [dict size $shared] scan_out ports shared[few $broken]"
  verdict [expr {[llength $long] == 0 && [llength $inputs] > 0}] "chain length" \
    "longest chain $longest flops (limit 300)[few $long]"
  verdict [expr {[llength $mixed] == 0 && [llength $inputs] > 0}] "chains in level" \
    "[llength $mixed] chains mix this level's flops with a tile's chain or join tiles[few $mixed]"

  # Scan enable of every scan flop, from scan_en through buffers and an even number
  # of inverters, as repair leaves it
  set port [$block findBTerm scan_en]
  set reached [dict create]
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set pending [list [list [$port getNet] 0]]
    while {[llength $pending]} {
      lassign [lindex $pending end] net inverted
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "SE"} {
          if {!$inverted} { dict set reached $inst 1 }
        } elseif {[is_buffer $master] || [is_inverter $master]} {
          set next [output_net $inst]
          if {$next ne "NULL"} {
            lappend pending [list $next [expr {$inverted ^ [is_inverter $master]}]]
          }
        }
      }
    }
  }
  set missing [lmap inst $scan_flops {expr {[dict exists $reached $inst] ? [continue] : [$inst getName]}}]
  verdict [expr {[llength $scan_flops] > 0 && [llength $missing] == 0}] "scan enable" \
    "[expr {[llength $scan_flops] - [llength $missing]}] of [llength $scan_flops] SE pins follow scan_en[few $missing]"
}

# Run, and treat anything that stops a check as a failure
if {[catch run_checks message]} {
  puts "FAIL  could not run: $message"
  incr failed
}
if {$::env(CHECK_LEVEL) eq "tile"} {
  puts "Not checked here: what the lane channels hold, and where the loop stages and lanes stand below the row"
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
