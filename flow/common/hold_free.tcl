# Inputs kept free of hold cells (Specification, Repair settings)
# HOLD_FREE_INPUTS names input ports whose paths to their registers get no hold
# cell: the nets and cells from each port to its endpoints are kept from the hold
# repair, and released after it. If the hold of those endpoints then falls below
# HOLD_FREE_MARGIN ps at a corner, the endpoint shortest of hold gets a plain
# buffer (HOLD_FREE_BUFFER) ahead of its data pin, one at a time, until the margin
# holds or HOLD_FREE_MAX_BUFFERS are placed. Buffers behind the port buffer
# delayed every endpoint, and out_ready's setup-critical one missed setup in flat
# timing at 909 ps with two of them (run record 020). Sourced by the hold repair of the tree and of
# the route ECO, inside a procedure of the flow: shared names are global. On the
# routed database the new buffer's net keeps no extracted wire until it is routed,
# so the ECO times it without one.

proc ::hold_free_cone {port_name} {
  set port [get_ports -quiet $port_name]
  if {$port eq ""} {
    utl::error FLW 90 "hold-free input $port_name: no such port"
  }
  set pins [get_fanout -from $port -flat]
  set nets {}
  set cells {}
  set ends [get_fanout -from $port -flat -endpoints_only]
  set end_names [lmap pin $ends {get_full_name $pin}]
  foreach pin $pins {
    if {[get_full_name $pin] in $end_names} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets [get_full_name $net] }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && [get_full_name $cell] ne ""} { lappend cells [get_full_name $cell] }
  }
  list [lsort -unique $nets] [lsort -unique $cells] $end_names
}

proc ::hold_free_begin {} {
  set ::hold_free_kept {}
  if {![info exists ::env(HOLD_FREE_INPUTS)] || $::env(HOLD_FREE_INPUTS) eq ""} return
  foreach port_name $::env(HOLD_FREE_INPUTS) {
    lassign [::hold_free_cone $port_name] nets cells ends
    foreach net $nets { set_dont_touch [get_nets $net] }
    foreach cell $cells { set_dont_touch [get_cells $cell] }
    lappend ::hold_free_kept [list $port_name $nets $cells $ends]
    puts [format "Hold-free input %s: %d nets and %d cells kept from hold repair, %d endpoints" \
      $port_name [llength $nets] [llength $cells] [llength $ends]]
  }
}

proc ::hold_free_slack {ends} {
  set worst 1e9
  foreach end $ends {
    set slack [get_property [get_pins $end] slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc ::hold_free_end {{refresh {estimate_parasitics -placement}}} {
  if {![info exists ::hold_free_kept]} return
  set margin [expr {[info exists ::env(HOLD_FREE_MARGIN)] ? $::env(HOLD_FREE_MARGIN) : 5}]
  set limit [expr {[info exists ::env(HOLD_FREE_MAX_BUFFERS)] ? $::env(HOLD_FREE_MAX_BUFFERS) : 4}]
  set cell [expr {[info exists ::env(HOLD_FREE_BUFFER)] ? $::env(HOLD_FREE_BUFFER) : "BUFx2_ASAP7_75t_R"}]
  foreach entry $::hold_free_kept {
    lassign $entry port_name nets cells ends
    foreach net $nets { unset_dont_touch [get_nets $net] }
    foreach name $cells { unset_dont_touch [get_cells $name] }
    set slack [::hold_free_slack $ends]
    set added 0
    while {$slack < $margin && $added < $limit} {
      # The buffer goes ahead of the endpoint that is shortest of hold alone, so
      # that the other endpoints keep their setup slack.
      set worst_end ""
      set worst inf
      foreach end $ends {
        set end_slack [get_property [get_pins $end] slack_min]
        if {$end_slack ne "" && $end_slack < $worst} {
          set worst $end_slack
          set worst_end $end
        }
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $worst_end] -buffer_name ${port_name}_delay \
        -net_name ${port_name}_delay
      incr added
      if {$refresh ne ""} { {*}$refresh }
      set slack [::hold_free_slack $ends]
    }
    puts [format "Hold-free input %s: worst hold %+.1f ps over %d endpoints, %d plain buffers added" \
      $port_name $slack [llength $ends] $added]
  }
  set ::hold_free_kept {}
}

# Hold cells for hold repair only
# HOLD_ONLY_CELLS names library cells that the level's barred list keeps from every
# other repair, so that port buffers and setup repair never take a hold cell. Hold
# repair may use them, and they are barred again after it.
# Hold repair also resizes the buffers that it finds on a path, port buffers among
# them (132 of the top's became HB1xp67 and HB2xp67), so port buffers are kept from
# it while the hold cells are allowed, and hold cells go behind them instead.
proc ::port_buffers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|HB)} $master]} continue
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] ||
          [$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend found [$inst getName]
      }
    }
  }
  lsort -unique $found
}

proc ::hold_cells_allow {} {
  set ::hold_port_buffers {}
  if {![info exists ::env(HOLD_ONLY_CELLS)] || $::env(HOLD_ONLY_CELLS) eq ""} return
  foreach pattern $::env(HOLD_ONLY_CELLS) { unset_dont_use [get_lib_cells */$pattern] }
  set ::hold_port_buffers [::port_buffers]
  foreach name $::hold_port_buffers { set_dont_touch [get_cells $name] }
  puts "Hold cells allowed for hold repair, [llength $::hold_port_buffers] port buffers kept from it"
}

proc ::hold_cells_bar {} {
  if {![info exists ::env(HOLD_ONLY_CELLS)] || $::env(HOLD_ONLY_CELLS) eq ""} return
  foreach pattern $::env(HOLD_ONLY_CELLS) { set_dont_use [get_lib_cells */$pattern] }
  foreach name $::hold_port_buffers { unset_dont_touch [get_cells $name] }
  set ::hold_port_buffers {}
}

# Nets in the fan-in of the memories' inputs
# MEMORY_BRANCH_BUFFER names the levels whose hardened macros are memories. The
# clock pins and the tree's nets are left out. ::memory_cone_pins keeps the cone's
# pins, so that a net's loads outside the cone can be told apart.
proc ::memory_input_nets {} {
  set ::memory_cone_pins [dict create]
  if {![info exists ::env(MEMORY_BRANCH_BUFFER)]} { return {} }
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      lappend inputs "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $inputs]} { return {} }
  set nets {}
  foreach pin [get_fanin -to [get_pins $inputs] -flat] {
    dict set ::memory_cone_pins [get_full_name $pin] 1
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [[ord::get_db_block] findNet [get_full_name $net]]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    lappend nets [get_full_name $net]
  }
  lsort -unique $nets
}

# Register branches of the memory input nets that are short of hold
# Each gets a buffer of its own, so that hold repair can delay it while the
# memory input stays as it is.
proc ::memory_branch_buffers {nets margin} {
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set branch {}
    set short 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[dict exists $::memory_cone_pins [get_full_name $load]]} continue
      lappend branch $load
      set slack [get_property $load slack_min]
      if {$slack ne "" && $slack < $margin} { set short 1 }
    }
    if {!$short} continue
    insert_buffer -buffer_cell $::env(MEMORY_BRANCH_BUFFER) -load_pins $branch \
      -buffer_name memory_branch -net_name memory_branch
    incr count
  }
  return $count
}
