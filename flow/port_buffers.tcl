# Port and hold buffers before global routing

# Hold repair after the tree puts its own buffer on an input port, and the timing repair of global routing
# then removes it where that helps setup, so a port can reach logic directly. Give every such input a
# buffer again, and mark the buffer on each functional port dont_touch so that the repair keeps it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set buffer_pattern {^(BUFx|HB)}
set added 0
set kept 0

proc port_location {bterm core dbu} {
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Insert a buffer behind each input that meets logic
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(tl_clk|fab_clk|scan_clk)$} $name]} continue
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [regexp $buffer_pattern [[$first getMaster] getName]]} {
    continue
  }
  insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell BUFx3_ASAP7_75t_L \
    -buffer_name port_in_buf_$added -net_name port_in_net_$added -location [port_location $bterm $core $dbu]
  incr added
}

# Legalize the new buffers
if {$added > 0} {
  global_connect
  detailed_placement
}

# Keep the buffer on every port
# Supplies and outputs fixed by a tie cell need none.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(tl_clk|fab_clk|scan_clk)$} $name]} continue
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 0} continue
  if {[llength $iterms] != 1} {
    utl::warn FLW 981 "Port $name meets [llength $iterms] pins."
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {[regexp $buffer_pattern [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  } elseif {![regexp {^TIE} [[$inst getMaster] getName]]} {
    utl::warn FLW 982 "Port $name meets [[$inst getMaster] getName] without a buffer."
  }
}
utl::info FLW 983 "Port buffers: $added added, $kept kept dont_touch."

# Keep the hold buffers of the post-tree repair
# That repair fixed hold in scan shift as well, but the repair after global routing times only the
# functional mode. On 56df4d7 it removed 115 buffers and shrank others, and shift then missed hold by up to
# 43 ps at 263 endpoints. A second shift repair after global routing put 11,326 buffers on paths whose
# functional setup it could not see, and setup fell to -573 ps, so the buffers are kept instead.
set held 0
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
utl::info FLW 984 "Hold buffers: $held kept dont_touch."
