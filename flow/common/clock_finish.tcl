# Memory clock pins onto the register tree, then port budgets and repair against the tree

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean rising-edge arrival of clk at a corner, midway between early and late
proc memory_clock_arrival {corner pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
      utl::error FLW 62 "no rising clk arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

# Tree buffers, found from the flops' clock pins up to the root
# Each buffer's input net is a place where a memory's own buffer can hang.
set memories [lsort -unique [lmap entry $::memory_clock_pins {lindex $entry 0}]]
set taps {}
if {[llength $memories]} {
  set nets {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict set nets [[$clock getNet] getName] 1
  }
  set pending [dict keys $nets]
  set seen {}
  while {[llength $pending]} {
    set name [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} continue
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lassign [$input getAvgXY] found x y
        lappend taps [list [$input getNet] [$driver getName]/[[$input getMTerm] getName] $x $y]
        lappend pending [[$input getNet] getName]
      }
    }
  }
  if {![llength $taps]} {
    utl::error FLW 60 "no clock tree buffers to hang the memory clock pins on"
  }
  set buffer_master [[ord::get_db] findMaster $::env(MEMORY_CLOCK_BUFFER)]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 61 "memory clock buffer $::env(MEMORY_CLOCK_BUFFER) not found"
  }

  set tap_reach [expr {$::env(MEMORY_CLOCK_TAP_REACH) * [$block getDbUnitsPerMicron]}]

  # Arrival at each tap at FF
  foreach tap $taps {
    lassign $tap net pin
    dict set tap_arrival $pin [memory_clock_arrival fast [list $pin]]
  }
}

