# Natron-TL clock cells

# Keep the clock muxes, regional gates and the free branch buffer
# Timing-driven placement removes buffers, and rb_free is one. The trunk and the trees hang on these cells.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(u_tl_clk_mux|u_fab_clk_mux)[./]u_(mux|sel_inv)$|^rb_free[./]u_buf$|^rg_\w+[./]u_gate[./]u_icg$} \
        [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 9} {
  utl::error FLW 970 "Found $kept of the 9 clock cells."
}
utl::info FLW 971 "Clock cells: $kept kept from repair and buffer removal."
