# Natron-TL regional gate enable slack
#
# Set LAYOUT_DEF, SPEF, SDC (the constraints of MODE), MODE, CORNER (SS or FF) and PLATFORM_DIR. CHECK_EDIT
# may name a script that is sourced after the constraints. Each corner runs in a session of its own, because
# with several corners loaded the fast corner takes slow delays.

set platform $::env(PLATFORM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set gates {rg_rx rg_tx rg_oce_p rg_oce_s}
set passed 0
set failed 0

# Read one corner and the layout
puts "== gate enables, $mode at $corner, [file tail $::env(LAYOUT_DEF)]"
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

# Time the built trees on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  puts "Editing the constraints with $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

# Report the setup and hold slack at each gate's enable pin
# A pin that is missing or carries no check fails, since an untimed enable is not a closed one.
foreach gate $gates {
  set pin [get_pins -quiet $gate.u_gate.u_icg/ENA]
  if {$pin eq ""} {
    incr failed
    puts "FAIL $gate $mode $corner: no enable pin $gate.u_gate.u_icg/ENA"
    continue
  }
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr failed
      puts "FAIL $gate $mode $corner $check: the enable has no $check check (slack '$slack')"
    } elseif {$slack < 0} {
      incr failed
      puts [format "FAIL %s %s %s %s: %.1f ps" $gate $mode $corner $check $slack]
    } else {
      incr passed
      puts [format "PASS %s %s %s %s: %.1f ps" $gate $mode $corner $check $slack]
    }
  }
}

puts "gate enables $mode $corner: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
