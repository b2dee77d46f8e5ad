# Natron-TL clock and layout target check
#
# Set LAYOUT_DEF to the layout, SPEF to its parasitics (or leave it empty for estimates), SDC to the
# constraints of MODE (func or shift, func if unset), CORNER to SS or FF (SS if unset), FLOW_CONFIG to the
# layout settings, PLAN to the clocking document and PLATFORM_DIR to the platform folder. CHECK_EDIT may name
# a script that edits the layout and settings before the checks. Insertion is the late arrival, and skew and
# the trunk arrival use the midpoint of early and late, as the port budgets do. The functional mode at SS
# checks every target; the other three sessions check insertion and skew below each clock mux and the trunk
# arrival at each tap.

set platform $::env(PLATFORM_DIR)
set mode [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
if {$mode ni {func shift} || $corner ni {SS FF}} {
  error "MODE must be func or shift and CORNER SS or FF, not $mode and $corner"
}
set full_check [expr {$mode eq "func" && $corner eq "SS"}]
set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# Read the corner's libraries and the layout
puts "== reading [file tail $::env(LAYOUT_DEF)], $mode at $corner"
foreach vt {LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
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
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the layout settings
set settings {}
set config [open $::env(FLOW_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Read the planned trunk arrival of each tap from the latency plan's tables
# A column headed "Planned trunk arrival" holds the plan for func at SS, and one headed "Planned trunk
# arrival, MODE CORNER" the plan for that session. Other tables of the document list the taps with other
# figures and are passed over.
proc plan_tables {file} {
  set tables {}
  set rows {}
  set in_table 0
  set document [open $file]
  while {[gets $document line] >= 0} {
    if {[regexp {^\.\. list-table::} $line]} {
      if {[llength $rows]} {
        lappend tables $rows
      }
      set rows {}
      set in_table 1
    } elseif {$in_table && [regexp {^\s*\* - (.*)$} $line -> cell]} {
      lappend rows [list [string trim $cell]]
    } elseif {$in_table && [llength $rows] && [regexp {^\s+- (.*)$} $line -> cell]} {
      lset rows end [concat [lindex $rows end] [list [string trim $cell]]]
    } elseif {$in_table && [llength $rows] && [regexp {^\S} $line]} {
      lappend tables $rows
      set rows {}
      set in_table 0
    }
  }
  if {[llength $rows]} {
    lappend tables $rows
  }
  close $document
  return $tables
}

set plan {}
foreach table [plan_tables $::env(PLAN)] {
  set header [lindex $table 0]
  for {set column 1} {$column < [llength $header]} {incr column} {
    if {![regexp {^Planned trunk arrival(?:, (func|shift) (SS|FF))?$} [lindex $header $column] -> plan_mode plan_corner]} {
      continue
    }
    set session [expr {$plan_mode eq "" ? "func SS" : "$plan_mode $plan_corner"}]
    foreach row [lrange $table 1 end] {
      if {![regexp {^``(rg_\w+|rb_free)``$} [lindex $row 0] -> tap]} continue
      if {![regexp {^([0-9.]+) ps$} [lindex $row $column] -> value]} {
        error "the latency plan gives no figure for $tap in $session"
      }
      if {[dict exists $plan $session $tap]} {
        error "the latency plan gives $tap twice for $session"
      }
      dict set plan $session $tap $value
    }
  }
}

# Apply a test case's edits
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Editing the layout with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Time the clocks on extracted or estimated wires
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Walk a clock from its mux to the register and macro clock pins, noting whether a gate lies between
proc clock_sinks {net} {
  set sinks {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output 1]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $gated]
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $gated [[$inst getMaster] isBlock]]
      }
    }
  }
  return $sinks
}

proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return {}
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return {}
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc find_inst {block pattern} {
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  return NULL
}

