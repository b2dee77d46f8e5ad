# Natron-TL placed design checks
#
# Fails on a constraint that matches nothing, an unconstrained endpoint or any other gap that check_setup
# reports, an illegal macro, an illegal placement or an unconnected supply. Set LAYOUT_DEF to the placed
# layout, SDC to the mode's constraints and PLATFORM_DIR to the platform folder.

set platform $::env(PLATFORM_DIR)
set failures {}

# Read the slow corner and the layout
foreach flavor {L SL} {
  set vt [expr {$flavor eq "L" ? "LVT" : "SLVT"}]
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the constraints and keep every message they raise
utl::redirectStringBegin
read_sdc $::env(SDC)
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp -nocase {not found|matches nothing} $line]} {
    lappend failures "constraints: $line"
  }
}

# Every endpoint, input and output is constrained
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {^Warning: There (is|are) } $line]} {
    lappend failures "check_setup: $line"
  }
}
if {[llength [all_clocks]] == 0} {
  lappend failures "constraints: no clock"
}

# Macros lie inside the core, on the manufacturing grid, fixed and apart
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Cells are legally placed
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  lappend failures "placement: $violations cells are not legal"
}

# Every supply pin is on its net, and each net forms one grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply: check_power_grid $net: $message"
  }
}

# Report and stop on failure
puts "Checked [llength $macros] macros and [llength [$block getInsts]] instances against [file tail $::env(SDC)]."
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "Placed design checks: [llength $failures] failed"
  exit 1
}
puts "Placed design checks: all passed"
