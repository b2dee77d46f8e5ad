# Natron-TL engine fences
#
# The primary engine sits north and the shadow south of the horizontal center line, in the fifth of the core
# between the fabric logic (west 40%) and the link logic (east 40%). The gap between them holds the compare
# and commit logic and the tl_clk trunk. Each fence is sized for 55% density, so that the clock and repair
# buffers of its cells, which join no group, find room beside them.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {round(0.270 * $dbu)}]
set half_gap [expr {$row_height * int(ceil(6.0 * $dbu / $row_height))}]
set side_channel [expr {round(1.08 * $dbu)}]
set fence_density 0.55

# Keep both fences clear of the macro rows and their halos
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight])}]
  }
}
set reach [expr {[$core dy] / 2 - $macro_height - round(2.0 * $dbu)}]

set left [expr {[$core xMin] + round(0.4 * [$core dx]) + $side_channel}]
set right [expr {[$core xMin] + round(0.6 * [$core dx]) - $side_channel}]
set center [expr {[$core yMin] + $row_height * round([$core dy] / 2.0 / $row_height)}]

# Make one exclusive fence from the gap outward, tall enough for its cells
proc make_fence {block name pattern left right center half_gap reach direction density row_height dbu} {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {![llength $members]} {
    utl::error FLW 920 "No instance matches $pattern for the fence $name."
  }
  set height [expr {$area / $density / ($right - $left)}]
  set height [expr {$row_height * int(ceil($height / $row_height))}]
  if {$half_gap + $height > $reach} {
    utl::error FLW 922 [format "Fence %s needs %.2f um beside the center line and has %.2f um." $name \
      [expr {double($half_gap + $height) / $dbu}] [expr {double($reach) / $dbu}]]
  }
  if {$direction eq "north"} {
    set low [expr {$center + $half_gap}]
    set high [expr {$low + $height}]
  } else {
    set high [expr {$center - $half_gap}]
    set low [expr {$high - $height}]
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $low $right $high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 921 [format "Fence %s holds %d cells in %.2f x %.2f um." $name [llength $members] \
    [expr {double($right - $left) / $dbu}] [expr {double($high - $low) / $dbu}]]
}

make_fence $block oce_primary {^u_engine[./]u_oce_primary[./]} $left $right $center $half_gap $reach north \
  $fence_density $row_height $dbu
make_fence $block oce_shadow {^u_engine[./]u_oce_shadow[./]} $left $right $center $half_gap $reach south \
  $fence_density $row_height $dbu
