# Cells of a level's final layout by origin and area, and the paths that its hold buffers sit on

proc need {path} {
  if {![file readable $path]} {
    error "input $path not found"
  }
  return $path
}

# Instance names of the synthesised netlist, without Verilog escapes
proc synthesised_names {path} {
  set file [open [need $path]]
  set names [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s*\($} $line -> master name]} {
      dict set names $name $master
    }
  }
  close $file
  if {[dict size $names] == 0} {
    error "no cell instances in $path"
  }
  return $names
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_register {master} {
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)\w*_ASAP7} [$master getName]]
}

# A layout instance is the synthesised cell of its name when sizing, threshold
# swaps or the scan swap are all that changed it
proc same_cell {synthesised_master master} {
  set original [[ord::get_db] findMaster $synthesised_master]
  if {$original ne "NULL" && [is_register $original] && [is_register $master]} {
    return 1
  }
  set pattern {(x[a-z0-9]+)?_ASAP7_75t_\w+$}
  return [expr {[regsub $pattern $synthesised_master ""] eq [regsub $pattern [$master getName] ""]}]
}

# Name with bit indices and numbers folded, for grouping
proc folded {name} {
  set name [regsub -all {\[\d+\]} $name ""]
  set name [regsub {\$_\w+$} $name ""]
  return [regsub -all {_\d+(?=\.|$)} $name "_N"]
}

# Clock port behind a register's clock pin, through the tree's buffers and gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[dict exists $::clock_roots $net]} {
      return [dict get $::clock_roots $net]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_roots $net [$bterm getName]
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return "?"
}

# Start and end points of a net's paths, through buffers and logic
# Returns a dict from each point's group to its class. A cone of more than a few
# hundred cells is cut and marked, since a hold buffer stands near one end of a
# short path.
proc path_ends {net direction} {
  set found [dict create]
  set pending [list $net]
  set seen [dict create $net 1]
  set cells 0
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      set io [$bterm getIoType]
      if {$direction eq "back" && $io eq "INPUT" && [$bterm getName] ni $::mode_ports
          || $direction eq "forward" && $io eq "OUTPUT"} {
        dict set found "port [folded [$bterm getName]]" port
      }
    }
    foreach iterm [$net getITerms] {
      set wanted [expr {$direction eq "back" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
      if {!$wanted} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict set found "[folded [plain_name $inst]].[folded $pin]" "[$master getName] pin"
        continue
      }
      if {[regexp {^TIE} [$master getName]]} {
        dict set found constant constant
        continue
      }
      if {[is_register $master]} {
        switch -- $pin {
          SI - SE - CLK {
            set label [dict get {SI "scan input" SE "scan enable" CLK "clock pin"} $pin]
            dict set found $label $label
          }
          default {
            set clock [clock_root [$inst findITerm CLK]]
            dict set found "[folded [plain_name $inst]] ($clock)" "register ($clock)"
          }
        }
        continue
      }
      if {[incr cells] > 400} {
        dict set found "(cone cut)" "deep logic"
        return $found
      }
      foreach other [$inst getITerms] {
        set further [expr {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]}]
        set next [$other getNet]
        if {$further && $next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Start points that are synchronised resets or their ports
proc reset_starts {starts} {
  return [dict filter $starts key {port *rst_n} {*reset* (*)}]
}

# Class of the path through a hold buffer, from its start and end points
proc path_class {starts ends} {
  set end_kinds [lsort -unique [dict values $ends]]
  if {[lsearch -regexp [dict keys $ends] {^(scan input|port scan_out)$}] >= 0} {
    return "scan chain"
  }
  if {[lsearch -regexp [dict keys $ends] {fail_copy}] >= 0} {
    return "fail-flag copies"
  }
  if {[dict size $starts] > 0 && [dict size [reset_starts $starts]] == [dict size $starts]
      || [lsearch -regexp [dict keys $ends] {\.rst_n$}] >= 0} {
    return "reset"
  }
  set start_kinds [lsort -unique [dict values $starts]]
  if {[llength $start_kinds] == 0} {
    set start_kinds {"mode pins alone"}
  }
  return "[join $start_kinds { or }] -> [join $end_kinds { and }]"
}

# Groups of path ends as one line, with the pins of one block instance together
proc ends_text {ends joiner} {
  if {[dict size $ends] > 8} {
    return "[dict size $ends] groups ([join [lsort -unique [dict values $ends]] {, }])"
  }
  set pins [dict create]
  set items {}
  foreach label [lsort [dict keys $ends]] {
    if {[string match "* pin" [dict get $ends $label]] && [regexp {^(.*)\.([^.]+)$} $label -> inst pin]} {
      dict lappend pins $inst $pin
    } else {
      lappend items $label
    }
  }
  dict for {inst names} $pins {
    lappend items [expr {[llength $names] > 1 ? "$inst.{[join $names {, }]}" : "$inst.$names"}]
  }
  return [join $items $joiner]
}

proc add {table key {count 1}} {
  upvar $table counts
  dict incr counts $key $count
}

proc grow {table key value} {
  upvar $table sums
  if {[dict exists $sums $key]} {
    set value [expr {[dict get $sums $key] + $value}]
  }
  dict set sums $key $value
}

proc cell_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc area_of {areas key} {
  return [expr {[dict exists $areas $key] ? [dict get $areas $key] : 0.0}]
}

proc print_table {title counts areas total {limit 0}} {
  puts ""
  puts $title
  set rows [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set shown 0
  set rest 0
  set rest_area 0.0
  set total_area 0.0
  foreach {key count} $rows {
    set area [area_of $areas $key]
    set total_area [expr {$total_area + $area}]
    if {$limit && $shown >= $limit} {
      incr rest $count
      set rest_area [expr {$rest_area + $area}]
      continue
    }
    incr shown
    puts [format "  %7d  %5.1f%%  %8.1f um2  %s" $count [expr {100.0 * $count / max($total, 1)}] $area $key]
  }
  if {$rest} {
    puts [format "  %7d  %5.1f%%  %8.1f um2  %d further rows" $rest [expr {100.0 * $rest / max($total, 1)}] \
      $rest_area [expr {[dict size $counts] - $limit}]]
  }
  puts [format "  %7d         %8.1f um2  total" $total $total_area]
}

# Logic in the fan-in of each group of endpoints, back to registers, macros and ports
# A cell that feeds more than one group is counted once, as shared.
proc logic_by_endpoint {block logic} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          dict lappend groups "[folded [plain_name $inst]].[folded [[$iterm getMTerm] getName]]" [$iterm getNet]
        }
      }
    } elseif {[is_register $master]} {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SI SE} && [$iterm getNet] ne "NULL"} {
          dict lappend groups [folded [plain_name $inst]] [$iterm getNet]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      dict lappend groups "port [folded [$bterm getName]]" [$bterm getNet]
    }
  }

  set owner [dict create]
  dict for {group nets} $groups {
    set seen [dict create]
    set pending [lsort -unique $nets]
    foreach net $pending {
      dict set seen $net 1
    }
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $master] || [regexp {^TIE} [$master getName]]} continue
        if {[dict exists $logic $inst]} {
          if {![dict exists $owner $inst]} {
            dict set owner $inst $group
          } elseif {[dict get $owner $inst] ne $group} {
            dict set owner $inst "(shared by several groups)"
          }
        }
        foreach input [$inst getITerms] {
          set next [$input getNet]
          if {[$input isInputSignal] && $next ne "NULL" && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend pending $next
          }
        }
      }
    }
  }
  return $owner
}

