# Clock trees balanced at the tile edges and at the AXI crossings, then the common repair
# The tree builder reaches each tile clock pin earlier than the strip's registers by
# the largest insertion delay in the tile's model, which belongs to its memories. The
# tile's own registers, the edge registers among them, sit at its smallest one. Each
# tile pin therefore gets delay buffers until those registers are clocked with the
# strip registers that they exchange data with. The AXI tree is short, so its root
# gets a chain too, of the core tree's own buffers so that it scales with that tree
# from corner to corner. It stops while the AXI registers at the crossings still lead
# the core registers by AXI_LEAD_SLOW and AXI_LEAD_FAST ps, which cover hold into
# axi_clk with no hold cell (Specification, Top: crossings into the AXI domain).
# The chains are kept out of later repairs.

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean rising-edge latency at a corner, midway between early and late
proc mean_latency {corner clock pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
      utl::error FLW 72 "no rising $clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  expr {$total / [llength $pins]}
}

proc clock_latency {clock pins corner} {
  mean_latency $corner $clock $pins
}

# Register clock pins at the far end of the paths from and to the given objects
proc far_registers {from to} {
  set pins {}
  foreach path [find_timing_paths -from $from -to $to -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach end [list [[$path startpoint] instance] [[$path pin] instance]] {
      set name [get_full_name $end]
      if {$name ne "" && [llength [get_pins -quiet $name/CLK]]} { lappend pins $name/CLK }
    }
  }
  lsort -unique $pins
}

# Register insertion delay inside a tile at each corner, from its model at the pin's slew
proc read_tile_latency {corner liberty_file} {
  set liberty [open $liberty_file]
  set text [read $liberty]
  close $liberty
  set clock_pin_at [string first {pin("clk")} $text]
  set arc_at [string first min_clock_tree_path $text $clock_pin_at]
  set template ""
  set index ""
  if {$clock_pin_at >= 0 && $arc_at >= 0} {
    regexp -start $arc_at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
  }
  if {$template ne ""} {
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
  }
  if {$index eq ""} {
    utl::error FLW 73 "no min_clock_tree_path on the clk pin of $liberty_file"
  }
  dict set ::tile_latency $corner [list [split $index ,] [split $values ,]]
}
read_tile_latency slow $::env(TILE_LIB_SLOW)
read_tile_latency fast $::env(TILE_LIB_FAST)

