# Natron-TL scan chains
#
# Chains 0 to 4 hold the tl_clk flops and chains 5 to 7 the fab_clk flops, balanced by count within each
# domain. Each domain is cut into vertical strips, one per chain, and each strip is walked north along its
# west half and back south along its east half, so both ends of a chain stay near the scan pins on the south
# edge. The scan flop's only output is QN, so every chain inverts.

set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 1.08]

# Follow a clock pin back through buffers, inverters and clock gates to the clock mux that feeds it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[regexp {clk_mux} [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by domain
set domains [dict create tl {} fab {}]
set sources {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {[string match *tl_clk_mux* $source]} {
    dict lappend domains tl $inst
  } elseif {[string match *fab_clk_mux* $source]} {
    dict lappend domains fab $inst
  } else {
    utl::error FLW 950 "Scan flop [$inst getName] is clocked from $source, outside both domains."
  }
}

# A first synchronizer stage takes its data straight from a flop of the other domain
proc first_stage {inst} {
  if {[regexp {[./]stage1(\[\d+\])?(\$|$)} [$inst getName]]} {
    return 1
  }
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {![[$source getMaster] isSequential]} {
    return 0
  }
  return [expr {[clock_source [$source findITerm CLK]] ne [clock_source [$inst findITerm CLK]]}]
}

# Walk a set of flops in bands, eastward in even bands and westward in odd ones
proc snake {flops direction band_height} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$direction eq "south"} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# Cut a domain into strips of equal count and order each strip
proc domain_chains {flops count band_height} {
  set by_x [lmap entry [lsort -integer -index 0 [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]] {
    lindex $entry 1
  }]
  set chains {}
  set total [llength $by_x]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$half - 1}]] north $band_height] \
                      [snake [lrange $strip $half end] south $band_height]]

    # Keep a first synchronizer stage off the end of the chain
    set tail [expr {[llength $order] - 1}]
    while {$tail > 0 && [first_stage [lindex $order $tail]]} {
      incr tail -1
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    lappend chains $order
  }
  return $chains
}

set chains [concat [domain_chains [dict get $domains tl] 5 $band_height] \
                   [domain_chains [dict get $domains fab] 3 $band_height]]

# Return the net on an output, making one if it has none
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Stitch scan_in, the flops and the scan output gate of each chain
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set previous [output_net $block [$inst findITerm QN]]
  }

  # Move the scan output gate from its tie to the chain tail
  set gate [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  set tail_input [$gate findITerm A]
  set tie_net [$tail_input getNet]
  $tail_input disconnect
  $tail_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 951 "Scan chain $chain: [llength [lindex $chains $chain]] flops, ends on [[lindex $chains $chain end] getName]."
}
