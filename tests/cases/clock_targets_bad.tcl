# Bad clocks and layout for the clock target check
#
# Sourced by scripts/check_clock_targets.tcl after it reads a good layout and before it times it. Each edit
# breaks one target, and the check must report every one of them.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Put a chain of buffers in front of a clock pin
proc delay_pin {block master iterm count name} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

proc find_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Clock the first receive register file 12 buffers late (insertion_tl_clk, skew_tl_clk)
set macro [find_inst $block {^u_rx_path[./].*u_macro$}]
delay_pin $block $buffer_master [$macro findITerm wclk] 12 bad_macro_delay

# Delay the transmit gate on the trunk (trunk_rg_tx)
delay_pin $block $buffer_master [[find_inst $block {^rg_tx[./]u_gate[./]u_icg$}] findITerm CLK] 4 bad_trunk_delay

# Clock one receive interface register late (interface_dl_rx)
set port_net [[$block findBTerm dl_rx_valid] getNet]
set register NULL
set pending [list $port_net]
while {$register eq "NULL" && [llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
      set register $inst
      break
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
delay_pin $block $buffer_master [$register findITerm CLK] 4 bad_register_delay

# Replace the receive gate by a buffer, which leaves its region ungated (gated_share)
set gate [find_inst $block {^rg_rx[./]u_gate[./]u_icg$}]
set gated_net [[$gate findITerm GCLK] getNet]
[$gate findITerm GCLK] disconnect
set bypass [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] bad_gate_bypass]
lassign [$gate getLocation] x y
$bypass setLocation $x $y
$bypass setPlacementStatus PLACED
[$bypass findITerm A] connect [[$gate findITerm CLK] getNet]
[$bypass findITerm Y] connect $gated_net

# Shrink the outline in the settings (outline, utilization)
dict set settings CORE_AREA "1.080 1.080 100.000 130.000"

# Swap every other LVT cell to SLVT (slvt_share)
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(?!TAPCELL|FILLER|DECAP).*_L$} $name]} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
  if {$twin eq "NULL"} continue
  if {[incr swapped] % 2} {
    $inst swapMaster $twin
  }
}

# Move the shadow fence up to 5 um below the primary (fence_separation)
set primary [lindex [[$block findRegion oce_primary] getBoundaries] 0]
set shadow [lindex [[$block findRegion oce_shadow] getBoundaries] 0]
set height [expr {[$shadow yMax] - [$shadow yMin]}]
set top [expr {[$primary yMin] - 5 * $dbu}]
set left [$shadow xMin]
set right [$shadow xMax]
odb::dbRegion_destroy [$block findRegion oce_shadow]
set moved [odb::dbRegion_create $block oce_shadow]
$moved setRegionType EXCLUSIVE
odb::dbBox_create $moved $left [expr {$top - $height}] $right $top
