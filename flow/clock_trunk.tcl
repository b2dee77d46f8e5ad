# Natron-TL link clock trunk

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(0.270 * $dbu)}]

# Find the clock cells and the gates' enable flops
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_(tl|fab)_clk_mux[./]u_(mux|sel_inv)$} $name -> domain part]} {
    dict set cells ${domain}_$part $inst
  } elseif {[regexp {^rb_free[./]u_buf$} $name]} {
    dict set cells rb_free $inst
  } elseif {[regexp {^(rg_\w+)[./]u_gate[./]u_icg$} $name -> gate]} {
    dict set cells $gate $inst
  } elseif {[regexp {^(rg_\w+)[./]en_q} $name -> gate]} {
    dict set cells ${gate}_enable $inst
  }
}
set gates {rg_rx rg_tx rg_oce_p rg_oce_s}
foreach key [concat tl_mux tl_sel_inv fab_mux fab_sel_inv rb_free $gates [lmap gate $gates { string cat $gate _enable }]] {
  if {![dict exists $cells $key]} {
    utl::error FLW 972 "The clock cell $key is missing from the placed design."
  }
}

# Find the gap between the engine fences
set primary [lindex [[$block findRegion oce_primary] getBoundaries] 0]
set shadow [lindex [[$block findRegion oce_shadow] getBoundaries] 0]
set gap_west [$primary xMin]
set gap_east [$primary xMax]
set gap_middle [expr {($gap_west + $gap_east) / 2}]
set center [expr {([$shadow yMax] + [$primary yMin]) / 2}]
set center [expr {[$core yMin] + $row_height * round(double($center - [$core yMin]) / $row_height)}]

# Place a cell on the row at y, facing the row's way
proc place_on_row {block inst x y} {
  set orient R0
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    if {$row_y == $y} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Move the link clock mux to the pin, in the middle of the east edge
set mux [dict get $cells tl_mux]
set mux_x [expr {[$core xMax] - round(3.0 * $dbu) - [[$mux getMaster] getWidth]}]
place_on_row $block $mux $mux_x $center
place_on_row $block [dict get $cells tl_sel_inv] [expr {$mux_x - round(1.0 * $dbu)}] [expr {$center + $row_height}]

# Gather the taps at the west end of the trunk
# The receive and transmit gates stand at the gap's east mouth, toward their regions, and the engine gates
# and rb_free in the gap's middle. The last trunk buffer drives all five within 10 um.
set hub_x [expr {$gap_east - round(8.0 * $dbu)}]
set tap_rows [expr {3 * $row_height}]
set places [dict create \
  rg_rx    [list [expr {$gap_east - round(3.0 * $dbu)}] [expr {$center + $tap_rows}]] \
  rg_tx    [list [expr {$gap_east - round(3.0 * $dbu)}] [expr {$center - $tap_rows}]] \
  rg_oce_p [list $gap_middle [expr {$center + $tap_rows}]] \
  rg_oce_s [list $gap_middle [expr {$center - $tap_rows}]] \
  rb_free  [list [expr {$gap_middle + round(2.0 * $dbu)}] $center]]
dict for {tap place} $places {
  place_on_row $block [dict get $cells $tap] {*}$place
}

# Put each enable flop beside its gate, on the same row
foreach gate $gates {
  lassign [dict get $places $gate] x y
  place_on_row $block [dict get $cells ${gate}_enable] [expr {$x - round(2.5 * $dbu)}] $y
}

# Put a chain of clock buffers in front of a load pin
# The first buffer takes the load's net, and the buffers stand at the given x positions on the row at y.
proc chain_buffers {block master load name places y} {
  set kept [[$load getInst] isDoNotTouch]
  [$load getInst] setDoNotTouch 0
  set net [$load getNet]
  $load disconnect
  set buffers {}
  foreach x $places {
    set buffer [odb::dbInst_create $block $master ${name}_buf_[llength $buffers]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_[llength $buffers]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    place_on_row $block $buffer $x $y
    lappend buffers $buffer
  }
  $load connect $net
  [$load getInst] setDoNotTouch $kept
  return $buffers
}

# Chain the trunk buffers from the mux to the taps
# Three stages of BUFx12f over about 60 um give an arrival near the planned trunk arrival at SS. Every cell of
# the trunks and trees is SLVT, which takes about a sixth off each stage of the clock path.
set stages 3
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
$mux setDoNotTouch 0
set driver [$mux findITerm Y]
set tap_net [$driver getNet]
$driver disconnect
set trunk {}
for {set stage 0} {$stage < $stages} {incr stage} {
  set net [odb::dbNet_create $block clk_trunk_$stage]
  $net setSigType CLOCK
  $driver connect $net
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buf_$stage]
  [$buffer findITerm A] connect $net
  set x [expr {$mux_x - ($mux_x - $hub_x) * ($stage + 1) / $stages}]
  place_on_row $block $buffer $x $center
  lappend trunk $buffer
  set driver [$buffer findITerm Y]
}
$driver connect $tap_net

# Move the fabric clock mux into the fence gap, west of the taps
# scan_clk enters beside tl_clk on the east edge. With the fabric mux midway between the west pin and the
# scan_clk pin, fab_clk and scan_clk reach it along trunks of equal length, so in shift scan_clk joins the
# fabric tree as soon after fab_clk as it joins the link tree after tl_clk. The fabric tree is built to the
# link tree's leaf target, and its own trunk uses part of the delay that the tree step would add anyway.
set fab_mux [dict get $cells fab_mux]
set fab_mux_x [expr {$gap_middle - round(6.0 * $dbu) - [[$fab_mux getMaster] getWidth]}]
$fab_mux setDoNotTouch 0
place_on_row $block $fab_mux $fab_mux_x $center
place_on_row $block [dict get $cells fab_sel_inv] [expr {$fab_mux_x - round(1.0 * $dbu)}] [expr {$center + $row_height}]

# Chain the fabric trunk from the west pin to the fabric mux
# One BUFx12f drives about 25 um of trunk at SS.
set fab_start [expr {[$core xMin] + round(1.0 * $dbu)}]
set fab_stages [expr {max(1, round(double($fab_mux_x - $fab_start) / (25.0 * $dbu)))}]
set fab_places [lmap stage [lsearch -all [lrepeat $fab_stages x] x] {
  expr {$fab_start + ($fab_mux_x - $fab_start) * $stage / $fab_stages}
}]
set fab_trunk [chain_buffers $block $trunk_master [$fab_mux findITerm A1] clk_fab_trunk $fab_places $center]

# Buffer the ports that port buffering skips
# It leaves the scan clock input alone, the scan outputs come straight from their AND gates, and the scan
# inputs were stitched after it ran. Hold repair pads a scan input behind its buffer only. The scan clock
# gets a trunk buffer, because its port buffer starts both muxes' feeds.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(scan_clk|scan_in\[\d+\]|scan_out\[\d+\])$} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  set index [llength $port_buffers]
  set port_cell [expr {[$bterm getName] eq "scan_clk" ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_L"}]
  insert_buffer -net [string map {[ \\[ ] \\]} [[$bterm getNet] getName]] -buffer_cell $port_cell -buffer_name port_buf_$index \
    -net_name port_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_cell} {
      lappend port_buffers [$iterm getInst]
    }
  }
}

