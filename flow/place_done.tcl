# Natron-TL placement results

# Write the placed layout and netlist for the checks, sign-off and the equivalence proof
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL} $::env(RESULTS_DIR)/3_place.v

# Report setup slack by capture clock at placement
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/3_place_slack.txt w]
foreach clock [all_clocks] {
  with_output_to_variable text [list report_checks -path_delay max -to $clock -format end \
    -group_path_count 1000000 -endpoint_path_count 1]
  set worst ""
  set total 0.0
  set failing 0
  foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $report [format "%-8s no timed endpoints" [get_name $clock]]
    continue
  }
  puts $report [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" [get_name $clock] $worst $total $failing]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_slack.txt]