# Module instance of a register group or endpoint
proc module_of {group} {
  if {[regexp {^port } $group] || [string match (* $group]} {
    return $group
  }
  set parts [split $group .]
  if {[llength $parts] == 1} {
    return "(level's own registers)"
  }
  return [join [lrange $parts 0 end-1] .]
}

proc measure {} {
  set synthesised [synthesised_names $::env(MEASURE_NETLIST)]
  foreach lef $::env(MEASURE_LEFS) {
    read_lef [need $lef]
  }
  read_def [need $::env(MEASURE_DEF)]
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]
  set insts [$block getInsts]
  if {[llength $insts] == 0} {
    error "no instances in $::env(MEASURE_DEF)"
  }
  set ::clock_roots [dict create]

  # Buffer trees of the mode pins, as repair left them
  # The mode pins are static in every timed mode, so no hold path starts at one.
  set ::mode_ports {test_mode scan_en mbist_mode}
  set mode_tree [dict create]
  foreach port $::mode_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![is_buffer [$inst getMaster]] || [dict exists $mode_tree $inst]} continue
        dict set mode_tree $inst $port
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }

  # Every instance by origin
  set classes [dict create]
  set areas [dict create]
  set counted_area 0.0
  set register_counts [dict create]
  set register_areas [dict create]
  set logic [dict create]
  set kept 0
  set holds {}
  set others {}
  foreach inst $insts {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [plain_name $inst]
    set from_netlist [expr {[dict exists $synthesised $name] && [same_cell [dict get $synthesised $name] $master]}]
    if {$from_netlist} {
      incr kept
    }
    if {[$master isBlock]} {
      set class "macros and hardened blocks ($cell)"
    } elseif {[regexp {^TAPCELL} $cell]} {
      set class [expr {[string match PHY_EDGE* $name] ? "physical: endcaps" : "physical: taps"}]
    } elseif {[regexp {^DECAP} $cell]} {
      set class "physical: decaps"
    } elseif {[regexp {^FILLER} $cell]} {
      set class "physical: fillers"
    } elseif {[regexp {^TIE} $cell]} {
      set class "tie cells"
    } elseif {$from_netlist} {
      set class [expr {[is_register $master] ? "synthesised: registers" : "synthesised: logic"}]
    } elseif {[regexp {^clkbuf_} $name]} {
      set class "clock tree: tree buffers (clkbuf)"
    } elseif {[regexp {^clkload} $name]} {
      set class "clock tree: dummy loads (clkload)"
    } elseif {[regexp {_clock_delay_\d+$} $name]} {
      set class "clock tree: delay chains (*_clock_delay_*)"
    } elseif {[regexp {_clock_buffer$} $name]} {
      set class "clock tree: memory clock buffers (*_clock_buffer)"
    } elseif {[regexp {^hold\d+$} $name]} {
      set class "hold buffers (hold)"
      lappend holds $inst
    } elseif {[regexp {^scan_out_buffer_\d+$} $name]} {
      set class "scan stitch buffers (scan_out_buffer_*)"
    } elseif {[regexp {^(input|output)\d+$} $name -> kind]} {
      set class "port buffers: $kind"
    } elseif {[dict exists $mode_tree $inst]} {
      set class "mode-pin buffer trees: [dict get $mode_tree $inst]"
    } elseif {[regexp {^remap\d+$} $name]} {
      set class "timing repair: rebuilt logic (remap)"
    } elseif {[regexp {^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|clone|gate_clone)\d+$} $name -> prefix]} {
      set class [expr {[is_buffer $master] ? "timing repair: buffers ($prefix)" : "timing repair: cells ($prefix)"}]
    } else {
      set class "other"
      lappend others "$name ($cell)"
    }
    add classes $class
    set area [cell_area $master]
    grow areas $class $area

    # Decaps and fillers are left out, as the floorplan check leaves them out
    if {[$master getType] ne "CORE_SPACER"} {
      set counted_area [expr {$counted_area + $area}]
    }
    if {![$master isBlock] && [is_register $master]} {
      set kind [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL" ? "scan" : "plain"}]
      add register_counts "$kind $cell"
      grow register_areas "$kind $cell" $area
    }
    if {$class eq "synthesised: logic" || [string match "timing repair:*" $class]} {
      dict set logic $inst 1
    }
  }

  # Repair replaces a few percent of the synthesised cells at most, so a layout
  # that holds fewer than half of them belongs to another netlist.
  if {$kept < [dict size $synthesised] / 2} {
    error "only $kept of the [dict size $synthesised] synthesised instances are in the layout: netlist and DEF do not match"
  }

  # Table in the order of the flow, physical cells last
  set total [llength $insts]
  set order {synthesised tie macros port scan mode-pin timing hold clock other physical}
  set rows [lsort -command [list apply {{order a b} {
    set rank_a [lsearch $order [lindex [split [lindex $a 0] " :"] 0]]
    set rank_b [lsearch $order [lindex [split [lindex $b 0] " :"] 0]]
    expr {$rank_a != $rank_b ? $rank_a - $rank_b : [lindex $b 1] - [lindex $a 1]}
  }} $order] [lmap {class count} $classes {list $class $count}]]
  set blocks [llength [lmap {name master} $synthesised {
    expr {[[ord::get_db] findMaster $master] ne "NULL" && [[[ord::get_db] findMaster $master] isBlock] ? 1 : [continue]}
  }]]
  set level [$block getName]
  puts "$level: [dict size $synthesised] instances in $::env(MEASURE_NETLIST) ([expr {[dict size $synthesised] - $blocks}]\
    cells, $blocks macros or blocks), [expr {[dict size $synthesised] - $kept}] of them gone from the layout"
  puts "$level: $total instances in $::env(MEASURE_DEF)"
  puts ""
  puts "$level cells by class, with their area and its share of the core"
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $::dbu / $::dbu}]
  set logical 0
  set logical_area 0.0
  set all_area 0.0
  foreach row $rows {
    lassign $row class count
    set area [dict get $areas $class]
    if {[string match physical:* $class] && $logical >= 0} {
      puts [format "  %7d  %9.1f um2  %5.1f%%  all but physical only" $logical $logical_area \
        [expr {100.0 * $logical_area / $core_area}]]
      set logical -1
    }
    if {$logical >= 0} {
      incr logical $count
      set logical_area [expr {$logical_area + $area}]
    }
    set all_area [expr {$all_area + $area}]
    puts [format "  %7d  %9.1f um2  %5.1f%%  %s" $count $area [expr {100.0 * $area / $core_area}] $class]
  }
  puts [format "  %7d  %9.1f um2  %5.1f%%  total" $total $all_area [expr {100.0 * $all_area / $core_area}]]
  puts [format "$level: cells, taps and macros (all but decaps and fillers) take %.1f um2 of the %.1f um2 core, %.2f%%" \
    $counted_area $core_area [expr {100.0 * $counted_area / $core_area}]]
  if {[llength $others]} {
    puts "  other, first few: [join [lrange $others 0 9] {, }]"
  }

  # Registers by cell
  set registers [tcl::mathop::+ {*}[dict values $register_counts]]
  print_table "$level registers by cell" $register_counts $register_areas $registers

  # Registers and the logic that feeds them, by module instance and by group
  set owner [logic_by_endpoint $block $logic]
  set group_counts [dict create]
  set group_areas [dict create]
  set module_flops [dict create]
  set module_flop_areas [dict create]
  set module_logic [dict create]
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_register $master]} continue
    set group [folded [plain_name $inst]]
    add module_flops [module_of $group]
    grow module_flop_areas [module_of $group] [cell_area $master]
  }
  set logic_area 0.0
  dict for {inst group} $owner {
    set area [cell_area [$inst getMaster]]
    set logic_area [expr {$logic_area + $area}]
    add group_counts $group
    grow group_areas $group $area
    grow module_logic [module_of $group] $area
  }
  set unowned [expr {[dict size $logic] - [dict size $owner]}]
  puts ""
  puts "$level registers and the logic in their fan-in (synthesised logic and timing repair), by module instance"
  set modules [lsort -unique [concat [dict keys $module_flops] [dict keys $module_logic]]]
  set modules [lsort -decreasing -command [list apply {{flops logic a b} {
    set total_a [expr {[area_of $flops $a] + [area_of $logic $a]}]
    set total_b [expr {[area_of $flops $b] + [area_of $logic $b]}]
    expr {$total_a < $total_b ? -1 : $total_a > $total_b ? 1 : 0}
  }} $module_flop_areas $module_logic] $modules]
  puts [format "  %7s  %9s  %9s  %s" flops "flop um2" "logic um2" "module instance or endpoint"]
  foreach module $modules {
    set flops [expr {[dict exists $module_flops $module] ? [dict get $module_flops $module] : 0}]
    puts [format "  %7d  %9.1f  %9.1f  %s" $flops [area_of $module_flop_areas $module] [area_of $module_logic $module] $module]
  }
  puts [format "  %7d  %9.1f  %9.1f  total (%d logic cells in no fan-in)" $registers \
    [tcl::mathop::+ 0.0 {*}[dict values $register_areas]] $logic_area $unowned]
  print_table "$level synthesised logic and timing repair by the endpoint group that it feeds" \
    $group_counts $group_areas [dict size $owner] 40

  # Hold buffers by the path that they sit on
  # A chain of hold buffers belongs to one path, so each buffer takes the ends of
  # the path through it, seen past every buffer and gate.
  set coarse [dict create]
  set fine [dict create]
  set coarse_areas [dict create]
  set fine_areas [dict create]
  set hold_cells [dict create]
  set hold_cell_areas [dict create]
  foreach inst $holds {
    set area [cell_area [$inst getMaster]]
    add hold_cells [[$inst getMaster] getName]
    grow hold_cell_areas [[$inst getMaster] getName] $area
    set input "NULL"
    set output "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$input eq "NULL" || $output eq "NULL"} {
      add coarse "unconnected"
      add fine "unconnected"
      grow coarse_areas "unconnected" $area
      grow fine_areas "unconnected" $area
      continue
    }
    set starts [path_ends $input back]
    set ends [path_ends $output forward]

    # The synchronised resets reach most registers through their reset logic, so
    # they count as a start only where nothing else does.
    set resets [reset_starts $starts]
    if {[dict size $resets] < [dict size $starts]} {
      set starts [dict remove $starts {*}[dict keys $resets]]
    }
    set class [path_class $starts $ends]
    add coarse $class
    grow coarse_areas $class $area
    set group "[ends_text $starts " or "] -> [ends_text $ends " and "]"
    add fine $group
    grow fine_areas $group $area
  }
  if {[llength $holds]} {
    print_table "$level hold buffers by path class" $coarse $coarse_areas [llength $holds]
    print_table "$level hold buffers by start and end group" $fine $fine_areas [llength $holds] 30
    print_table "$level hold buffers by cell" $hold_cells $hold_cell_areas [llength $holds]
  }
  return 1
}

if {[catch measure message]} {
  puts "FAIL  cell classes: could not run: $message"
  exit 1
}
exit 0
