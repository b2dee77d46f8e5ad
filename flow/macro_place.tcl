# Natron-TL macro rows
#
# Receive macros stand in one row along the north core edge and transmit macros along the south edge, flush
# with the edge. A register file has every pin on one M4 edge (west in R0, east in MY), so the macros stand
# back to back in pairs and two pin edges face each other across each channel of tapped rows. The odd macro
# faces a channel of its own at the writing end of its row: east for receive, west for transmit.

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $dbu)}]

# Make each channel 18 um wide, so that its rows stay 14 um long between the 2 um halos. Shorter rows
# beside a macro get no taps.
set channel [expr {round(18.0 * $dbu)}]

# Find the register files of each path, payload banks first
proc row_macros {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp "^${prefix}\[./\]" [$inst getName]]} continue
    set master [$inst getMaster]
    lappend found [list [expr {-[$master getHeight]}] [$inst getName] $inst]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -dictionary $found]] { lindex $entry 2 }]
}

# Lay one row from its writing end
# The first macro faces the end channel, and each later pair stands back to back behind a shared channel.
proc place_row {macros edge writing_end core channel site_width} {
  set widths [lmap inst $macros { [$inst getMaster] getWidth }]
  set count [llength $macros]
  set row_width [expr {[tcl::mathop::+ {*}$widths] + (($count + 1) / 2 + ($count % 2 == 0)) * $channel}]
  set start [expr {[$core xMin] + ([$core dx] - $row_width) / 2}]

  # Start on the track phase of the first rows
  # The router's access to the macro pins depends on where the pin edges fall against the vertical tracks.
  # 32 sites (1.728 um) is the common period of the site and the M3, M5 and M7 pitches. The first rows
  # started 15 sites (0.810 um) into a period and routed clean with the shifts in flow/macro_tracks.tcl,
  # while rows moved by 3.186 um to stay centered in a wider core left 155 router faults at the pin faces.
  set period [expr {32 * $site_width}]
  set phase [expr {15 * $site_width}]
  set start [expr {$phase + $period * round(double($start - $phase) / $period)}]

  # Walk away from the writing end, with x counted from that end
  set offset $channel
  set index 0
  foreach inst $macros {
    set master [$inst getMaster]
    set width [$master getWidth]
    set faces_end [expr {$index % 2 == 0}]
    if {$writing_end eq "east"} {
      set x [expr {$start + $row_width - $offset - $width}]
      set orient [expr {$faces_end ? "MY" : "R0"}]
    } else {
      set x [expr {$start + $offset}]
      set orient [expr {$faces_end ? "R0" : "MY"}]
    }
    if {$edge eq "north"} {
      set y [expr {[$core yMax] - [$master getHeight]}]
    } else {
      set y [$core yMin]
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 910 "[$inst getName] $orient at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"

    # Leave a shared channel after every second macro
    set offset [expr {$offset + $width + ($faces_end ? 0 : $channel)}]
    incr index
  }
}

set receive [row_macros $block u_rx_path]
set transmit [row_macros $block u_tx_path]
if {[llength $receive] != 5 || [llength $transmit] != 5} {
  utl::error FLW 911 "Expected five register files in each path, found [llength $receive] and [llength $transmit]."
}
place_row $receive north east $core $channel $site_width
place_row $transmit south west $core $channel $site_width
