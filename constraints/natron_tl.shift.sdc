# Natron-TL scan shift mode
#
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Test controls
# Select scan_clk in both clock muxes and hold the reset synchronizers released.
set_case_analysis 1 [get_ports scan_mode]

# Shift every chain and open every regional gate.
set_case_analysis 1 [get_ports scan_en]

# Scan clock, 100 MHz
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# Hold both resets inactive.
# The tester keeps tl_rst_n and fab_rst_n high while it shifts. With scan_mode at 1 they reach only the
# reset synchronizers' own flops, which stay outside the chains and whose outputs scan_mode masks, so a
# release against scan_clk has no effect and its removal check is not a shift path.
set_case_analysis 1 [get_ports {tl_rst_n fab_rst_n}]

# Every port at 40% of the scan_clk period
# The functional clock inputs reach nothing past the muxes, but they keep a budget like every other port.
set timed_inputs [get_ports -filter "direction == input" {tl_clk tl_rst_n fab_clk fab_rst_n dl_* s_axi_* m_axi_*
                                                         scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan_outside -max 4000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]
