# Natron-TL repair after the clock trees

set block [ord::get_db_block]

# Collect the nets of a tree below its root, and its register clock pins
proc tree_walk {root} {
  set nets {}
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[[$inst getMaster] isSequential]} {
        lappend sinks $iterm
      }
    }
  }
  return [list $nets $sinks]
}

# Find the median late arrival of a tree's register clock pins
proc tree_median {root} {
  set arrivals {}
  foreach iterm [lindex [tree_walk $root] 1] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Put a buffer between a driver pin and its net
proc buffer_after {block driver master name} {
  set net [$driver getNet]
  lassign [$driver getAvgXY] found x y
  set kept [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  $driver disconnect
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  $driver connect $inner
  [$driver getInst] setDoNotTouch $kept
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take a buffer out again, between a driver pin and its net
proc unbuffer_after {block driver buffer} {
  set net [[$buffer findITerm Y] getNet]
  set inner [$driver getNet]
  set kept [[$driver getInst] isDoNotTouch]
  [$driver getInst] setDoNotTouch 0
  odb::dbInst_destroy $buffer
  $driver disconnect
  odb::dbNet_destroy $inner
  $driver connect $net
  [$driver getInst] setDoNotTouch $kept
}

set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the faster trees to the slowest one
# The tree tool balances each tap's tree alone, so the small engine and free trees end up to 80 ps ahead
# of the receive and transmit trees. Buffers after their taps bring every leaf to the same target. The
# fabric tree is held to the same target, because in scan shift both domains run on scan_clk and every
# crossing then gets a hold check.
# A BUFx4 step is about 35 ps, so the last steps use the smaller BUFx2, and a step that lands farther from
# the aim than it started is taken out again.
# Routing adds more delay to the large gated trees than to the small free tree: at 126f5c9 the receive
# skid's leaves on rg_rx rose 14 ps more than the rb_free leaf of the same dl_rx interface, which then
# spread over 27 ps of its 30 ps limit. The free tree therefore aims that much after the target.
set routing_allowance [dict create rb_free 14.0]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set fine_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^(rg_\w+)[./]u_gate[./]u_icg$} [$inst getName] -> tap]} {
    dict set taps $tap [$inst findITerm GCLK]
  } elseif {[regexp {^rb_free[./]u_buf$} [$inst getName]]} {
    dict set taps rb_free [$inst findITerm Y]
  } elseif {[regexp {^u_fab_clk_mux[./]u_mux$} [$inst getName]]} {
    dict set taps fab_clk [$inst findITerm Y]
  }
}
set medians {}
dict for {tap driver} $taps {
  dict set medians $tap [tree_median [$driver getNet]]
}
set target [tcl::mathfunc::max {*}[dict values $medians]]
dict for {tap driver} $taps {
  set aim $target
  if {[dict exists $routing_allowance $tap]} {
    set aim [expr {$target + [dict get $routing_allowance $tap]}]
  }
  set count 0
  while {$aim - [dict get $medians $tap] > 4.0 && $count < 10} {
    set gap [expr {$aim - [dict get $medians $tap]}]
    set master [expr {$gap > 30.0 ? $delay_master : $fine_master}]
    set buffer [buffer_after $block $driver $master clk_delay_${tap}_$count]
    estimate_parasitics -placement
    set median [tree_median [$driver getNet]]
    if {abs($aim - $median) >= $gap} {
      unbuffer_after $block $driver $buffer
      estimate_parasitics -placement
      break
    }
    $buffer setDoNotTouch 1
    dict set medians $tap $median
    incr count
  }
  utl::info FLW 977 [format "Tap %s: %d delay buffers, median leaf %.1f ps against an aim of %.1f ps." $tap $count \
    [dict get $medians $tap] $aim]
}

# Hang each register file clock on a buffer of its own
# The buffer is fed from the net above the nearest leaf of the macro's own tree, so that it stands in for a
# leaf buffer. Where the wire to a far macro makes it late, the feed moves up one level of the tree.
set macro_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set index 0
set hung {}
foreach entry $::natron_macro_clocks {
  lassign $entry inst_name pin root_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net [lindex [tree_walk [$block findNet $root_name]] 0] {
    set is_leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
        set is_leaf 1
        break
      }
    }
    if {!$is_leaf} continue
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [[[$driver getInst] findITerm A] getNet]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "No leaf of $root_name for $inst_name/$pin."
  }
  set buffer [odb::dbInst_create $block $macro_master clk_macro_buf_$index]
  [$buffer findITerm A] connect $best
  set net [odb::dbNet_create $block clk_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  if {![dict exists $medians $root_name]} {
    dict set medians $root_name [tree_median [$block findNet $root_name]]
  }
  lappend hung [list $buffer "$inst_name/$pin" $root_name]
  incr index
}
detailed_placement
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  foreach entry $hung {
    lassign $entry buffer pin_name root_name
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    set feed [[$buffer findITerm A] getNet]
    if {$arrival - [dict get $medians $root_name] <= 15.0 || [$feed getName] eq $root_name} continue
    foreach driver [$feed getITerms] {
      if {[$driver isOutputSignal]} {
        set upper [[[$driver getInst] findITerm A] getNet]
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $upper
  }
}
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry buffer pin_name root_name
  $buffer setDoNotTouch 1
  utl::info FLW 976 [format "%s on a buffer from %s, %.1f ps against the median leaf %.1f ps." $pin_name \
    [[[$buffer findITerm A] getNet] getName] [get_property [get_pins $pin_name] arrival_max_rise] \
    [dict get $medians $root_name]]
}

