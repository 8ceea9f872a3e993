# Hold ECO on the routed top, after detailed routing
# Hold repair runs once after the tree on placement estimates, and routing takes
# up to about 25 ps from it. A few crossings into the AXI domain, which carry
# 88 ps of hold uncertainty, then came out short by a few ps (run 010). Those
# paths get hold buffers here, and only the nets that the buffers touch are
# routed again. The repair reads the routed wires' extraction. On estimates
# from the global routes it padded tile-to-strip paths that the extraction
# shows well clear of hold, and took twice the buffers (run record 012).

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Setup first, then hold
# The top's registers are clocked up to 70 ps apart along the strip, so a few long
# paths into the scalers miss setup once the routed wires are extracted. Sizing
# and buffering them here leaves the rest of the routing as it is.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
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
