# Natron-TL register file pins on tracks

# Move each register file onto the M4 track grid
# Its pins lie on M4 at the track pitch from its origin, and the router reaches no pin between two tracks.
# The two macro heights differ by 5.6 um, which is no whole number of pitches, so no outline keeps every
# macro flush with its core edge and on the grid. Each macro therefore moves inward by less than one pitch.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_ys [$grid getGridY]
set track_origin [lindex $track_ys 0]
set pitch [expr {[lindex $track_ys 1] - $track_origin}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue

  # Find how far an M4 signal pin lies off its track
  set offset ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} continue
        set box [$iterm getBBox]
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        set offset [expr {($center - $track_origin) % $pitch}]
        break
      }
      if {$offset ne ""} break
    }
    if {$offset ne ""} break
  }
  if {$offset eq "" || $offset == 0} continue

  # Move away from the core edge that the macro stands on
  lassign [$inst getLocation] x y
  if {[[$inst getBBox] yMax] == [$core yMax]} {
    set shift [expr {-$offset}]
  } else {
    set shift [expr {$pitch - $offset}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  utl::info FLW 978 [format "%s moved %.3f um onto the M4 tracks." [$inst getName] [ord::dbu_to_microns $shift]]
}

# Shift two back-to-back pairs by a third of an M5 pitch
# At their first places the router left shorts and spacing faults between the pins on one face of a macro in
# each pair and the macro's own M4 supply stripes. Moved by 0.016 um, with their partners, both routed clean.
# The cause lies in the router's pin access and is not known.
set shifts {
  {^u_rx_path[./]u_hdr_queue[./]g_ram\\?\[0\\?\][./]}     0.016
  {^u_rx_path[./]u_payload_queue[./]g_ram\\?\[2\\?\][./]} 0.016
  {^u_tx_path[./]u_payload_queue[./]g_ram\\?\[2\\?\][./]} -0.016
  {^u_tx_path[./]u_hdr_queue[./]u_ram_hi[./]}             -0.016
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach {pattern shift} $shifts {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round($shift * $dbu)}] $y
    $inst setPlacementStatus FIRM
    utl::info FLW 979 [format "%s shifted %.3f um for pin access." [$inst getName] $shift]
  }
}
