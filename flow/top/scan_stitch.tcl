# Scan chains of the top's own flops, stitched by location after global placement
#
# The core flops and the AXI flops form chains of their own, numbered after the tiles'
# chains as in the chain map. Each domain's flops are cut into columns of nearly equal
# count, west to east, and each chain runs out along one half of its column and back
# along the other. A chain never ends on a synchroniser's first stage, whose output
# would then reach a port. The chains invert, since the scan flops have only QN.

set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]

# Chain counts from the shared package
set package [open [file join $flow_dir ../../rtl/common/cvu_pkg.sv]]
set text [read $package]
close $package
foreach name {Tiles TileChains TopCoreChains TopAxiChains} {
  if {![regexp "localparam int $name = (\\d+);" $text -> value]} {
    utl::error FLW 50 "$name not found in cvu_pkg.sv"
  }
  set size($name) $value
}
set limit $::env(SCAN_CHAIN_LIMIT)
set first_core [expr {$size(Tiles) * $size(TileChains)}]
set domains [list \
  clk [list $first_core $size(TopCoreChains)] \
  axi_clk [list [expr {$first_core + $size(TopCoreChains)}] $size(TopAxiChains)]]

# Scan flops by the clock port that drives them
set flops {clk {} axi_clk {}}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set clock_name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
  if {![dict exists $flops $clock_name]} {
    utl::error FLW 51 "[$inst getName] is clocked by '$clock_name', neither clk nor axi_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $clock_name [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 52 "the design has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Removes a net's driver when nothing else reads the net, and the constant behind it
proc drop_unread_driver {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set inputs [lmap iterm [$driver getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

set buffer_master [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 54 "no cell $::env(SCAN_OUT_BUFFER) for the scan outputs"
}

set middle_y [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
dict for {clock_name range} $domains {
  lassign $range first chains
  set members [lsort -integer -index 1 [dict get $flops $clock_name]]
  set total [llength $members]
  if {$total > $chains * $limit} {
    utl::error FLW 53 "$total $clock_name flops do not fit $chains chains of $limit"
  }

  set start 0
  set wire 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set column [lrange $members $start [expr {$end - 1}]]
    set start $end

    # East along the south half and west along the north half, or north along the
    # west half and south along the east half, whichever needs less scan wire. Sorted
    # by x alone, the narrow columns of the east margin chained their flops at random
    # heights, and those scan wires took most of the margin's vertical tracks.
    set west inf
    set east -inf
    foreach entry $column {
      set west [expr {min($west, [lindex $entry 1])}]
      set east [expr {max($east, [lindex $entry 1])}]
    }
    set middle_x [expr {($west + $east) / 2}]
    set best_length inf
    foreach {split sort} [list 2 1 1 2] {
      set middle [expr {$split == 2 ? $middle_y : $middle_x}]
      set low {}
      set high {}
      foreach entry $column {
        if {[lindex $entry $split] < $middle} { lappend low $entry } else { lappend high $entry }
      }
      set candidate [concat [lsort -integer -index $sort $low] [lsort -integer -decreasing -index $sort $high]]
      set length 0
      foreach from [lrange $candidate 0 end-1] to [lrange $candidate 1 end] {
        incr length [expr {abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
      }
      if {$length < $best_length} {
        set best_length $length
        set order $candidate
      }
    }
    incr wire $best_length
    if {[string match *first_stage* [[lindex $order end 0] getName]] && [llength $order] > 1} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Scan in, flop to flop, scan out
    set net [port_net $block "scan_in\[[expr {$first + $chain}]\]"]
    foreach entry $order {
      set flop [lindex $entry 0]
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
    }
    set port [$block findBTerm "scan_out\[[expr {$first + $chain}]\]"]
    if {$port eq "NULL"} {
      utl::error FLW 52 "the design has no port scan_out\[[expr {$first + $chain}]\]"
    }
    set old [$port getNet]
    $port disconnect

    # The chain's last flop may also drive logic, and a port must not share a
    # net with logic, so every chain end gets a buffer placed on its flop.
    set index [expr {$first + $chain}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set last [[lindex $order end 0] getBBox]
    $buffer setLocation [$last xMin] [$last yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm Y] connect $net
    $port connect $net
    drop_unread_driver $old
  }
  puts "Stitched $total $clock_name flops into chains $first to [expr {$first + $chains - 1}],\
    [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}] each,\
    [format %.0f [expr {$wire / double([$block getDbUnitsPerMicron])}]] um from flop to flop"
}

# Nets that carry a port's name but no longer reach the port
# A constant that synthesis shared between a scan_out tie and other loads keeps
# its net. With the port's name it would be joined to the port again in the
# written netlist, so it is renamed.
set renamed 0
foreach port [$block getBTerms] {
  set named [$block findNet [$port getName]]
  if {$named ne "NULL" && $named ne [$port getNet]} {
    $named rename "[$port getName]_detached"
    incr renamed
  }
}
puts "Renamed $renamed nets that carried a port's name"
global_connect
