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
hold_free_begin
hold_cells_allow
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -verbose
hold_cells_bar
hold_free_end
detailed_placement
check_placement -verbose
