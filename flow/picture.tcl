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

# Show cells, macros, fences and pins without the power grid, at 0.3 um a pixel unless PICTURE_RESOLUTION says
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.3}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Regions true} \
  -display_option {{Misc/Detailed view} true} \
  $::env(PICTURE)
