# Gate enable check bad case
# Take 1100 ps of every setup check's margin, which leaves no enable closed.
set_clock_uncertainty -setup 1100 [all_clocks]
