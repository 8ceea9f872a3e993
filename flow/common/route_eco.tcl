# Route ECO on a level's routed database, on the extraction of its wires
# Repair after the tree works on placement estimates, and routing takes up to about
# 25 ps of hold slack from it. At the top a few crossings into the AXI domain, which
# carry 88 ps of hold uncertainty, came out short by a few ps (run 010), and paths
# into the scalers missed setup once extracted (run 012). At the tile a hold buffer
# left to drive twelve memory pins broke the slew limit (run 012). Slew and
# capacitance, then setup, then hold are repaired here, and only the nets of cells
# that were added, resized or moved are routed again. On estimates from the global
# routes the hold repair padded tile-to-strip paths that the extraction shows well
# clear of hold, and took twice the buffers (run record 012).

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew and capacitance, setup, then hold
# The nets into the memories, kept from the repairs since the tree, are free for
# the design and setup repair, and kept from the hold repair once more, after
# their register branches short of hold have a buffer of their own.
source [file join [file dirname [info script]] hold_free.tcl]
set memory_nets [::memory_input_nets]
foreach name $memory_nets { unset_dont_touch [get_nets $name] }
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
if {[llength $memory_nets]} {
  set memory_branches [::memory_branch_buffers $memory_nets $::env(MEMORY_BRANCH_MARGIN)]
  puts "Memory inputs: $memory_branches register branches buffered"
}
foreach name $memory_nets { set_dont_touch [get_nets $name] }
hold_free_begin
hold_cells_allow
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(HOLD_SETUP_MARGIN) \
  {*}$::env(ECO_HOLD_REPAIR_ARGS)
hold_cells_bar
hold_free_end {}
foreach name $memory_nets { unset_dont_touch [get_nets $name] }
detailed_placement

# Nets of new, resized or moved cells lose their old wires, so the router takes them again
set added 0
set changed 0
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    incr changed
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "Route ECO: $added cells added, $changed resized or moved, $touched nets to route again"
global_connect
global_route -end_incremental
detailed_route {*}$::all_args