# Each memory's clock pins get a buffer of their own at the pins
# The buffer's input hangs on a tree net near the registers that drive the memory's
# inputs in time. The nearest tap, which release 1.0 took, clocked the memories 53 to
# 62 ps late at FF, and their inputs took 1,395 hold cells.
foreach name $memories {
  set memory [$block findInst $name]
  set pins [lmap entry $::memory_clock_pins {
    expr {[lindex $entry 0] eq $name ? [$memory findITerm [lindex $entry 1]] : [continue]}
  }]
  lassign [[lindex $pins 0] getAvgXY] found px py

  # Registers that launch into the memory's inputs, and their arrival at FF
  set launch {}
  foreach start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if {[regexp {/CLK$} $start_name]} { lappend launch $start_name }
  }
  if {![llength $launch]} {
    utl::error FLW 63 "no registers drive the inputs of $name"
  }
  set target [memory_clock_arrival fast $launch]

  # Buffer at the pins, on the channel side, placed legally below
  set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  set box [$memory getBBox]
  set side [expr {[$memory getOrient] eq "MY" ? [$box xMax] + 500 : [$box xMin] - 1500}]
  $buffer setLocation $side $py
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $net ; set buffer_output $iterm }
    if {[$iterm isInputSignal]} { set buffer_input $iterm }
  }
  foreach pin $pins { $pin connect $net }

  # Taps within reach, nearest first; the first one gives the buffer's delay
  set near {}
  foreach tap $taps {
    lassign $tap tap_net tap_pin x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$d <= $tap_reach} { lappend near [list $d $tap_net $tap_pin] }
  }
  set near [lsort -real -index 0 $near]
  if {![llength $near]} {
    utl::error FLW 64 "no clock tree net within $::env(MEMORY_CLOCK_TAP_REACH) um of $name"
  }
  lassign [lindex $near 0] d tap_net tap_pin
  $buffer_input connect $tap_net
  estimate_parasitics -placement
  set delay [expr {[memory_clock_arrival fast [list $name/wclk]] - [dict get $tap_arrival $tap_pin]}]

  # The taps whose arrival with that delay lies nearest the launching registers'
  # are tried in turn. A memory's drivers can sit on other branches than the tap,
  # where the derates take more, so the choice is by the worst hold slack of the
  # memory's inputs at either corner, among taps that keep their setup slack above
  # the hold repair's setup margin.
  set ranked [lsort -real -index 0 [lmap candidate $near {
    lassign $candidate d candidate_net candidate_pin
    list [expr {abs([dict get $tap_arrival $candidate_pin] + $delay - $target)}] $candidate_net $candidate_pin
  }]]
  set inputs [get_pins $name/*_in*]
  set best ""
  foreach candidate [lrange $ranked 0 [expr {$::env(MEMORY_CLOCK_TRIES) - 1}]] {
    lassign $candidate error tap_net tap_pin
    $buffer_input disconnect
    $buffer_input connect $tap_net
    estimate_parasitics -placement
    set hold inf
    set setup inf
    foreach input $inputs {
      set hold [expr {min($hold, [get_property $input slack_min])}]
      set setup [expr {min($setup, [get_property $input slack_max])}]
    }
    set fits [expr {$setup >= $::env(HOLD_SETUP_MARGIN)}]
    set score [list $fits [expr {$fits ? $hold : $setup}]]
    if {$best eq "" || [lindex $score 0] > [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
      set best [list {*}$score $tap_net $tap_pin $hold $setup]
    }
  }
  lassign $best fits value tap_net tap_pin hold setup
  $buffer_input disconnect
  $buffer_input connect $tap_net
  estimate_parasitics -placement
  set skew [expr {[memory_clock_arrival fast [list $name/wclk]] - $target}]
  puts [format "Memory clock %s: on %s, %+.1f ps against %d launching registers at FF, inputs hold %+.1f ps, setup %+.1f ps" \
    $name $tap_pin $skew [llength $launch] $hold $setup]
}
# Each memory with the registers that launch into it, under one tap (design review M3)
# A memory's drivers sat on other branches of the tree than its tap, so their
# arrivals spread, the derates took the parts of the branches not shared, and 443
# hold cells stood on the memories' inputs (run record 018). Memories that share a
# launching register form one cluster (a lane's two memories share its write
# registers). A cluster's registers, the collars' command registers among them,
# get one buffer of the memory buffer's type behind a delay cell, and the
# cluster's memory buffers hang on the same tap as the delay cell, so that the
# memories and their registers share all of the tree but the last one or two
# cells, and the memories are clocked before their registers by about the delay
# cell: the memories' views ask for 50 ps of hold on every input.
if {[info exists ::env(MEMORY_DRIVER_CLUSTERS)] && $::env(MEMORY_DRIVER_CLUSTERS)} {
  set cluster_of [dict create]
  set cluster_members [dict create]
  set cluster_drivers [dict create]
  foreach name $memories {
    set launch [lmap start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
      set start_name [get_full_name $start]
      expr {[regexp {/CLK$} $start_name] ? $start_name : [continue]}
    }]
    # Clusters this memory joins through a shared register
    set joined [lsort -unique [lmap pin $launch {
      expr {[dict exists $cluster_of $pin] ? [dict get $cluster_of $pin] : [continue]}
    }]]
    set cluster $name
    set members [list $name]
    set drivers $launch
    foreach other $joined {
      lappend members {*}[dict get $cluster_members $other]
      lappend drivers {*}[dict get $cluster_drivers $other]
      dict unset cluster_members $other
      dict unset cluster_drivers $other
    }
    set drivers [lsort -unique $drivers]
    dict set cluster_members $cluster $members
    dict set cluster_drivers $cluster $drivers
    foreach pin $drivers { dict set cluster_of $pin $cluster }
  }
  dict for {cluster members} $cluster_members {
    set drivers [dict get $cluster_drivers $cluster]
    set first [$block findInst "[lindex $members 0]_clock_buffer"]
    set tap_net [[$first findITerm A] getNet]
    foreach member $members {
      set member_input [[$block findInst "${member}_clock_buffer"] findITerm A]
      $member_input disconnect
      $member_input connect $tap_net
    }
    set old_mean [lmap corner {slow fast} {memory_clock_arrival $corner $drivers}]
    set x 0.0
    set y 0.0
    set old_nets {}
    foreach pin $drivers {
      set iterm [$block findITerm $pin]
      lassign [$iterm getAvgXY] found px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend old_nets [$iterm getNet]
    }
    set delay_master [[ord::get_db] findMaster $::env(MEMORY_DRIVER_DELAY_CELL)]
    set delay_inst [odb::dbInst_create $block $delay_master "[lindex $members 0]_driver_clock_delay"]
    set delay_net [odb::dbNet_create $block "[lindex $members 0]_driver_clock_delayed"]
    $delay_net setSigType CLOCK
    $delay_inst setLocation [expr {round($x / [llength $drivers])}] [expr {round($y / [llength $drivers])}]
    $delay_inst setPlacementStatus PLACED
    foreach iterm [$delay_inst getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $delay_net }
      if {[$iterm isInputSignal]} { $iterm connect $tap_net }
    }

    # The registers in groups of at most MEMORY_DRIVER_GROUP by location, along the
    # longer side of their spread, each group with its own buffer at its centre:
    # one BUFx12f for all 82 to 92 of a cluster gave 73 ps of clock slew at TT
    # against the limit of 60.
    set located [lmap pin $drivers {
      lassign [[$block findITerm $pin] getAvgXY] found px py
      list $pin $px $py
    }]
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set located [lsort -integer -index $axis $located]
    set groups [expr {int(ceil(double([llength $located]) / $::env(MEMORY_DRIVER_GROUP)))}]
    set size [expr {int(ceil(double([llength $located]) / $groups))}]
    set group_buffers {}
    for {set group 0} {$group < $groups} {incr group} {
      set part [lrange $located [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set gx [expr {round([::tcl::mathop::+ {*}[lmap entry $part {lindex $entry 1}]] / double([llength $part]))}]
      set gy [expr {round([::tcl::mathop::+ {*}[lmap entry $part {lindex $entry 2}]] / double([llength $part]))}]
      set group_buffer [odb::dbInst_create $block $buffer_master "[lindex $members 0]_driver_clock_buffer_$group"]
      set group_net [odb::dbNet_create $block "[lindex $members 0]_driver_clock_$group"]
      $group_net setSigType CLOCK
      $group_buffer setLocation $gx $gy
      $group_buffer setPlacementStatus PLACED
      foreach iterm [$group_buffer getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $group_net }
        if {[$iterm isInputSignal]} { $iterm connect $delay_net }
      }
      foreach entry $part {
        set iterm [$block findITerm [lindex $entry 0]]
        $iterm disconnect
        $iterm connect $group_net
      }
      lappend group_buffers $group_buffer
    }
    # The cluster's tap: of the taps within reach of the registers, those whose
    # arrival with the buffer's delay lies nearest the registers' former mean at FF
    # are tried in turn, and the one that keeps their mean nearest it at both
    # corners is kept, so that their paths to and from other registers keep their
    # timing on average.
    estimate_parasitics -placement
    set first_pin ""
    foreach tap $taps {
      if {[lindex $tap 0] eq $tap_net} { set first_pin [lindex $tap 1] ; break }
    }
    set delay [expr {[memory_clock_arrival fast $drivers] - ($first_pin eq "" ? 0 : [dict get $tap_arrival $first_pin])}]
    lassign [[$delay_inst findITerm A] getAvgXY] found bx by
    set near {}
    foreach tap $taps {
      lassign $tap candidate_net candidate_pin tx ty
      if {abs($tx - $bx) + abs($ty - $by) > $tap_reach} continue
      lappend near [list [expr {abs([dict get $tap_arrival $candidate_pin] + $delay - [lindex $old_mean 1])}] $candidate_net]
    }
    set near [lsort -real -index 0 $near]
    set best ""
    foreach candidate [list [list 0 $tap_net] {*}[lrange $near 0 [expr {$::env(MEMORY_CLOCK_TRIES) - 1}]]] {
      set candidate_net [lindex $candidate 1]
      foreach inst [concat [list $delay_inst] [lmap member $members {$block findInst "${member}_clock_buffer"}]] {
        set input [$inst findITerm A]
        $input disconnect
        $input connect $candidate_net
      }
      estimate_parasitics -placement
      set error 0.0
      foreach corner {slow fast} old $old_mean {
        set error [expr {max($error, abs([memory_clock_arrival $corner $drivers] - $old))}]
      }
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $candidate_net] }
    }
    foreach inst [concat [list $delay_inst] [lmap member $members {$block findInst "${member}_clock_buffer"}]] {
      set input [$inst findITerm A]
      $input disconnect
      $input connect [lindex $best 1]
    }
    estimate_parasitics -placement
    set new_mean [lmap corner {slow fast} {memory_clock_arrival $corner $drivers}]

    # Where the registers still come out more than 10 ps early at slow, a further
    # delay cell goes ahead of their buffers, up to three in all: their port budgets
    # count from the registers' mean clock (the x buffer's registers take the tile's
    # data inputs).
    set chain 1
    while {[lindex $new_mean 0] < [lindex $old_mean 0] - 10 && $chain < 3} {
      incr chain
      set more [odb::dbInst_create $block $delay_master "[lindex $members 0]_driver_clock_delay_$chain"]
      set more_net [odb::dbNet_create $block "[lindex $members 0]_driver_clock_delayed_$chain"]
      $more_net setSigType CLOCK
      $more setLocation [expr {round($x / [llength $drivers])}] [expr {round($y / [llength $drivers])}]
      $more setPlacementStatus PLACED
      set chain_net [[[lindex $group_buffers 0] findITerm A] getNet]
      foreach group_buffer $group_buffers {
        set buffer_input [$group_buffer findITerm A]
        $buffer_input disconnect
        $buffer_input connect $more_net
      }
      foreach iterm [$more getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $more_net }
        if {[$iterm isInputSignal]} { $iterm connect $chain_net }
      }
      estimate_parasitics -placement
      set new_mean [lmap corner {slow fast} {memory_clock_arrival $corner $drivers}]
    }
    puts [format "Memory cluster tap %s, %d delay cells: registers' mean %.1f ps at slow and %.1f at FF, formerly %.1f and %.1f" \
      [[lindex $best 1] getName] $chain {*}$new_mean {*}$old_mean]

    # Tree buffers left without loads go
    foreach net [lsort -unique $old_nets] {
      if {[llength [$net getITerms]] != 1} continue
      set leaf [[lindex [$net getITerms] 0] getInst]
      if {![string match BUF* [[$leaf getMaster] getName]]} continue
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
    puts "Memory cluster [join $members {, }]: [llength $drivers] launching registers under [llength $group_buffers] buffers"
  }
}

global_connect
estimate_parasitics -placement
puts "Gave [llength $memories] memories a clock buffer each on the register tree"

# Memories against their launching registers at both corners, after every change
foreach name $memories {
  set launch [lmap start [get_fanin -to [get_pins $name/*_in*] -startpoints_only -flat] {
    set start_name [get_full_name $start]
    expr {[regexp {/CLK$} $start_name] ? $start_name : [continue]}
  }]
  foreach corner {slow fast} {
    set skew [expr {[memory_clock_arrival $corner [list $name/wclk]] - [memory_clock_arrival $corner $launch]}]
    puts [format "memory clock skew %s %s: %+.1f ps" $name $corner $skew]
  }
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold with setup slack kept in hand
# Hold cells placed on paths that are short of setup at 909 ps cost the grade more
# than any single path, so hold repair never spends setup slack below the margin.
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_free.tcl]

# Memory input cones kept from hold repair
# A net that fed a memory input and a register's logic took that register's hold
# buffer ahead of the fork, so the memory's input was delayed too (run record 019).
# Where such a branch is short of hold, it goes behind a buffer of its own, and the
# nets into the memories stay untouched by hold repair here, at global routing
# and in the route ECO.
set memory_nets [::memory_input_nets]
if {[llength $memory_nets]} {
  set memory_branches [::memory_branch_buffers $memory_nets $::env(MEMORY_BRANCH_MARGIN)]
  foreach name $memory_nets { set_dont_touch [get_nets $name] }
  estimate_parasitics -placement
  puts "Memory inputs: [llength $memory_nets] nets kept from hold repair, $memory_branches register branches buffered"
}

hold_free_begin
hold_cells_allow
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
hold_cells_bar
hold_free_end
detailed_placement
check_placement -verbose
