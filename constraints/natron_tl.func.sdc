# Natron-TL functional mode
#
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Test controls
# Select the functional clocks in both clock muxes, where scan_mode also releases the reset bypass.
set_case_analysis 0 [get_ports scan_mode]

# Hold every scan flop in capture and leave the regional gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# Link clock, 850 MHz from the PHY
create_clock -name tl_clk -period 1176.4 [get_ports tl_clk]
set_clock_uncertainty -setup 35.3 [get_clocks tl_clk]
set_clock_uncertainty -hold 8 [get_clocks tl_clk]

# Fabric clock, 1 GHz
create_clock -name fab_clk -period 1000 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan clock
# It is defined here too, so that its port counts as a clock input. The closed muxes stop it.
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
set tl_outside [at_mean_arrival tl_clk]
set fab_outside [at_mean_arrival fab_clk]

# Data link layer interface (tl_clk)
set dl_inputs [get_ports {dl_rx_valid dl_rx_data[*] dl_rx_sop dl_rx_eop dl_rx_keep[*] dl_tx_ready
                          dl_fc_valid dl_fc_type[*] dl_fc_hdr[*] dl_fc_data[*] dl_link_up}]
set dl_outputs [get_ports {dl_rx_ready dl_tx_valid dl_tx_data[*] dl_tx_sop dl_tx_eop dl_tx_keep[*]
                           dl_rxfc_ph[*] dl_rxfc_pd[*] dl_rxfc_nph[*] dl_rxfc_npd[*]}]
set_input_delay {*}$tl_outside -max 765 $dl_inputs
set_input_delay {*}$tl_outside -min 0 $dl_inputs
set_output_delay {*}$tl_outside -max 765 $dl_outputs
set_output_delay {*}$tl_outside -min 0 $dl_outputs

# CPU slave (fab_clk)
set s_axi_inputs [get_ports {s_axi_awid[*] s_axi_awaddr[*] s_axi_awlen[*] s_axi_awsize[*] s_axi_awburst[*]
                             s_axi_awlock s_axi_awcache[*] s_axi_awprot[*] s_axi_awvalid
                             s_axi_wdata[*] s_axi_wstrb[*] s_axi_wlast s_axi_wvalid s_axi_bready
                             s_axi_arid[*] s_axi_araddr[*] s_axi_arlen[*] s_axi_arsize[*] s_axi_arburst[*]
                             s_axi_arlock s_axi_arcache[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set s_axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bid[*] s_axi_bresp[*] s_axi_bvalid
                              s_axi_arready s_axi_rid[*] s_axi_rdata[*] s_axi_rresp[*] s_axi_rlast s_axi_rvalid}]
set_input_delay {*}$fab_outside -max 450 $s_axi_inputs
set_input_delay {*}$fab_outside -min 0 $s_axi_inputs
set_output_delay {*}$fab_outside -max 450 $s_axi_outputs
set_output_delay {*}$fab_outside -min 0 $s_axi_outputs

# DMA master (fab_clk)
set m_axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid[*] m_axi_bresp[*] m_axi_bvalid
                             m_axi_arready m_axi_rid[*] m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set m_axi_outputs [get_ports {m_axi_awid[*] m_axi_awaddr[*] m_axi_awlen[*] m_axi_awsize[*] m_axi_awburst[*]
                              m_axi_awlock m_axi_awcache[*] m_axi_awprot[*] m_axi_awvalid
                              m_axi_wdata[*] m_axi_wstrb[*] m_axi_wlast m_axi_wvalid m_axi_bready
                              m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*]
                              m_axi_arlock m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]
set_input_delay {*}$fab_outside -max 450 $m_axi_inputs
set_input_delay {*}$fab_outside -min 0 $m_axi_inputs
set_output_delay {*}$fab_outside -max 450 $m_axi_outputs
set_output_delay {*}$fab_outside -min 0 $m_axi_outputs

# Interrupts (fab_clk)
set irq_outputs [get_ports {irq_intx[*] irq_err}]
set_output_delay {*}$fab_outside -max 450 $irq_outputs
set_output_delay {*}$fab_outside -min 0 $irq_outputs

# Scan ports
# In this mode scan_out is held low and scan_in reaches only the scan inputs of the flops. Chains 0 to 4
# hold tl_clk flops and chains 5 to 7 fab_clk flops, so each port is budgeted at 40% of its chain's clock.
set tl_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set fab_scan_inputs [get_ports {scan_in[5] scan_in[6] scan_in[7]}]
set tl_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set fab_scan_outputs [get_ports {scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$tl_outside -max 470.6 $tl_scan_inputs
set_input_delay {*}$tl_outside -min 0 $tl_scan_inputs
set_input_delay {*}$fab_outside -max 400 $fab_scan_inputs
set_input_delay {*}$fab_outside -min 0 $fab_scan_inputs
set_output_delay {*}$tl_outside -max 470.6 $tl_scan_outputs
set_output_delay {*}$tl_outside -min 0 $tl_scan_outputs
set_output_delay {*}$fab_outside -max 400 $fab_scan_outputs
set_output_delay {*}$fab_outside -min 0 $fab_scan_outputs

# Asynchronous resets
# Both resets assert asynchronously into the reset synchronizers and into the gates on the port handshakes.
# Their input delay counts from the clock edge at the pin, not from the mean arrival at the registers: the
# mean arrival would charge the tree's latency to the path from the reset pin through the handshake gates to
# dl_rx_ready and dl_tx_valid, which no register launches.
set reset_inputs [get_ports {tl_rst_n fab_rst_n}]
set_input_delay 0 -clock tl_clk [get_ports tl_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# Bound each reset to the shorter period, ahead of its synchronizer and the handshake gates.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs

# A reset synchronizer releases on its own clock, so a hold check from the pin means nothing.
set_false_path -hold -from $reset_inputs

# Clock domain crossings
# Every path between tl_clk and fab_clk ends in a two-flop synchronizer or in a word that a synchronized
# pointer qualifies. A bound of one fab_clk period keeps a Gray pointer's skew under one destination cycle.

# Bound the link-to-fabric crossings to one fab_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tl_clk] -to [get_clocks fab_clk]

# Bound the fabric-to-link crossings to one fab_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks tl_clk]

# The clocks are asynchronous, so a link-to-fabric hold check has no phase to hold against.
set_false_path -hold -from [get_clocks tl_clk] -to [get_clocks fab_clk]

# The clocks are asynchronous, so a fabric-to-link hold check has no phase to hold against.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks tl_clk]
