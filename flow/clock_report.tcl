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

# Write the tap arrivals and each domain's leaf arrivals at the slowest corner loaded
proc report_clock_arrivals {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  foreach tap {rg_rx.u_gate.u_icg/CLK rg_tx.u_gate.u_icg/CLK rg_oce_p.u_gate.u_icg/CLK rg_oce_s.u_gate.u_icg/CLK
               rb_free.u_buf/A} {
    puts $report [format "tap %-28s arrival %7.1f ps" $tap [get_property [get_pins $tap] arrival_max_rise]]
  }
  foreach {domain mux} {tl_clk u_tl_clk_mux.u_mux fab_clk u_fab_clk_mux.u_mux} {
    set sinks [clock_sinks [[[$block findInst $mux] findITerm Y] getNet]]
    set arrivals [lmap sink $sinks { get_property [get_pins $sink] arrival_max_rise }]
    set arrivals [lsearch -all -inline -not -exact $arrivals ""]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $report [format "domain %-8s sinks %6d  insertion %7.1f to %7.1f ps  spread %6.1f ps" \
      $domain [llength $sinks] $low $high [expr {$high - $low}]]
  }
  close $report
  puts [exec cat $file]
}
