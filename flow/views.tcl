# Natron-TL hand-off views
#
# Set VIEW_CORNER to SS or FF, LAYOUT_DEF, SPEF, SDC, PLATFORM_DIR and VIEWS_DIR. Each corner is written in
# a session of its own, because with several corners loaded the fast model takes the slow clock-to-output.

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)

# Read one corner and the final layout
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

# Time the built tree on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# Write the timing model, and the abstract once
write_timing_model -library_name natron_tl_[string tolower $corner] $::env(VIEWS_DIR)/natron_tl_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/natron_tl.lef
}
puts "Wrote the $corner views into $::env(VIEWS_DIR)."