# Chain the scan clock from its port buffer on the east edge to the fabric mux
# It runs one row below the link trunk, through the fence gap. The link mux takes it beside the pin.
set scan_load [$fab_mux findITerm B1]
set scan_start [expr {$mux_x - round(2.0 * $dbu)}]
set scan_stages [expr {max(1, round(double($scan_start - $fab_mux_x) / (25.0 * $dbu)))}]
set scan_places [lmap stage [lsearch -all [lrepeat $scan_stages x] x] {
  expr {$scan_start - ($scan_start - $fab_mux_x) * $stage / $scan_stages}
}]
set scan_trunk [chain_buffers $block $trunk_master $scan_load clk_scan_trunk $scan_places [expr {$center - $row_height}]]

# Use SLVT for the clock cells of the netlist
foreach key {tl_mux fab_mux rb_free rg_rx rg_tx rg_oce_p rg_oce_s} {
  set inst [dict get $cells $key]
  set twin [$db findMaster [regsub {_L$} [[$inst getMaster] getName] _SL]]
  if {$twin eq "NULL"} {
    utl::error FLW 986 "No SLVT twin of [[$inst getMaster] getName] for $key."
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
}

# Supply the new cells and legalize around them
global_connect
detailed_placement
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
utl::info FLW 980 "Port buffers: [llength $port_buffers] added on the scan ports."

# Fix the trunk and its taps in place
# The enable flops stay free of dont_touch, because the tree tool reconnects their clock pins.
foreach inst [dict values $cells] {
  $inst setPlacementStatus FIRM
}
foreach inst [concat $trunk $fab_trunk $scan_trunk [dict get $cells tl_mux] [dict get $cells fab_mux]] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
utl::info FLW 973 [format "Trunk: %d buffers from %.2f to %.2f um on y %.2f um, taps around x %.2f um." \
  $stages [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $hub_x] [ord::dbu_to_microns $center] \
  [ord::dbu_to_microns $gap_middle]]
utl::info FLW 987 [format "Fabric mux at %.2f um, fed by %d buffers from the west pin and %d from the scan clock port." \
  [ord::dbu_to_microns $fab_mux_x] $fab_stages $scan_stages]

# Take the register files off their clocks until the trees are built
# The tree tool would put them on a macro tree of their own, apart from their interface registers.
set ::natron_macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend ::natron_macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Build trees below the five taps and the fabric mux only
set tree_roots [lmap gate $gates { [[dict get $cells $gate] findITerm GCLK] getNet }]
lappend tree_roots [[[dict get $cells rb_free] findITerm Y] getNet]
lappend tree_roots [[[dict get $cells fab_mux] findITerm Y] getNet]

# Hand the roots to the flow's tree step
# A register slew of 60 ps at SS, in place of the libraries' 33 ps, takes a level out of the large trees.
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_roots { $net getName }] -max_skew 40 -max_slew 60 \
  -sink_clustering_size 40 -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}]
utl::info FLW 974 "Tree roots: [lmap net $tree_roots { $net getName }]"