proc tile_register_latency {pin corner} {
  lassign [dict get $::tile_latency $corner] slews delays
  set slew [get_property [get_pins $pin] slew_max]
  set last [expr {[llength $slews] - 2}]
  for {set i 0} {$i < $last && $slew > [lindex $slews $i+1]} {incr i} {}
  lassign [lrange $slews $i $i+1] s0 s1
  lassign [lrange $delays $i $i+1] d0 d1
  set inside [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
  expr {[mean_latency $corner clk [list $pin]] + $inside}
}

# Delay buffers at a clock pin or port, as many as bring the latency that measure
# gives nearest to the target at both corners: the buffers scale otherwise than the
# tree from corner to corner, so the chain is sized for the smaller of the two worst
# mismatches. The first buffer gives the step at each corner. With fit = below, the
# chain grows while one more buffer of the last one's step stays under the target at
# both corners.
proc delay_chain {name where measure targets {cell ""} {fit nearest}} {
  if {$cell eq ""} { set cell $::env(CLOCK_DELAY_CELL) }
  set corners {slow fast}
  set before [lmap corner $corners {{*}$measure $corner}]
  set chain {}
  set count 1

  # Below the target, each buffer is measured, since the first one, which drives
  # the tree's root, steps otherwise than those behind it
  if {$fit eq "below"} {
    set latency $before
    while {[llength $chain] < 40} {
      set index [llength $chain]
      lappend chain [insert_buffer -buffer_cell $cell {*}$where \
        -buffer_name ${name}_delay_$index -net_name ${name}_delay_$index]
      estimate_parasitics -placement
      set after [lmap corner $corners {{*}$measure $corner}]
      set next [lmap a $after b $latency t $targets {expr {$t - 2 * $a + $b}}]
      set latency $after
      if {[tcl::mathfunc::min {*}$next] < 0} break
    }
    set count [llength $chain]
  }

  while {[llength $chain] < $count} {
    set index [llength $chain]
    lappend chain [insert_buffer -buffer_cell $cell {*}$where \
      -buffer_name ${name}_delay_$index -net_name ${name}_delay_$index]
    estimate_parasitics -placement
    if {$index == 0} {
      set after [lmap corner $corners {{*}$measure $corner}]
      set steps [lmap a $after b $before {expr {$a - $b}}]
      if {[tcl::mathfunc::min {*}$steps] <= 0} {
        utl::error FLW 71 "a delay buffer on $name adds no latency"
      }
      set best inf
      for {set n 1} {$n <= 40} {incr n} {
        set misses [lmap b $before s $steps t $targets {expr {$t - $b - $n * $s}}]
        if {$fit eq "below"} {
          if {[tcl::mathfunc::min {*}$misses] >= 0} { set count $n }
          continue
        }
        set worst [tcl::mathfunc::max {*}[lmap miss $misses {expr {abs($miss)}}]]
        if {$worst < $best} {
          set best $worst
          set count $n
        }
      }
    }
  }
  foreach buffer $chain { set_dont_touch $buffer }
  set latency [lmap corner $corners {{*}$measure $corner}]
  puts [format "%s: %d delay buffers, registers at %.1f and %.1f ps against %.1f and %.1f ps (slow, fast)" \
    $name [llength $chain] {*}$latency {*}$targets]
}

# Tiles against the strip registers on their paths
foreach tile [get_cells -filter "ref_name == cvu_tile" *] {
  set name [get_full_name $tile]
  set strip_pins [far_registers $tile *]
  lappend strip_pins {*}[far_registers * $tile]
  set strip_pins [lsearch -all -inline -not -glob [lsort -unique $strip_pins] $name/*]
  if {![llength $strip_pins]} {
    utl::error FLW 74 "no strip registers on the paths of $name"
  }
  delay_chain ${name}_clock [list -load_pins [get_pins $name/clk]] \
    [list tile_register_latency $name/clk] \
    [lmap corner {slow fast} {mean_latency $corner clk $strip_pins}]
}

# AXI registers against the core registers at the crossings
set crossing_pins [far_registers [get_clocks axi_clk] [get_clocks clk]]
lappend crossing_pins {*}[far_registers [get_clocks clk] [get_clocks axi_clk]]
set axi_pins [lmap pin [all_registers -clock axi_clk -clock_pins] {get_full_name $pin}]
set core_pins [lmap pin [lsort -unique $crossing_pins] {expr {$pin in $axi_pins ? [continue] : $pin}}]
if {![llength $core_pins] || ![llength $axi_pins]} {
  utl::error FLW 70 "no crossing registers found between clk and axi_clk"
}
set port_net [[$block findBTerm axi_clk] getNet]
set core_latency [lmap corner {slow fast} {mean_latency $corner clk $core_pins}]
set lead [list $::env(AXI_LEAD_SLOW) $::env(AXI_LEAD_FAST)]
set axi_before [lmap corner {slow fast} {clock_latency axi_clk $axi_pins $corner}]
if {[lindex $axi_before 0] > [lindex $core_latency 0] - [lindex $lead 0] ||
    [lindex $axi_before 1] > [lindex $core_latency 1] - [lindex $lead 1]} {
  utl::warn FLW 75 [format "AXI registers lead the crossings by %.1f and %.1f ps before any delay buffer" \
    {*}[lmap c $core_latency a $axi_before {expr {$c - $a}}]]
} else {
  delay_chain axi_clock [list -net [$port_net getName]] \
    [list clock_latency axi_clk $axi_pins] \
    [lmap c $core_latency l $lead {expr {$c - $l}}] $::env(AXI_CLOCK_BUFFER) below
}
set axi_after [lmap corner {slow fast} {clock_latency axi_clk $axi_pins $corner}]
puts [format "AXI lead at the crossings: %.1f ps slow, %.1f ps fast" \
  {*}[lmap c $core_latency a $axi_after {expr {$c - $a}}]]

source [file join [file dirname [info script]] .. common clock_finish.tcl]
