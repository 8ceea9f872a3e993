# Column fences in the strip, before global placement
#
# Each column's registers (u_column_N: broadcast stage, request stage, both row chains'
# stages and the tile resets) belong next to their own two tiles, because the tiles'
# port budgets count on a short wire to them. Without a fence, the egress and scaler
# logic at the east end fills the strip there and pushes column 3 more than a column
# west. The fence is a band across the middle of the strip, as wide as the tile, and
# nothing else may be placed in it.

# About 230 um2 of registers a column, at about 25% in a 130 um wide band
set fence_height 8.1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Strip and columns from the tiles
set strip_low 0
set strip_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![regexp {^u_tile_(\d+)$} [$inst getName] -> index] || ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {$index < 4} {
    set strip_low [expr {max($strip_low, [$box yMax])}]
    set column_low($index) [$box xMin]
    set column_high($index) [$box xMax]
  } else {
    set strip_high [expr {min($strip_high, [$box yMin])}]
  }
}
set rows [expr {round($fence_height * $dbu / $row_height)}]
set fence_low [expr {($strip_low + $strip_high) / 2 - $rows / 2 * $row_height}]
set fence_high [expr {$fence_low + $rows * $row_height}]

# Channel mouths
# The strip's horizontal wires all pass the channels between the tiles, and the
# placer filled the channels' mouths in the strip with logic: 30 of the 49 gcell
# edges over their adjusted capacity after global routing lay in and beside the
# mouth between tiles 2 and 3 (run record 018, first top). A soft blockage keeps
# global placement out of each mouth.
foreach column {0 1 2} {
  set next [expr {$column + 1}]
  set blockage [odb::dbBlockage_create $block $column_high($column) $strip_low $column_low($next) $strip_high]
  $blockage setSoft
  puts [format "Soft blockage over the channel mouth between tiles %d and %d" $column $next]
}

# One exclusive region a column
foreach column {0 1 2 3} {
  set region [odb::dbRegion_create $block "column_$column"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $column_low($column) $fence_low $column_high($column) $fence_high
  set group [odb::dbGroup_create $region "column_$column"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "u_column_$column.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 60 "no cells of u_column_$column to fence"
  }
  puts "Fence column_$column: $members cells"
}

# Egress output stage at the out_ready pin
# out_ready reaches only the select and occupancy flops of the output stage and the
# done toggle. They stand within 10 um of the pin, so that its path is the pin, one
# buffer and a few gates. The two output registers stand along the out_data pins,
# west of that box, since the placer takes no cell of one region into another.
proc pin_box {block names} {
  set low inf
  set high -inf
  set x_edge 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 61 "no port $name for the egress regions"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    set x_edge [expr {max($x_edge, [$box xMax])}]
  }
  list $low $high $x_edge
}

# Region boxes snap inwards to the site and row grid of the core, or the detailed
# placer finds no legal site inside them.
proc snap_box {block box} {
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  lassign $box x0 y0 x1 y1
  set x0 [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $width)) * $width}]
  set x1 [expr {[$core xMin] + int(floor(double($x1 - [$core xMin]) / $width)) * $width}]
  set y0 [expr {[$core yMin] + int(ceil(double($y0 - [$core yMin]) / $height)) * $height}]
  set y1 [expr {[$core yMin] + int(floor(double($y1 - [$core yMin]) / $height)) * $height}]
  list $x0 $y0 $x1 $y1
}

proc egress_region {block name box patterns} {
  lassign [snap_box $block $box] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 62 "no cells for region $name"
  }
  puts "Region $name: $members cells"
}

# A further box of a region, snapped as the first
proc egress_box {block name box} {
  lassign [snap_box $block $box] x0 y0 x1 y1
  odb::dbBox_create [$block findRegion $name] $x0 $y0 $x1 $y1
}

set core [$block getCoreArea]
# A box 6 um deep and 7 um high keeps every cell centre within 10 um of the pin.
set reach [expr {round(10.0 * $dbu)}]
lassign [pin_box $block out_ready] ready_low ready_high
set middle [expr {($ready_low + $ready_high) / 2}]
egress_region $block egress_ready \
  [list [expr {[$core xMax] - round(6.0 * $dbu)}] [expr {$middle - round(3.5 * $dbu)}] [$core xMax] [expr {$middle + round(3.5 * $dbu)}]] \
  {u_egress.read_select* u_egress.out_valid* u_egress.out_full* u_egress.snapshot_done_toggle*}

set beat_pins [list out_last out_valid]
for {set bit 0} {$bit < 128} {incr bit} { lappend beat_pins "out_data\[$bit\]" }
lassign [pin_box $block $beat_pins] beat_low beat_high
# The output registers' region reaches the core's edge above and below the
# out_ready box, so that they spread over the whole east margin: in a column 20 um
# wide, 16 of the 49 gcell edges over capacity lay among them (run record 018, first
# top).
set ready_box [lindex [[$block findRegion egress_ready] getBoundaries] 0]
set output_west [expr {[$core xMax] - round(6.0 * $dbu) - 2 * $reach}]
set output_low [expr {$beat_low - $reach / 2}]
set output_high [expr {$beat_high + $reach / 2}]
if {[$ready_box yMin] <= $output_low || [$ready_box yMax] >= $output_high} {
  utl::error FLW 63 "the out_ready box does not lie within the output registers' pin span"
}
egress_region $block egress_output \
  [list $output_west $output_low [$core xMax] [$ready_box yMin]] \
  {u_egress.out_entry*}
egress_box $block egress_output \
  [list $output_west [$ready_box yMin] [$ready_box xMin] [$ready_box yMax]]
egress_box $block egress_output \
  [list $output_west [$ready_box yMax] [$core xMax] $output_high]
