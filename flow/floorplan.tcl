# Natron-TL floorplan additions

# Report the starting utilization of cells and macros over the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
utl::info FLW 940 [format "Starting utilization %.1f%% of a %.2f x %.2f um core." \
  [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

# Swap the scan flops before the fences take their members
source $::env(NATRON_FLOW_DIR)/scan_swap.tcl
source $::env(NATRON_FLOW_DIR)/fences.tcl
