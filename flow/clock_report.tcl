# Natron-TL clock arrival report

# Walk a clock net down through buffers, inverters and gates to its register and macro clock pins
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [$master getName]]} {
        set output [[$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Early and late arrival of the rising clock edge at a pin in one scene
# A pin's arrival properties take the latest over every scene of every mode, so in a session that holds both
# modes they give scan_clk in shift. Each scene is therefore read on its own.
proc scene_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

# Write the tap arrivals and each tree's leaf arrivals, one scene a mode
# Each entry of scenes names a mode and its slow scene. Taps give the midpoint of early and late arrival and
# leaves the late arrival, as the clock target check reads them, here on the placement's wire estimates.
proc report_clock_arrivals {file scenes} {
  set block [ord::get_db_block]
  set report [open $file w]
  foreach {mode scene} $scenes {
    foreach tap {rg_rx.u_gate.u_icg/CLK rg_tx.u_gate.u_icg/CLK rg_oce_p.u_gate.u_icg/CLK rg_oce_s.u_gate.u_icg/CLK
                 rb_free.u_buf/A} {
      lassign [scene_arrival $scene $tap] early late
      if {$late eq ""} {
        utl::error FLW 988 "No clock arrival at $tap in $mode."
      }
      puts $report [format "%-5s tap %-28s trunk arrival %7.1f ps" $mode $tap [expr {($early + $late) / 2}]]
    }
    foreach {tree mux} {tl_clk u_tl_clk_mux.u_mux fab_clk u_fab_clk_mux.u_mux} {
      set sinks [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]]
      set arrivals {}
      foreach sink $sinks {
        lassign [scene_arrival $scene $sink] early late
        if {$late ne ""} {
          lappend arrivals $late
        }
      }
      if {[llength $arrivals] != [llength $sinks]} {
        utl::error FLW 989 "[expr {[llength $sinks] - [llength $arrivals]}] sinks below $mux untimed in $mode."
      }
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set over 0
      foreach arrival $arrivals {
        if {$arrival > 330.0} {
          incr over
        }
      }
      puts $report [format "%-5s tree %-8s sinks %6d  insertion %7.1f to %7.1f ps  spread %6.1f ps  over 330 ps %d" \
        $mode $tree [llength $sinks] $low $high [expr {$high - $low}] $over]
    }
  }
  close $report
  puts [exec cat $file]
}
