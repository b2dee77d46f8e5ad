# Natron-TL clock and layout target check
#
# Set LAYOUT_DEF to the layout, SPEF to its parasitics (or leave it empty for estimates), SDC to the
# functional constraints, FLOW_CONFIG to the layout settings, PLAN to the clocking document and PLATFORM_DIR
# to the platform folder. CHECK_EDIT may name a script that edits the layout and settings before the checks.
# Arrivals are at SS. Insertion is the late arrival, and skew and the trunk arrival use the midpoint of early
# and late, as the port budgets do.

set platform $::env(PLATFORM_DIR)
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

# Read the slow corner and the layout
puts "== reading [file tail $::env(LAYOUT_DEF)]"
foreach vt {LVT SLVT} {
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

# Read the planned trunk arrival of each tap from the latency plan's table
# Only the table whose second column is the planned trunk arrival counts, because later tables of the same
# document list the taps with other figures.
set plan {}
set document [open $::env(PLAN)]
set tap ""
set in_plan 0
while {[gets $document line] >= 0} {
  if {[regexp {^\.\. list-table::} $line]} {
    set in_plan 0
    set tap ""
  } elseif {[regexp {^\s*- Planned trunk arrival\s*$} $line]} {
    set in_plan 1
  } elseif {$in_plan && [regexp {^\s*\* - ``(rg_\w+|rb_free)``\s*$} $line -> tap]} {
    continue
  } elseif {$tap ne "" && [regexp {^\s*- ([0-9.]+) ps\s*$} $line -> value]} {
    if {[dict exists $plan $tap]} {
      error "the latency plan gives $tap twice"
    }
    dict set plan $tap $value
    set tap ""
  }
}
close $document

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

# Check insertion and skew of each domain, the register files included
set domain_sinks {}
foreach {domain mux_pattern} {tl_clk {^u_tl_clk_mux[./]u_mux$} fab_clk {^u_fab_clk_mux[./]u_mux$}} {
  puts "== $domain"
  set mux [find_inst $block $mux_pattern]
  if {$mux eq "NULL"} {
    result 0 insertion_$domain "no clock mux"
    continue
  }
  set sinks [clock_sinks [[$mux findITerm Y] getNet]]
  dict set domain_sinks $domain $sinks
  set untimed {}
  set latest ""
  set earliest ""
  set macros 0
  foreach sink $sinks {
    lassign $sink pin gated is_macro
    set times [arrival $pin]
    if {![llength $times]} {
      lappend untimed $pin
      continue
    }
    lassign $times middle late
    incr macros $is_macro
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
    result 0 insertion_$domain "[llength $untimed] of [llength $sinks] sinks untimed, first [lindex $untimed 0]"
    result 0 skew_$domain "untimed sinks"
    unset -nocomplain highest
    continue
  }
  result [expr {[lindex $latest 1] <= 350.0}] insertion_$domain [format \
    "latest %.1f ps at %s over %d sinks with %d register file pins, limit 350 ps" \
    [lindex $latest 1] [lindex $latest 0] [llength $sinks] $macros]
  set skew [expr {[lindex $highest 1] - [lindex $earliest 1]}]
  result [expr {$skew <= 80.0}] skew_$domain [format "%.1f ps from %s (%.1f) to %s (%.1f), limit 80 ps" \
    $skew [lindex $earliest 0] [lindex $earliest 1] [lindex $highest 0] [lindex $highest 1]]
  unset highest
}

# Check the trunk arrival at each tap against the latency plan
puts "== trunk"
foreach {tap pin} {rg_rx rg_rx.u_gate.u_icg/CLK rg_tx rg_tx.u_gate.u_icg/CLK rg_oce_p rg_oce_p.u_gate.u_icg/CLK
                   rg_oce_s rg_oce_s.u_gate.u_icg/CLK rb_free rb_free.u_buf/A} {
  set times [arrival $pin]
  if {![dict exists $plan $tap] || ![llength $times]} {
    result 0 trunk_$tap "no planned or measured arrival"
    continue
  }
  set planned [dict get $plan $tap]
  set measured [lindex $times 0]
  result [expr {abs($measured - $planned) <= 20.0}] trunk_$tap \
    [format "%.1f ps, planned %.1f ps, within 20 ps required" $measured $planned]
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
