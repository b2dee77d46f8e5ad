# Natron-TL scan flop swap
#
# Each DFFHQN becomes the SDFH of the same size and threshold, whose QN holds the same value when SE is low.
# The reset synchronizers keep their flops, because no ASAP7 scan flop has an asynchronous reset.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
    incr kept
    continue
  }

  # Rebuild the flop as its scan twin under the same name, since the masters differ in pin count
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # Tie the scan enable, and leave the scan input to the stitch after global placement
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 930 "Scan swap: $swapped flops swapped, $kept sequential cells kept."
