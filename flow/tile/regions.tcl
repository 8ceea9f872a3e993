# Lane regions, before global placement
# Each lane's d register (stage3_difference) must stand within 35 um of the lane's
# read registers, and its square_entry register below the memory row (Specification,
# Speed grade). The read registers gather in the lane's channel between its two
# memories and below it, but the placer took lane 3's d register down to 18 um above
# the core's edge, 37.8 um from them (run record 017), and once the d register was
# held, lane 3's square_entry rose into the channel. Both registers are therefore kept
# in a box under the lane's channel: the channel's width and LANE_REGION_SIDE um
# either side, and LANE_REGION_DEPTH um down from the memory row. The region is
# inclusive: other cells may be placed in it too.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {round($::env(LANE_REGION_SIDE) * $dbu)}]
set depth [expr {round($::env(LANE_REGION_DEPTH) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]

proc memory_box {block index} {
  set inst [$block findInst "u_cmem$index.u_ram"]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "no memory u_cmem$index.u_ram for the lane regions"
  }
  $inst getBBox
}

foreach lane {0 1 2 3} {
  set first [memory_box $block [expr {2 * $lane}]]
  set second [memory_box $block [expr {2 * $lane + 1}]]
  set row_bottom [expr {min([$first yMin], [$second yMin])}]
  # On the site and row grid, from the core's corner
  set x0 [expr {[$core xMin] + (([$first xMax] - $side - [$core xMin]) / $site_width) * $site_width}]
  set x1 [expr {[$core xMin] + (([$second xMin] + $side - [$core xMin]) / $site_width) * $site_width}]
  set y1 [expr {[$core yMin] + (($row_bottom - [$core yMin]) / $row_height) * $row_height}]
  set y0 [expr {$y1 - ($depth / $row_height) * $row_height}]
  set name "lane_${lane}"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach register {stage3_difference square_entry} {
      if {[string match "gen_lane\\\[$lane\\\].u_lane.$register*" $inst_name]} {
        $group addInst $inst
        incr members
      }
    }
  }
  if {!$members} {
    utl::error FLW 81 "no d or square_entry register cells of lane $lane to place in its region"
  }
  puts [format "Region %s: %d cells in (%.2f, %.2f) to (%.2f, %.2f)" $name $members \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
