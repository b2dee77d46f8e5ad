# Natron-TL fence members added by repair
#
# Repair buffers join no group, so the legalizer would push a buffer that serves only fence cells out of its
# exclusive region. Add each such buffer or inverter to the group of the cells it connects.

set block [ord::get_db_block]
set added 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} continue
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue

  # Collect the groups of every other instance on its signal nets
  set groups {}
  set outside 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} {
      set outside 1
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} continue
      set group [$neighbour getGroup]
      if {$group eq "NULL"} {
        set outside 1
      } elseif {$group ni $groups} {
        lappend groups $group
      }
    }
  }
  if {!$outside && [llength $groups] == 1} {
    [lindex $groups 0] addInst $inst
    incr added
  }
}
utl::info FLW 960 "Fence buffers: $added repair cells joined the group of their cells."
