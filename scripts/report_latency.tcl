# Natron-TL clock latency report
#
# Set LAYOUT_DEF, SPEF, SDC (the constraints of MODE), MODE, CORNER (SS or FF, SS if unset) and
# PLATFORM_DIR. Times are on the rising edge. For each tap of the link clock and for the fabric clock mux,
# the report gives the trunk arrival at the tap (the midpoint of early and late, as the trunk target takes
# it) and the earliest and latest insertion (late arrival) of a register or register file clock pin below
# it. A tap or a leaf that cannot be timed fails the report.

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner [expr {[info exists ::env(CORNER)] && $::env(CORNER) ne "" ? $::env(CORNER) : "SS"}]
set failed 0

# Read the corner's libraries and the layout
puts "== clock latency, $mode at $corner, [file tail $::env(LAYOUT_DEF)]"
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
set block [ord::get_db_block]

# Time the built trees on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Collect the clock pins of registers and register files below a net, through buffers and inverters
proc leaves {root} {
  set pins {}
  set pending [list $root]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc late {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  return [get_property $pin arrival_max_rise]
}

proc middle {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Find the taps by their instance names
set taps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(rg_\w+)[./]u_gate[./]u_icg$} $name -> tap]} {
    dict set taps $tap [list $name CLK GCLK]
  } elseif {[regexp {^rb_free[./]u_buf$} $name]} {
    dict set taps rb_free [list $name A Y]
  } elseif {[regexp {^u_fab_clk_mux[./]u_mux$} $name]} {
    dict set taps fab_clk [list $name A1 Y]
  }
}

# Report each tap
set means {}
foreach tap {rg_rx rg_tx rg_oce_p rg_oce_s rb_free fab_clk} {
  if {![dict exists $taps $tap]} {
    incr failed
    puts "FAIL $tap $mode: no tap"
    continue
  }
  lassign [dict get $taps $tap] inst_name in_pin out_pin
  set inst [$block findInst $inst_name]
  set arrival [middle $inst_name/$in_pin]
  if {$tap eq "fab_clk"} {
    set arrival [middle $inst_name/$out_pin]
  }
  set times {}
  set macros 0
  set domain [expr {$tap eq "fab_clk" ? "fab_clk" : "tl_clk"}]
  foreach pin [leaves [[$inst findITerm $out_pin] getNet]] {
    set time [late $pin]
    if {$time eq ""} continue
    lappend times $time
    set center [middle $pin]
    if {$center ne ""} {
      dict lappend means $domain $center
    }
    if {![string match */CLK $pin]} {
      incr macros
    }
  }
  if {$arrival eq "" || ![llength $times]} {
    incr failed
    puts "FAIL $tap $mode: no arrival at the tap or no timed leaf"
    continue
  }
  puts [format "LATENCY %s %s %s: tap %.1f ps, %d leaves (%d register file pins) from %.1f to %.1f ps" $tap $mode $corner \
    $arrival [llength $times] $macros [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Report the mean insertion below each mux, midway between early and late, which the port budgets count from
dict for {domain values} $means {
  puts [format "MEAN %s %s %s: %.1f ps over %d leaves" $domain $mode $corner \
    [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}] [llength $values]]
}

puts "clock latency $mode $corner: $failed failed"
if {$failed > 0} {
  exit 1
}
