// Far-domain reset edge check
`timescale 1ns / 1ps

module natron_reset_edge_tb;

  real tl_period  = 1.1764;
  real fab_period = 1.0;

  logic tl_clk    = 0;
  logic fab_clk   = 0;
  logic scan_clk  = 0;
  logic tl_rst_n  = 0;
  logic fab_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en   = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Ports held idle
  logic         dl_rx_valid = 0;
  logic         dl_rx_ready;
  logic [127:0] dl_rx_data  = '0;
  logic         dl_rx_sop   = 0;
  logic         dl_rx_eop   = 0;
  logic [3:0]   dl_rx_keep  = '0;
  logic         dl_tx_valid;
  logic         dl_tx_ready = 1;
  logic [127:0] dl_tx_data;
  logic         dl_tx_sop;
  logic         dl_tx_eop;
  logic [3:0]   dl_tx_keep;
  logic         dl_fc_valid = 0;
  logic [1:0]   dl_fc_type  = '0;
  logic [7:0]   dl_fc_hdr   = '0;
  logic [11:0]  dl_fc_data  = '0;
  logic         dl_link_up  = 0;
  logic [7:0]   dl_rxfc_ph;
  logic [11:0]  dl_rxfc_pd;
  logic [7:0]   dl_rxfc_nph;
  logic [11:0]  dl_rxfc_npd;

  logic [3:0]   s_axi_awid    = '0;
  logic [63:0]  s_axi_awaddr  = '0;
  logic [7:0]   s_axi_awlen   = '0;
  logic [2:0]   s_axi_awsize  = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic         s_axi_awlock  = 0;
  logic [3:0]   s_axi_awcache = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata   = '0;
  logic [15:0]  s_axi_wstrb   = '0;
  logic         s_axi_wlast   = 0;
  logic         s_axi_wvalid  = 0;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready  = 1;
  logic [3:0]   s_axi_arid    = '0;
  logic [63:0]  s_axi_araddr  = '0;
  logic [7:0]   s_axi_arlen   = '0;
  logic [2:0]   s_axi_arsize  = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic         s_axi_arlock  = 0;
  logic [3:0]   s_axi_arcache = '0;
  logic [2:0]   s_axi_arprot  = '0;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready  = 1;

  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 0;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready  = 0;
  logic [3:0]   m_axi_bid     = '0;
  logic [1:0]   m_axi_bresp   = '0;
  logic         m_axi_bvalid  = 0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 0;
  logic [3:0]   m_axi_rid     = '0;
  logic [127:0] m_axi_rdata   = '0;
  logic [1:0]   m_axi_rresp   = '0;
  logic         m_axi_rlast   = 0;
  logic         m_axi_rvalid  = 0;
  logic         m_axi_rready;

  logic [3:0]   irq_intx;
  logic         irq_err;

  natron_tl dut (.*);

  // Clocks
  initial begin
    fork
      forever #(tl_period / 2.0) tl_clk = ~tl_clk;
      begin
        #(fab_period / 3.0);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

  // Time of the latest rising edge of each clock
  realtime tl_rise  = -1.0;
  realtime fab_rise = -1.0;

  always @(posedge tl_clk) tl_rise = $realtime;
  always @(posedge fab_clk) fab_rise = $realtime;

  // A far-domain reset may change only in the time step of a rising edge of its own clock
  bit    armed  = 0;
  int    errors = 0;
  int    tl_side_changes  = 0;
  int    fab_side_changes = 0;
  string pass_name = "";

  always @(dut.fab_rst_tl_n) begin
    if (armed) begin
      tl_side_changes++;
      if ($realtime != tl_rise) begin
        errors++;
        $display("CHECK FAILED: %s: fab_rst_tl_n changed to %b at %0.3f ns, %0.3f ns after the last tl_clk edge",
                 pass_name, dut.fab_rst_tl_n, $realtime, $realtime - tl_rise);
      end
    end
  end

  always @(dut.tl_rst_fab_n) begin
    if (armed) begin
      fab_side_changes++;
      if ($realtime != fab_rise) begin
        errors++;
        $display("CHECK FAILED: %s: tl_rst_fab_n changed to %b at %0.3f ns, %0.3f ns after the last fab_clk edge",
                 pass_name, dut.tl_rst_fab_n, $realtime, $realtime - fab_rise);
      end
    end
  end

  // Pulse each reset at 16 phases of the other clock
  initial begin
    real phase;
    int  errors_before;
    int  changes;
    repeat (8) @(posedge tl_clk);
    fab_rst_n = 1;
    tl_rst_n  = 1;
    repeat (20) @(posedge tl_clk);
    armed = 1;

    for (int p = 0; p < 16; p++) begin
      phase     = p * tl_period / 16.0;
      pass_name = $sformatf("fab_rst_n at %0.3f ns after a tl_clk edge", phase);
      errors_before    = errors;
      changes   = tl_side_changes;
      @(posedge tl_clk);
      #(phase);
      fab_rst_n = 0;
      repeat (6) @(posedge fab_clk);
      #(phase / 2.0);
      fab_rst_n = 1;
      repeat (40) @(posedge tl_clk);
      if (tl_side_changes - changes != 2) begin
        errors++;
        $display("CHECK FAILED: %s: fab_rst_tl_n changed %0d times, expected a fall and a rise", pass_name,
                 tl_side_changes - changes);
      end
      $display("%s %s", (errors == errors_before) ? "PASS" : "FAIL", pass_name);
    end

    for (int p = 0; p < 16; p++) begin
      phase     = p * fab_period / 16.0;
      pass_name = $sformatf("tl_rst_n at %0.3f ns after a fab_clk edge", phase);
      errors_before    = errors;
      changes   = fab_side_changes;
      @(posedge fab_clk);
      #(phase);
      tl_rst_n = 0;
      repeat (6) @(posedge tl_clk);
      #(phase / 2.0);
      tl_rst_n = 1;
      repeat (40) @(posedge fab_clk);
      if (fab_side_changes - changes != 2) begin
        errors++;
        $display("CHECK FAILED: %s: tl_rst_fab_n changed %0d times, expected a fall and a rise", pass_name,
                 fab_side_changes - changes);
      end
      $display("%s %s", (errors == errors_before) ? "PASS" : "FAIL", pass_name);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