# Read the constraints again with the trees built
# The port budgets now count from the mean leaf arrival, which needs the tree.
set ::clock_tree_built 1
source $::env(NATRON_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the trunk and tree arrivals before repair
source $::env(NATRON_FLOW_DIR)/clock_report.tcl
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_arrivals.txt {func slow}

# Repair setup, then hold at both corners
repair_timing_helper -setup

# Ask 20 ps more hold at the link-side inputs than their budgets give
# Their first registers sit on the late leaves (rb_free and the far rg_tx branches), and after routing these
# paths kept 8 ps at FF of the 25 ps that the repair left on placement estimates. Only this repair sees the
# tighter budgets, because the constraints are read again below.
set_input_delay {*}$tl_outside -min -20 [concat $dl_inputs $tl_scan_inputs]
repair_timing_helper -hold

# Note when the functional clocks leave the two muxes
set muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_(tl|fab)_clk_mux[./]u_mux$} [$inst getName] -> domain]} {
    dict set muxes $domain $inst
  }
}
set func_at {}
dict for {domain mux} $muxes {
  dict set func_at $domain [lindex [scene_arrival slow [$mux getName]/Y] 1]
}

# Repair hold in scan shift too
# Both domains run on scan_clk in shift, so crossings, scan inputs and the reset synchronizers meet hold
# and removal checks there that the functional mode leaves out. Naming a mode drops the constraints
# loaded so far, so shift is timed alone, and the functional constraints are read back for the stage.
set_mode shift
source $::env(NATRON_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance scan_clk at the two clock muxes
# Both trees are built to one leaf target from their functional clocks, so scan_clk must join each of them
# the same time after that tree's functional clock does, or the two domains drift apart in shift, and every
# crossing and port then asks for hold buffers there. Buffers ahead of the scan input of the mux where
# scan_clk comes relatively early bring the two offsets within 8 ps, and the shift constraints are read
# again for the new mean.
proc scan_offsets {muxes func_at} {
  set offsets {}
  dict for {domain mux} $muxes {
    set shift_at [get_property [get_pins [$mux getName]/Y] arrival_max_rise]
    dict set offsets $domain [expr {$shift_at - [dict get $func_at $domain]}]
  }
  return $offsets
}
set scan_buffers 0
for {set count 0} {$count < 8} {incr count} {
  set offsets [scan_offsets $muxes $func_at]
  if {abs([dict get $offsets tl] - [dict get $offsets fab]) <= 8.0} break
  set early [dict get $muxes [expr {[dict get $offsets tl] < [dict get $offsets fab] ? "tl" : "fab"}]]
  lassign [$early getLocation] x y
  $early setDoNotTouch 0
  insert_buffer -load_pins [get_pins [$early getName]/B1] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name scan_clk_delay_$count -net_name scan_clk_delay_net_$count \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  $early setDoNotTouch 1
  incr scan_buffers
  estimate_parasitics -placement
}
set offsets [scan_offsets $muxes $func_at]
utl::info FLW 985 [format "Scan clock: %d delay buffers, scan_clk joins %.1f ps (tl) and %.1f ps (fab) after the functional clocks." \
  $scan_buffers [dict get $offsets tl] [dict get $offsets fab]]
source $::env(NATRON_SHIFT_SDC)
set_propagated_clock [all_clocks]
set_input_delay {*}$scan_outside -min -20 $timed_inputs
estimate_parasitics -placement
repair_timing_helper -hold
set_mode func
define_scene func_slow -mode func -liberty $::env(SLOW_LIB_FILES)
define_scene func_fast -mode func -liberty $::env(FAST_LIB_FILES)
source $::env(NATRON_SDC)
set_propagated_clock [all_clocks]

# Legalize, with repair buffers of fence cells in their fence
source $::env(NATRON_FLOW_DIR)/fence_buffers.tcl
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_arrivals $::env(REPORTS_DIR)/4_clock_arrivals_repaired.txt {func func_slow shift slow}
