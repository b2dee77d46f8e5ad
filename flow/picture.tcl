# Natron-TL layout picture
#
# Set LAYOUT_DEF to the layout, PICTURE to the PNG to write and PLATFORM_DIR to the platform folder, and
# run with QT_QPA_PLATFORM=offscreen.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(LAYOUT_DEF)

# Mark both engines, the tl_clk trunk with its taps, the fabric and scan trunks, and draw the cells without routing
# Highlight groups work only in the GUI, so PICTURE_MARKS needs openroad -gui, where save_image also needs an area.
if {[info exists ::env(PICTURE_MARKS)]} {
  set block [ord::get_db_block]
  select -type Inst -name u_engine.u_oce_primary.* -highlight 7
  select -type Inst -name u_engine.u_oce_shadow.* -highlight 7
  foreach inst [$block getInsts] {
    if {[regexp {^(u_tl_clk_mux\.u_mux|clk_trunk_buf_\d+)$} [$inst getName]]} {
      gui::highlight_net [[[$inst findITerm Y] getNet] getName] 4
    }
  }
  foreach pattern {u_tl_clk_mux.u_mux clk_trunk_buf_* rg_*.u_gate.u_icg rb_free.u_buf} {
    select -type Inst -name $pattern -highlight 4
  }

  # Mark the fabric trunk and mux, and the scan trunk
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(u_fab_clk_mux\.u_mux|clk_fab_trunk_buf_\d+)$} $name]} {
      gui::highlight_net [[[$inst findITerm Y] getNet] getName] 2
    } elseif {[regexp {^clk_scan_trunk_buf_\d+$} $name]} {
      gui::highlight_net [[[$inst findITerm Y] getNet] getName] 3
    }
  }
  foreach pattern {u_fab_clk_mux.u_mux clk_fab_trunk_buf_*} {
    select -type Inst -name $pattern -highlight 2
  }
  select -type Inst -name clk_scan_trunk_buf_* -highlight 3

  set die [$block getDieArea]
  save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 600 \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Regions true} \
    -display_option {{Misc/Scale bar} false} \
    $::env(PICTURE)
  exit
}

# Show cells, macros, fences and pins without the power grid, at 0.3 um a pixel unless PICTURE_RESOLUTION says
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions true} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE)
