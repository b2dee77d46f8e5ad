# Copy a netlist without the scan_out port
#
# Usage: tclsh drop_scan_out.tcl IN.v OUT.v. The reference drops scan_out too, because the stitched chains
# drive it only in scan mode while the RTL holds it low.

lassign $argv source target
set file [open $source]
set text [read $file]
close $file

regsub {,\s*scan_out\s*\)\s*;} $text ");" text
regsub {([(,])\s*scan_out\s*,} $text {\1} text
regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text

set file [open $target w]
puts -nonewline $file $text
close $file
