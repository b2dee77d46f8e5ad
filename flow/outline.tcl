# Outline from a synthesized netlist
#
# Prints DIE_AREA and CORE_AREA for flow/config.mk. Set NETLIST to the netlist and PLATFORM_DIR to the
# platform folder. The core holds the cells and macros at the target utilization, with the east and west
# sides 1.3 times the north and south sides.

set utilization 0.54
set aspect 1.3
set margin 0.0
set row_pair 0.54
set site 0.054

# Read the cell and macro views
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Add up the instances of the netlist by their LEF sizes
set cell_area 0.0
set macro_area 0.0
set cells 0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
close $netlist

# Size the core and snap it to whole sites and pairs of rows
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {$site * round(sqrt($core_area / $aspect) / $site)}]
set height [expr {$row_pair * round($aspect * $width / $row_pair)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "cells %d, cell area %.1f um2, macro area %.1f um2" $cells $cell_area $macro_area]
puts [format "core %.3f x %.3f um, utilization %.1f%%" $width $height \
        [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