# Check insertion and skew below each clock mux, the register files included
# In shift both muxes pass scan_clk, so its items name the tree that they measure. Sessions other than func
# at SS mark their items with the corner.
set domain_sinks {}
set tree_names [expr {$mode eq "func" ? {tl_clk tl_clk fab_clk fab_clk} : {tl_clk scan_clk_tl fab_clk scan_clk_fab}}]
set item_suffix [expr {$corner eq "SS" ? "" : "_[string tolower $corner]"}]
foreach {domain name} $tree_names {
  set mux_pattern [expr {$domain eq "tl_clk" ? {^u_tl_clk_mux[./]u_mux$} : {^u_fab_clk_mux[./]u_mux$}}]
  set name $name$item_suffix
  puts "== $name"
  set mux [find_inst $block $mux_pattern]
  if {$mux eq "NULL"} {
    result 0 insertion_$name "no clock mux"
    continue
  }
  set sinks [clock_sinks [[$mux findITerm Y] getNet]]
  dict set domain_sinks $domain $sinks
  set untimed {}
  set latest ""
  set earliest ""
  set macros 0
  set over 0
  foreach sink $sinks {
    lassign $sink pin gated is_macro
    set times [arrival $pin]
    if {![llength $times]} {
      lappend untimed $pin
      continue
    }
    lassign $times middle late
    incr macros $is_macro
    if {$late > 350.0} {
      incr over
    }
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list $pin $late]
    }
    if {$earliest eq "" || $middle < [lindex $earliest 1]} {
      set earliest [list $pin $middle]
    }
    if {![info exists highest] || $middle > [lindex $highest 1]} {
      set highest [list $pin $middle]
    }
  }
  if {[llength $untimed] || $latest eq ""} {
    result 0 insertion_$name "[llength $untimed] of [llength $sinks] sinks untimed, first [lindex $untimed 0]"
    result 0 skew_$name "untimed sinks"
    unset -nocomplain highest
    continue
  }
  result [expr {$over == 0}] insertion_$name [format \
    "latest %.1f ps at %s, %d of %d sinks (%d register file pins) over the limit of 350 ps" \
    [lindex $latest 1] [lindex $latest 0] $over [llength $sinks] $macros]
  set skew [expr {[lindex $highest 1] - [lindex $earliest 1]}]
  result [expr {$skew <= 80.0}] skew_$name [format "%.1f ps from %s (%.1f) to %s (%.1f), limit 80 ps" \
    $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $highest 0] [lindex $highest 1]]
  dict set tree_spans $name [list $earliest $highest]
  unset highest
}

# Check the skew of scan_clk over both trees, which form one domain in shift
if {$mode eq "shift"} {
  set name scan_clk$item_suffix
  if {![info exists tree_spans] || [dict size $tree_spans] != 2} {
    result 0 skew_$name "a tree was not timed"
  } else {
    set spans [dict values $tree_spans]
    set earliest [lindex [lsort -real -index 1 [lmap span $spans { lindex $span 0 }]] 0]
    set highest [lindex [lsort -real -index 1 [lmap span $spans { lindex $span 1 }]] end]
    set skew [expr {[lindex $highest 1] - [lindex $earliest 1]}]
    result [expr {$skew <= 80.0}] skew_$name [format "%.1f ps over both trees from %s (%.1f) to %s (%.1f), limit 80 ps" \
      $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $highest 0] [lindex $highest 1]]
  }
}

# Check the trunk arrival at each tap against the latency plan of this session
puts "== trunk"
set session "$mode $corner"
set trunk_suffix [expr {$full_check ? "" : [string cat [expr {$mode eq "shift" ? "_shift" : ""}] $item_suffix]}]
foreach {tap pin} {rg_rx rg_rx.u_gate.u_icg/CLK rg_tx rg_tx.u_gate.u_icg/CLK rg_oce_p rg_oce_p.u_gate.u_icg/CLK
                   rg_oce_s rg_oce_s.u_gate.u_icg/CLK rb_free rb_free.u_buf/A} {
  set times [arrival $pin]
  if {![dict exists $plan $session $tap] || ![llength $times]} {
    result 0 trunk_$tap$trunk_suffix "no planned or measured arrival for $session"
    continue
  }
  set planned [dict get $plan $session $tap]
  set measured [lindex $times 0]
  result [expr {abs($measured - $planned) <= 20.0}] trunk_$tap$trunk_suffix \
    [format "%.1f ps, planned %.1f ps for %s, within 20 ps required" $measured $planned $session]
}

