# Natron-TL pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Sort the ports into interfaces
# Each entry is a pattern on the port name, an edge and the span of that edge as shares of its length,
# counted from the south end of the east and west edges and from the west end of the south edge.
set plan {
  {^dl_rx_}                          right 0.56 0.97
  {^(dl_fc_|dl_link_up|dl_rxfc_)}    right 0.45 0.55
  {^tl_rst_n$}                       right 0.44 0.45
  {^dl_tx_}                          right 0.03 0.44
  {^m_axi_(aw|w|b|ar)}               left  0.63 0.97
  {^s_axi_r}                         left  0.52 0.63
  {^(irq_|fab_rst_n$)}               left  0.48 0.52
  {^m_axi_r}                         left  0.37 0.48
  {^s_axi_(aw|w|b|ar)}               left  0.03 0.37
  {^scan_(in|out)\[[5-7]\]$}         bottom 0.02 0.06
  {^(scan_mode|scan_en)$}            bottom 0.06 0.08
  {^scan_(in|out)\[[0-4]\]$}         bottom 0.92 0.98
}

# Sort bus bits by index so that each bus keeps its order along the edge
proc bit_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
  if {$index_a eq ""} { set index_a 0 }
  if {$index_b eq ""} { set index_b 0 }
  return [expr {$index_a - $index_b}]
}

set names [lmap bterm [$block getBTerms] { $bterm getName }]
foreach {pattern edge low high} $plan {
  set group [lsort -command bit_order [lsearch -all -inline -regexp $names $pattern]]
  set names [lsearch -all -inline -not -regexp $names $pattern]
  if {![llength $group]} {
    utl::error FLW 901 "No port matches the pin plan entry $pattern."
  }
  set length [expr {$edge eq "bottom" ? $die_width : $die_height}]
  set span [format "%.2f-%.2f" [expr {$low * $length}] [expr {$high * $length}]]
  set_io_pin_constraint -pin_names $group -region $edge:$span -group -order
}

# Fix the functional clock pins at the middle of their edges, where the trunks start
set track 0.048
set middle [expr {$track * round($die_height / 2 / $track) + 0.012}]
place_pin -pin_name tl_clk -layer M4 -location [list $die_width $middle] -pin_size {0.096 0.024} \
  -force_to_die_boundary
place_pin -pin_name fab_clk -layer M4 -location [list 0 $middle] -pin_size {0.096 0.024} \
  -force_to_die_boundary

# Put scan_clk beside tl_clk, where both clock muxes reach it along the link trunk and the fence gap
place_pin -pin_name scan_clk -layer M4 -location [list $die_width [expr {$middle - 25 * $track}]] \
  -pin_size {0.096 0.024} -force_to_die_boundary
set names [lsearch -all -inline -not -regexp $names {^(tl_clk|fab_clk|scan_clk)$}]

if {[llength $names]} {
  utl::error FLW 902 "Ports outside the pin plan: $names"
}

# Place the rest within their spans
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