# Stop here in the other sessions
if {!$full_check} {
  puts "Clock targets, $mode at $corner: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Count the tl_clk flops behind a regional gate
puts "== gating"
if {[dict exists $domain_sinks tl_clk]} {
  set flops 0
  set gated_flops 0
  foreach sink [dict get $domain_sinks tl_clk] {
    lassign $sink pin gated is_macro
    if {$is_macro} continue
    incr flops
    incr gated_flops $gated
  }
  set share [expr {$flops ? 100.0 * $gated_flops / $flops : 0.0}]
  result [expr {$share >= 90.0}] gated_share [format "%d of %d tl_clk flops behind a regional gate, %.1f%%, at least 90%%" \
    $gated_flops $flops $share]
} else {
  result 0 gated_share "no tl_clk sinks"
}

# Check that the registers of each data link interface sit within 30 ps
# The timer's fan-in and fan-out walks go by either name, so take whichever the session has.
puts "== interfaces"
set fanout_command [expr {[llength [info commands all_fanout]] ? "all_fanout" : "get_fanout"}]
set fanin_command [expr {[llength [info commands all_fanin]] ? "all_fanin" : "get_fanin"}]
foreach {interface patterns} {
  dl_rx {dl_rx_*}
  dl_tx {dl_tx_*}
  dl_fc {dl_fc_* dl_link_up}
  dl_rxfc {dl_rxfc_*}
} {
  set registers {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      set cells [$fanout_command -from $port -endpoints_only -only_cells]
    } else {
      set cells [$fanin_command -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst ne "NULL" && [[$inst getMaster] isSequential] && [$inst findITerm CLK] ne "NULL"} {
        dict set registers "[$inst getName]/CLK" 1
      }
    }
  }
  set times {}
  foreach pin [dict keys $registers] {
    set found [arrival $pin]
    if {[llength $found]} {
      lappend times [list [lindex $found 0] $pin]
    }
  }
  if {![llength $times]} {
    result 0 interface_$interface "no registers found"
    continue
  }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set spread [expr {$latest - $earliest}]
  result [expr {$spread <= 30.0}] interface_$interface [format \
    "%d registers within %.1f ps, from %s (%.1f) to %s (%.1f), limit 30 ps" [llength $times] $spread \
    $earliest_pin $earliest $latest_pin $latest]
}

# Check the outline and the utilization against it
puts "== outline"
set die [$block getDieArea]
set core [$block getCoreArea]
set outline_die [lmap value [dict get $settings DIE_AREA] { expr {round($value * $dbu)} }]
set outline_core [lmap value [dict get $settings CORE_AREA] { expr {round($value * $dbu)} }]
set layout_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set layout_core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result [expr {$layout_die eq $outline_die && $layout_core eq $outline_core}] outline \
  "die $layout_die and core $layout_core, settings $outline_die and $outline_core (dbu)"
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt_cells
  }
}
# The specification gives no final utilization, so 70% stands here as this check's own bar.
lassign $outline_core core_x0 core_y0 core_x1 core_y1
set utilization [expr {100.0 * $cell_area / (double($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
result [expr {$utilization <= 70.0}] utilization \
  [format "%.1f%% of the outline's core in cells and macros, at most 70%%" $utilization]

# Count the SLVT cells
set slvt_share [expr {$cells ? 100.0 * $slvt_cells / $cells : 100.0}]
result [expr {$slvt_share <= 35.0}] slvt_share [format "%d of %d cells SLVT, %.1f%%, at most 35%%" \
  $slvt_cells $cells $slvt_share]

# Measure the separation of the engine fences
puts "== fences"
set primary [$block findRegion oce_primary]
set shadow [$block findRegion oce_shadow]
if {$primary eq "NULL" || $shadow eq "NULL"} {
  result 0 fence_separation "a fence is missing"
} else {
  set upper [lindex [$primary getBoundaries] 0]
  set lower [lindex [$shadow getBoundaries] 0]
  set dx [expr {max([$lower xMin] - [$upper xMax], [$upper xMin] - [$lower xMax], 0)}]
  set dy [expr {max([$upper yMin] - [$lower yMax], [$lower yMin] - [$upper yMax], 0)}]
  set separation [expr {double(max($dx, $dy)) / $dbu}]
  result [expr {$separation >= 10.0}] fence_separation [format "%.2f um between the fences, at least 10 um" $separation]
}

# Report and stop on failure
puts "Clock and layout targets: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
