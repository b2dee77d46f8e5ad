// Natron-TL top-level testbench
`timescale 1ns / 1ps

module natron_tl_tb;
  import tlp_pkg::*;
  import natron_ref_model::*;

  // Run options
  string  test_name       = "cpu";
  int     seed            = 1;
  real    tl_period       = 1.1764;
  real    fab_period      = 1.0;
  longint watchdog_cycles = 60000;

  // Quiet points reached, for the gate wake checks of make gate-wake
  int     quiesced        = 0;

  // Clocks, resets and test pins
  logic tl_clk    = 0;
  logic fab_clk   = 0;
  logic scan_clk  = 0;
  logic tl_rst_n  = 0;
  logic fab_rst_n = 0;
  logic scan_mode = 0;
  logic scan_en   = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Data link interface
  logic         dl_rx_valid;
  logic         dl_rx_ready;
  logic [127:0] dl_rx_data;
  logic         dl_rx_sop;
  logic         dl_rx_eop;
  logic [3:0]   dl_rx_keep;
  logic         dl_tx_valid;
  logic         dl_tx_ready;
  logic [127:0] dl_tx_data;
  logic         dl_tx_sop;
  logic         dl_tx_eop;
  logic [3:0]   dl_tx_keep;
  logic         dl_fc_valid;
  logic [1:0]   dl_fc_type;
  logic [7:0]   dl_fc_hdr;
  logic [11:0]  dl_fc_data;
  logic         dl_link_up;
  logic [7:0]   dl_rxfc_ph;
  logic [11:0]  dl_rxfc_pd;
  logic [7:0]   dl_rxfc_nph;
  logic [11:0]  dl_rxfc_npd;

  // CPU slave
  logic [3:0]   s_axi_awid;
  logic [63:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock  = 0;
  logic [3:0]   s_axi_awcache = '0;
  logic [2:0]   s_axi_awprot  = '0;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [3:0]   s_axi_arid;
  logic [63:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock  = 0;
  logic [3:0]   s_axi_arcache = '0;
  logic [2:0]   s_axi_arprot  = '0;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

  // DMA master
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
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
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [3:0]   irq_intx;
  logic         irq_err;

  natron_tl dut (.*);

  link_partner u_partner (
    .clk         (tl_clk),
    .rst_n       (tl_rst_n),
    .dl_rx_valid (dl_rx_valid),
    .dl_rx_ready (dl_rx_ready),
    .dl_rx_data  (dl_rx_data),
    .dl_rx_sop   (dl_rx_sop),
    .dl_rx_eop   (dl_rx_eop),
    .dl_rx_keep  (dl_rx_keep),
    .dl_tx_valid (dl_tx_valid),
    .dl_tx_ready (dl_tx_ready),
    .dl_tx_data  (dl_tx_data),
    .dl_tx_sop   (dl_tx_sop),
    .dl_tx_eop   (dl_tx_eop),
    .dl_tx_keep  (dl_tx_keep),
    .dl_fc_valid (dl_fc_valid),
    .dl_fc_type  (dl_fc_type),
    .dl_fc_hdr   (dl_fc_hdr),
    .dl_fc_data  (dl_fc_data),
    .dl_link_up  (dl_link_up),
    .dl_rxfc_ph  (dl_rxfc_ph),
    .dl_rxfc_pd  (dl_rxfc_pd),
    .dl_rxfc_nph (dl_rxfc_nph),
    .dl_rxfc_npd (dl_rxfc_npd)
  );

  axi_cpu_master u_cpu (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  axi_memory u_mem (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awlock  (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arlock  (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  // Receive buffer capacities in credits
  localparam int RX_PH_CAP  = 32;
  localparam int RX_PD_CAP  = 128;
  localparam int RX_NPH_CAP = 32;
  localparam int RX_NPD_CAP = 2;

  // Port rules on every channel
  logic tl_armed  = 0;
  logic fab_armed = 0;

  stream_check #(.CTRL(6), .WIDTH(134), .NAME("dl_tx")) u_chk_dl_tx (
    .clk (tl_clk), .rst_n (tl_rst_n), .armed (tl_armed), .valid (dl_tx_valid), .ready (dl_tx_ready),
    .payload ({dl_tx_data, dl_tx_sop, dl_tx_eop, dl_tx_keep}),
    .control ({dl_tx_sop, dl_tx_eop, dl_tx_keep})
  );

  stream_check #(.WIDTH(1), .NAME("dl_rx"), .OUTPUT(0)) u_chk_dl_rx (
    .clk (tl_clk), .rst_n (tl_rst_n), .armed (tl_armed), .valid (dl_rx_valid), .ready (dl_rx_ready),
    .payload (1'b0),
    .control (1'b0)
  );

  stream_check #(.WIDTH(1), .NAME("s_axi AW"), .OUTPUT(0)) u_chk_s_aw (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (s_axi_awvalid), .ready (s_axi_awready),
    .payload (1'b0),
    .control (1'b0)
  );

  stream_check #(.WIDTH(1), .NAME("s_axi W"), .OUTPUT(0)) u_chk_s_w (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (s_axi_wvalid), .ready (s_axi_wready),
    .payload (1'b0),
    .control (1'b0)
  );

  stream_check #(.WIDTH(1), .NAME("s_axi AR"), .OUTPUT(0)) u_chk_s_ar (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (s_axi_arvalid), .ready (s_axi_arready),
    .payload (1'b0),
    .control (1'b0)
  );

  stream_check #(.CTRL(6), .WIDTH(6), .NAME("s_axi B")) u_chk_s_b (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (s_axi_bvalid), .ready (s_axi_bready),
    .payload ({s_axi_bid, s_axi_bresp}),
    .control ({s_axi_bid, s_axi_bresp})
  );

  stream_check #(.CTRL(7), .WIDTH(135), .NAME("s_axi R")) u_chk_s_r (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (s_axi_rvalid), .ready (s_axi_rready),
    .payload ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}),
    .control ({s_axi_rid, s_axi_rresp, s_axi_rlast})
  );

  stream_check #(.CTRL(89), .WIDTH(89), .NAME("m_axi AW")) u_chk_m_aw (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (m_axi_awvalid), .ready (m_axi_awready),
    .payload ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot}),
    .control ({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot})
  );

  stream_check #(.CTRL(17), .WIDTH(145), .NAME("m_axi W")) u_chk_m_w (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (m_axi_wvalid), .ready (m_axi_wready),
    .payload ({m_axi_wdata, m_axi_wstrb, m_axi_wlast}),
    .control ({m_axi_wstrb, m_axi_wlast})
  );

  stream_check #(.CTRL(89), .WIDTH(89), .NAME("m_axi AR")) u_chk_m_ar (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (m_axi_arvalid), .ready (m_axi_arready),
    .payload ({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot}),
    .control ({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot})
  );

  stream_check #(.WIDTH(1), .NAME("m_axi B"), .OUTPUT(0)) u_chk_m_b (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (m_axi_bvalid), .ready (m_axi_bready),
    .payload (1'b0),
    .control (1'b0)
  );

  stream_check #(.WIDTH(1), .NAME("m_axi R"), .OUTPUT(0)) u_chk_m_r (
    .clk (fab_clk), .rst_n (fab_rst_n), .armed (fab_armed), .valid (m_axi_rvalid), .ready (m_axi_rready),
    .payload (1'b0),
    .control (1'b0)
  );

  // Count cycles between rising edges so every block reads a stable value
  always @(negedge tl_clk) tl_cycle++;
  always @(negedge fab_clk) fab_cycle++;

  // Clocks
  initial begin
    automatic string s;
    if ($value$plusargs("test=%s", s)) test_name = s;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", s)) tl_period = s.atoreal();
    if ($value$plusargs("fab_period_ns=%s", s)) fab_period = s.atoreal();
    keep_going = $test$plusargs("keep_going");
    u_partner.trace = $test$plusargs("trace");
    u_partner.fab_period_ns = fab_period;
    debug_retire    = $test$plusargs("debug_retire");
    fork
      forever #(tl_period / 2.0) tl_clk = ~tl_clk;
      begin
        #(fab_period / 3.0);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none
  end

  // Watchdog
  always @(posedge tl_clk) begin
    if (tl_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d tl_clk cycles", test_name, tl_cycle));
      end_run();
    end
  end

  // Control outputs known after reset, scan outputs quiet
  always @(posedge tl_clk) begin
    if (tl_armed && tl_rst_n) begin
      if ($isunknown({dl_rx_ready, dl_tx_valid, dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd})) begin
        fail("link-side control output unknown after reset");
      end
      if (scan_out !== 8'd0) fail($sformatf("scan_out %b in functional mode", scan_out));
    end
  end

  always @(posedge fab_clk) begin
    if (fab_armed && fab_rst_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                      m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready, irq_intx, irq_err})) begin
        fail("fabric-side control output unknown after reset");
      end
    end
  end

  // Ports closed through every reset from the first cycle, and outputs at their reset values
  // Ready and valid outputs are gated by the reset inputs, so they are 0 at every edge after a reset falls,
  // and their flops stay cleared until the synchronizer releases on the second edge after the input rises.
  // Levels come from flops that the synchronized reset clears, which at power-up takes two edges. A reset
  // that falls at the very time of an edge races the sampling, so that edge is skipped. The resets start low at
  // time 0.
  localparam logic [16:0] M_AXI_FIXED = {4'd0, 3'd4, 2'b01, 1'b0, 4'b0011, 3'b010};

  realtime tl_reset_fall   = 0.0;
  realtime fab_reset_fall  = 0.0;
  realtime tl_last_edge    = -1.0;
  realtime fab_last_edge   = -1.0;
  bit      tl_was_low      = 0;
  bit      fab_was_low     = 0;
  int      tl_reset_edges  = 0;
  int      tl_open_edges   = 0;
  int      fab_reset_edges = 0;
  int      fab_open_edges  = 0;

  always @(negedge tl_rst_n) tl_reset_fall = $realtime;
  always @(negedge fab_rst_n) fab_reset_fall = $realtime;

  always @(posedge tl_clk) begin
    string when;
    bit    closed;
    when = tl_rst_n ? "in the first edges after tl_rst_n" : "while tl_rst_n is low";
    if (scan_out !== 8'd0) fail($sformatf("scan_out %b in functional mode", scan_out));
    closed = tl_rst_n ? tl_reset_edges > 0
                      : tl_was_low || (tl_reset_fall >= tl_last_edge && tl_reset_fall < $realtime);
    if (closed && (dl_rx_ready !== 1'b0 || dl_tx_valid !== 1'b0)) begin
      fail($sformatf("dl_rx_ready %b, dl_tx_valid %b %s", dl_rx_ready, dl_tx_valid, when));
    end
    if (tl_reset_edges >= 2 && tl_open_edges <= 1 && {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd} !==
        {8'(RX_PH_CAP), 12'(RX_PD_CAP), 8'(RX_NPH_CAP), 12'(RX_NPD_CAP)}) begin
      fail($sformatf("dl_rxfc %0d/%0d/%0d/%0d %s, expected the capacities", dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph,
                     dl_rxfc_npd, when));
    end

    // Count the edges of the reset and the first edges after it
    tl_last_edge = $realtime;
    tl_was_low   = !tl_rst_n;
    if (!tl_rst_n) begin
      tl_reset_edges++;
      tl_open_edges = 0;
    end else if (tl_reset_edges > 0) begin
      tl_open_edges++;
      if (tl_open_edges > 2) tl_reset_edges = 0;
    end
  end

  always @(posedge fab_clk) begin
    string when;
    bit    closed;
    when = fab_rst_n ? "in the first edges after fab_rst_n" : "while fab_rst_n is low";
    closed = fab_rst_n ? fab_reset_edges > 0
                       : fab_was_low || (fab_reset_fall >= fab_last_edge && fab_reset_fall < $realtime);
    if (closed && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                   m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready} !== '0) begin
      fail($sformatf("s_axi ready %b, valid %b, m_axi valid %b, ready %b %s",
                     {s_axi_awready, s_axi_wready, s_axi_arready}, {s_axi_bvalid, s_axi_rvalid},
                     {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid}, {m_axi_bready, m_axi_rready}, when));
    end
    if (fab_reset_edges >= 2 && fab_open_edges <= 1 && {irq_intx, irq_err} !== 5'd0) begin
      fail($sformatf("irq_intx %b, irq_err %b %s", irq_intx, irq_err, when));
    end
    if ({m_axi_awid, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot} !== M_AXI_FIXED ||
        {m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot} !== M_AXI_FIXED) begin
      fail("m_axi fixed request attributes differ from their values");
    end

    // Count the edges of the reset and the first edges after it
    fab_last_edge = $realtime;
    fab_was_low   = !fab_rst_n;
    if (!fab_rst_n) begin
      fab_reset_edges++;
      fab_open_edges = 0;
    end else if (fab_reset_edges > 0) begin
      fab_open_edges++;
      if (fab_open_edges > 2) fab_reset_edges = 0;
    end
  end

  // Receive credits never run ahead of the port's buffers, except while a TLP sent beyond them is in flight
  bit rxfc_overrun_seen = 0;
  bit overrun_in_flight = 0;
  bit rxfc_settling     = 0;

  always @(posedge tl_clk) begin
    if (!dl_link_up) rxfc_overrun_seen = 0;
    if (tl_armed && tl_rst_n && dl_link_up && u_partner.init_step < 0 && !rxfc_overrun_seen && !overrun_in_flight
        && !rxfc_settling) begin
      if (((int'(dl_rxfc_ph) - u_partner.rx_used[0]) & 8'hFF) > RX_PH_CAP ||
          ((int'(dl_rxfc_pd) - u_partner.rx_used[1]) & 12'hFFF) > RX_PD_CAP ||
          ((int'(dl_rxfc_nph) - u_partner.rx_used[2]) & 8'hFF) > RX_NPH_CAP ||
          ((int'(dl_rxfc_npd) - u_partner.rx_used[3]) & 12'hFFF) > RX_NPD_CAP) begin
        fail($sformatf("dl_rxfc %0d/%0d/%0d/%0d advertises more than the buffers hold (partner used %0d/%0d/%0d/%0d)",
                       dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd, u_partner.rx_used[0], u_partner.rx_used[1],
                       u_partner.rx_used[2], u_partner.rx_used[3]));
        rxfc_overrun_seen = 1;
      end
    end
  end

  // Nothing passes a posted write on m_axi, s_axi R and the interrupts
  typedef struct {
    logic [3:0]  id;
    logic [63:0] lo;
    logic [63:0] hi;
  } burst_range_t;

  burst_range_t aw_track[$];
  burst_range_t retire_q[$];
  logic         ar_pending = 0;
  logic [3:0]   irq_prev   = '0;
  bit           stray_ok      = 0;
  bit           intx_may_clear = 0;
  bit           debug_retire   = 0;
  longint       intx_rise_cycle [4];

  always @(posedge fab_clk) begin
    if (fab_armed && fab_rst_n) begin
      if (m_axi_awvalid && m_axi_awready) begin
        automatic burst_range_t b;
        b.id = m_axi_awid;
        b.lo = m_axi_awaddr & ~64'hF;
        b.hi = ((m_axi_awaddr & ~64'((1 << m_axi_awsize) - 1)) + 64'((int'(m_axi_awlen) + 1) << m_axi_awsize) + 64'hF) & ~64'hF;
        aw_track.push_back(b);
      end
      if (m_axi_bvalid && m_axi_bready) begin
        automatic int i;
        i = -1;
        foreach (aw_track[j]) begin
          if (i < 0 && aw_track[j].id == m_axi_bid) i = j;
        end
        if (i < 0) begin
          fail($sformatf("m_axi: B accepted for ID %h with no burst outstanding", m_axi_bid));
        end else begin
          retire_q.push_back(aw_track[i]);
          aw_track.delete(i);
        end
      end
      if (m_axi_arvalid && !ar_pending) begin
        if (debug_retire) note($sformatf("m_axi AR %h len %0d", m_axi_araddr, m_axi_arlen));
        check_dma_ar(m_axi_araddr);
      end
      if (debug_retire && m_axi_awvalid && m_axi_awready) note($sformatf("m_axi AW %h len %0d", m_axi_awaddr, m_axi_awlen));
      if (debug_retire && m_axi_bvalid && m_axi_bready) note("m_axi B");
      ar_pending = m_axi_arvalid && !m_axi_arready;
      for (int line = 0; line < 4; line++) begin
        if (irq_intx[line] !== irq_prev[line]) begin
          check_intx(line, irq_intx[line]);
        end
      end
    end else begin
      ar_pending = 0;
      aw_track.delete();
    end
    irq_prev = irq_intx;
  end

  // Apply write responses between edges, so checks at an edge see only earlier responses
  always @(negedge fab_clk) begin
    while (retire_q.size() > 0) begin
      if (debug_retire) note($sformatf("retire %h..%h, oldest posted %0d", retire_q[0].lo, retire_q[0].hi, oldest_posted()));
      if (!posted_burst_done(retire_q[0].lo, retire_q[0].hi) && !stray_ok) begin
        fail($sformatf("m_axi: write burst %h..%h matches no outstanding DMA write", retire_q[0].lo, retire_q[0].hi));
      end
      void'(retire_q.pop_front());
    end
  end

  // Check one DMA read address against the posted writes before it
  function automatic void check_dma_ar(logic [63:0] a);
    dma_request best;
    foreach (reads[t]) begin
      if (a >= (reads[t].lo & ~64'hF) && a < reads[t].hi && (best == null || reads[t].index < best.index)) begin
        if (!reads[t].ar_seen || best == null) best = reads[t];
      end
    end
    if (best == null) begin
      if (!stray_ok) fail($sformatf("m_axi: read of %h that no DMA read asked for", a));
      return;
    end
    best.ar_seen = 1;
    if (!best.attr[1] && !posted_done_before(best.index)) begin
      fail($sformatf("m_axi: read for DMA read %0d (tag %h) at %h before the responses of posted write %0d (%h..%h, next %h)",
                     best.index, best.tag, a, oldest_posted(), pend[0].lo, pend[0].hi, pend[0].next));
    end
  endfunction

  // Check one interrupt change against the messages and posted writes before it
  function automatic void check_intx(int line, logic level);
    foreach (msgs[i]) begin
      if (!msgs[i].applied && msgs[i].line == line) begin
        if (msgs[i].level != level) begin
          break;
        end
        msgs[i].applied = 1;
        if (level) intx_rise_cycle[line] = fab_cycle;
        if (!posted_done_before(msgs[i].index)) begin
          fail($sformatf("irq_intx[%0d] changed to %0d before the responses of posted write %0d sent ahead of its message",
                         line, level, oldest_posted()));
        end
        return;
      end
    end
    if (!stray_ok && !(level == 0 && intx_may_clear)) begin
      fail($sformatf("irq_intx[%0d] changed to %0d with no message asking for it", line, level));
    end
  endfunction

  // CPU read data never passes posted writes received ahead of its completion
  always @(posedge fab_clk) begin
    if (fab_armed && fab_rst_n && s_axi_rvalid && s_axi_rready) begin
      foreach (u_cpu.rd_out[i]) begin
        if (u_cpu.rd_out[i].id == s_axi_rid) begin
          automatic cpu_req r;
          automatic longint key;
          r   = u_cpu.rd_out[i];
          key = longint'(r.num) * 4096 + r.beats_seen;
          if (s_axi_rresp == RESP_OKAY && (r.target == D_MEM || r.target == D_CFG0 || r.target == D_CFG1)) begin
            if (r.target != D_MEM) key = longint'(r.num) * 4096;
            if (!cpl_index.exists(key)) begin
              if (!stray_ok) fail($sformatf("s_axi: read %0d beat %0d returned OKAY before its completion was sent", r.num, r.beats_seen));
            end else if (!posted_done_before(cpl_index[key])) begin
              fail($sformatf("s_axi: read %0d beat %0d returned before the responses of posted write %0d sent ahead of its completion",
                             r.num, r.beats_seen, oldest_posted()));
            end
          end
          break;
        end
      end
    end
  end

  // Address plan
  localparam logic [63:0] MMIO32 = 64'h0000_0000_8000_0000;
  localparam logic [63:0] MMIO64 = 64'h0000_0010_0000_0000;
  localparam logic [63:0] HOST32 = 64'h0000_0000_4000_0000;
  localparam logic [63:0] HOST64 = 64'h0000_0002_0000_0000;

  logic [63:0] host_next32 = HOST32;
  logic [63:0] host_next64 = HOST64;
  int          next_tag    = 0;

  // Fresh host addresses for one transfer, never crossing 4 KB
  function automatic logic [63:0] host_alloc(int bytes, int offset, bit wide);
    logic [63:0] a;
    a = wide ? host_next64 : host_next32;
    if (((a & 64'hFFF) + 64'(offset + bytes)) > 64'h1000) begin
      a = (a + 64'h1000) & ~64'hFFF;
    end
    a = a + 64'(offset);
    if (wide) host_next64 = (a + 64'(bytes) + 64'h3F) & ~64'h3F;
    else host_next32 = (a + 64'(bytes) + 64'h3F) & ~64'h3F;
    return a;
  endfunction

  function automatic logic [7:0] free_tag();
    for (int i = 0; i < 256; i++) begin
      logic [7:0] t;
      t = 8'(next_tag + i);
      if (!reads.exists(t)) begin
        next_tag = next_tag + i + 1;
        return t;
      end
    end
    fail("bench ran out of DMA read tags");
    return 8'd0;
  endfunction

  // DMA traffic from the link partner
  function automatic tlp dma_write(logic [63:0] a, int bytes);
    logic [7:0] data[$];
    tlp         t;
    for (int i = 0; i < bytes; i++) begin
      data.push_back(8'($urandom));
    end
    t = make_mwr(a, data, 8'd0, 3'd0);
    t.dw[1][31:16] = PARTNER_ID;
    t.expect_write = 1;
    u_partner.send(t);
    return t;
  endfunction

  function automatic tlp dma_read(logic [63:0] a, int bytes);
    logic [63:0] last;
    int          len;
    logic [3:0]  fbe;
    logic [3:0]  lbe;
    tlp          t;
    last = a + 64'(bytes) - 1;
    len  = int'(((last & ~64'h3) - (a & ~64'h3)) >> 2) + 1;
    fbe  = 4'hF << a[1:0];
    lbe  = 4'hF >> (2'd3 - last[1:0]);
    if (len == 1) begin
      fbe = fbe & lbe;
      lbe = 4'h0;
    end
    t = make_mrd(a & ~64'h3, len, fbe, lbe, PARTNER_ID, free_tag(), 3'd0);
    u_partner.send(t);
    return t;
  endfunction

  function automatic tlp send_intx(int line, bit level);
    tlp         t;
    logic [31:0] none[$];
    t = make_msg(level ? MSG_ASSERT_INTA + 8'(line) : MSG_DEASSERT_INTA + 8'(line), TYPE_MSG_LOC, none);
    u_partner.send(t);
    return t;
  endfunction

  // CPU access helpers
  task automatic cpu_wr32(logic [63:0] a, logic [31:0] v, logic [1:0] exp_resp = RESP_OKAY);
    logic [1:0] resp;
    u_cpu.write32(a, v, resp);
    if (resp != exp_resp) fail($sformatf("write of %h to %h got response %0d, expected %0d", v, a, resp, exp_resp));
  endtask

  task automatic cpu_rd32(logic [63:0] a, output logic [31:0] v);
    logic [1:0] resp;
    u_cpu.read32(a, v, resp);
  endtask

  task automatic cfg_wr(logic [11:0] off, logic [31:0] v);
    cpu_wr32(ECAM_BASE + 64'(off), v);
  endtask

  task automatic cfg_rd(logic [11:0] off, output logic [31:0] v);
    cpu_rd32(ECAM_BASE + 64'(off), v);
  endtask

  task automatic pcr_wr(logic [11:0] off, logic [31:0] v);
    cpu_wr32(64'(off), v);
  endtask

  task automatic pcr_rd(logic [11:0] off, output logic [31:0] v);
    cpu_rd32(64'(off), v);
  endtask

  function automatic cpu_req mmio_write(logic [63:0] a, logic [127:0] data[$], logic [15:0] strb[$], logic [3:0] id);
    return u_cpu.post_write(a, data, strb, 4, id);
  endfunction

  function automatic cpu_req mmio_write_random(logic [63:0] a, int beats, logic [15:0] strb, logic [3:0] id);
    logic [127:0] data[$];
    logic [15:0]  strobes[$];
    for (int b = 0; b < beats; b++) begin
      data.push_back({$urandom, $urandom, $urandom, $urandom});
      strobes.push_back(strb);
    end
    return u_cpu.post_write(a, data, strobes, 4, id);
  endfunction

  function automatic cpu_req mmio_read(logic [63:0] a, int beats, logic [3:0] id);
    return u_cpu.post_read(a, beats - 1, 4, id);
  endfunction

  // Program the port's Type 1 header and capabilities
  task automatic setup_port(int mps = 256, bit rcb128 = 0, bit ro = 0);
    cfg_wr(CFG_BUS, 32'h0004_0100);
    cfg_wr(CFG_MEM_WIN, 32'h8FF0_8000);
    cfg_wr(CFG_PREF_WIN, 32'h0FF0_0000);
    cfg_wr(CFG_PREF_BASE_UPPER, 32'h0000_0010);
    cfg_wr(CFG_PREF_LIMIT_UPPER, 32'h0000_0010);
    cfg_wr(CFG_DEV_CTRL, ((mps == 256) ? 32'h20 : 32'h00) | (ro ? 32'h10 : 32'h00));
    cfg_wr(CFG_LINK_CTRL, rcb128 ? 32'h8 : 32'h0);
    cfg_wr(AER_ROOT_CMD, 32'h7);
    cfg_wr(CFG_COMMAND, 32'h0000_0006);
  endtask

  // Check the AER registers and counters, then clear them
  task automatic check_aer(string where);
    logic [31:0] unc;
    logic [31:0] cor;
    logic [31:0] v;
    logic [31:0] mask;
    logic [31:0] known;
    known = 32'h07FF_FFF0;
    cfg_rd(AER_UNC_STATUS, unc);
    cfg_rd(AER_COR_STATUS, cor);
    if ((unc & unc_expect) != unc_expect || (unc & known & ~(unc_expect | unc_allow)) != 0) begin
      fail($sformatf("%s: AER uncorrectable status %h, expected %h (may also hold %h)", where, unc, unc_expect, unc_allow));
    end
    if ((cor & cor_expect) != cor_expect || (cor & 32'h0000_F1C1 & ~(cor_expect | cor_allow)) != 0) begin
      fail($sformatf("%s: AER correctable status %h, expected %h (may also hold %h)", where, cor, cor_expect, cor_allow));
    end

    // Check that First Error Pointer names a reported error that is still logged
    cfg_rd(AER_UNC_MASK, mask);
    cfg_rd(AER_CAP_CTRL, v);
    if ((unc & known & ~mask) != 0 && (!unc[v[4:0]] || mask[v[4:0]])) begin
      fail($sformatf("%s: First Error Pointer %0d, but the reported uncorrectable errors are %h", where, v[4:0], unc & ~mask));
    end

    pcr_rd(PCR_ECC_CORRECTED, v);
    if (v[15:0] != 16'(ecc_corrected)) fail($sformatf("%s: PCR_ECC_CORRECTED %0d, expected %0d", where, v[15:0], ecc_corrected));
    pcr_rd(PCR_ECC_UNCORRECTED, v);
    if (v[15:0] != 16'(ecc_uncorrected)) fail($sformatf("%s: PCR_ECC_UNCORRECTED %0d, expected %0d", where, v[15:0], ecc_uncorrected));
    cfg_wr(AER_UNC_STATUS, unc);
    cfg_wr(AER_COR_STATUS, cor);
    cfg_wr(AER_ROOT_STATUS, 32'h0000_007F);
    clear_aer_expect();
    note($sformatf("%s: AER %h/%h checked and cleared", where, unc, cor));
  endtask

  // irq_err follows Root Error Status under Root Error Command, or the lockstep error
  task automatic check_irq_err(bit lockstep, string where);
    logic [31:0] cmd;
    logic [31:0] status;
    bit          expect_level;
    repeat (8) @(posedge fab_clk);
    cfg_rd(AER_ROOT_CMD, cmd);
    cfg_rd(AER_ROOT_STATUS, status);
    repeat (8) @(posedge fab_clk);
    expect_level = lockstep || (cmd[0] && status[0]) || (cmd[1] && status[5]) || (cmd[2] && status[6])
                   || ((cmd[1] || cmd[2]) && status[2] && !status[5] && !status[6]);
    if (irq_err !== expect_level) begin
      fail($sformatf("%s: irq_err %b with Root Error Command %h, Status %h, lockstep %0d", where, irq_err, cmd, status, lockstep));
    end
  endtask

  // Wait until no work is left anywhere, then check the images and credits
  task automatic quiesce(string where, int max_cycles = 20000, bit credits = 1);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 24) begin
      @(posedge tl_clk);
      waited++;
      if (u_partner.rx_idle() && exp_p.size() == 0 && exp_np.size() == 0 && live_reads() == 0 && pend.size() == 0
          && u_cpu.idle() && u_mem.idle() && !u_partner.tx_in_tlp && !dl_tx_valid && all_msgs_applied()) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (waited > max_cycles) begin
        fail($sformatf("%s: still busy after %0d cycles: send queue %0d, answers %0d, expected posted %0d, non-posted %0d, DMA reads %0d, posted writes %0d, CPU idle %0d, memory idle %0d, messages applied %0d",
                       where, max_cycles, u_partner.send_q.size(), u_partner.answers.size(), exp_p.size(), exp_np.size(),
                       reads.size(), pend.size(), u_cpu.idle(), u_mem.idle(), all_msgs_applied()));
        if (exp_p.size() > 0) note($sformatf("first expected posted TLP: %s", exp_p[0].describe()));
        if (exp_np.size() > 0) note($sformatf("first expected non-posted TLP: %s", exp_np[0].describe()));
        return;
      end
    end
    quiesced++;
    drop_unsure_reads();
    check_host_memory(where);
    if (credits) check_rx_credits(where);
  endtask

  // Wait until the ECC counters hold the expected counts and dl_rxfc has been steady for 16 cycles
  task automatic settle_rx_credits(string where, int max_cycles = 2000);
    logic [31:0] corrected;
    logic [31:0] uncorrected;
    logic [39:0] credits;
    longint      start;
    int          steady;
    start = tl_cycle;

    // Poll the counters
    do begin
      pcr_rd(PCR_ECC_CORRECTED, corrected);
      pcr_rd(PCR_ECC_UNCORRECTED, uncorrected);
      if (tl_cycle - start > max_cycles) begin
        fail($sformatf("%s: ECC counters %0d/%0d after %0d cycles, expected %0d/%0d", where, corrected[15:0],
                       uncorrected[15:0], max_cycles, ecc_corrected, ecc_uncorrected));
        return;
      end
    end while (corrected[15:0] < 16'(ecc_corrected) || uncorrected[15:0] < 16'(ecc_uncorrected));

    // Wait for the credits to stop moving
    credits = {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd};
    steady  = 0;
    while (steady < 16) begin
      @(posedge tl_clk);
      if ({dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd} === credits) begin
        steady++;
      end else begin
        credits = {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd};
        steady  = 0;
      end
      if (tl_cycle - start > max_cycles) begin
        fail($sformatf("%s: dl_rxfc still changing %0d cycles after the queues went idle", where, max_cycles));
        return;
      end
    end
    note($sformatf("%s: counters and credits settled after %0d cycles", where, tl_cycle - start));
    check_rx_credits(where);
  endtask

  function automatic int live_reads();
    int n;
    n = 0;
    foreach (reads[t]) begin
      if (!reads[t].unsure && !reads[t].may_vanish && !reads[t].discarded) n++;
    end
    return n;
  endfunction

  function automatic bit all_msgs_applied();
    foreach (msgs[i]) begin
      if (!msgs[i].applied) return 0;
    end
    return 1;
  endfunction

  function automatic void check_host_memory(string where);
    int bad;
    bad = 0;
    foreach (host_mem[a]) begin
      if (!host_unsure.exists(a)) begin
        if (!u_mem.mem.exists(a)) begin
          if (bad++ < 4) fail($sformatf("%s: host byte %h never written, expected %h", where, a, host_mem[a]));
        end else if (u_mem.mem[a] !== host_mem[a]) begin
          if (bad++ < 4) fail($sformatf("%s: host byte %h is %h, expected %h", where, a, u_mem.mem[a], host_mem[a]));
        end
      end
    end
  endfunction

  function automatic void check_rx_credits(string where);
    logic [7:0]  ph;
    logic [11:0] pd;
    logic [7:0]  nph;
    logic [11:0] npd;
    ph  = 8'(RX_PH_CAP + u_partner.rx_used[0]);
    pd  = 12'(RX_PD_CAP + u_partner.rx_used[1]);
    nph = 8'(RX_NPH_CAP + u_partner.rx_used[2]);
    npd = 12'(RX_NPD_CAP + u_partner.rx_used[3]);
    if (dl_rxfc_ph !== ph || dl_rxfc_pd !== pd || dl_rxfc_nph !== nph || dl_rxfc_npd !== npd) begin
      fail($sformatf("%s: dl_rxfc %0d/%0d/%0d/%0d at rest, expected capacity plus consumed %0d/%0d/%0d/%0d",
                     where, dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd, ph, pd, nph, npd));
    end
  endfunction

  // Resets and bring-up
  task automatic wait_link_usable();
    wait (dl_link_up === 1'b1);
    link_unsure = 1;
    repeat (16) @(posedge fab_clk);
    link_usable = 1;
    link_unsure = 0;
  endtask

  task automatic bring_up(int mps = 256, bit rcb128 = 0);
    host_next32 = HOST32;
    host_next64 = HOST64;
    next_tag    = 0;
    tl_rst_n  = 0;
    fab_rst_n = 0;
    repeat (8) @(posedge tl_clk);
    #(0.3);
    fab_rst_n = 1;
    repeat (3) @(posedge tl_clk);
    #(0.1);
    tl_rst_n = 1;
    @(posedge tl_clk);
    tl_armed  = 1;
    fab_armed = 1;
    wait_link_usable();
    setup_port(mps, rcb128);
    clear_aer_expect();
    note($sformatf("bring-up done: link up, MPS %0d, RCB %0d", mps, rcb_bytes()));
  endtask

  // Forget link-side state that a tl_clk reset discards
  function automatic void on_tl_reset();
    link_usable = 0;
    link_unsure = 1;
    maybe_until = tl_cycle;
    posted_flush();
    reads.delete();
    foreach (exp_p[i]) maybe_tlps.push_back(exp_p[i]);
    foreach (exp_np[i]) maybe_tlps.push_back(exp_np[i]);
    exp_p.delete();
    exp_np.delete();
    foreach (msgs[i]) msgs[i].applied = 1;
    intx_may_clear = 1;
    foreach (u_cpu.rd_out[i]) u_cpu.rd_out[i].allow_slverr = 1;
    foreach (u_cpu.wr_out[i]) u_cpu.wr_out[i].allow_slverr = 1;
  endfunction

  // Forget fabric-side state that a fab_clk reset discards
  function automatic void on_fab_reset();
    maybe_until = tl_cycle + 6;
    foreach (u_partner.send_q[i]) u_partner.send_q[i].maybe = 1;
    cfg_written.delete();
    cpl_timeout     = 16'd1000;
    ecc_corrected   = 0;
    ecc_uncorrected = 0;
    clear_aer_expect();
    unc_allow = 32'h07FF_FFF0;
    posted_flush();
    foreach (reads[t]) begin
      reads[t].may_vanish = 1;
    end
    foreach (exp_p[i]) maybe_tlps.push_back(exp_p[i]);
    foreach (exp_np[i]) maybe_tlps.push_back(exp_np[i]);
    exp_p.delete();
    exp_np.delete();
    foreach (msgs[i]) msgs[i].applied = 1;
    intx_may_clear = 1;
  endfunction

  task automatic pulse_tl_reset(int cycles, real phase_ns);
    @(posedge fab_clk);
    #(phase_ns);
    note($sformatf("tl_rst_n asserted for %0d cycles at %0.2f ns after a fab_clk edge", cycles, phase_ns));
    tl_rst_n = 0;
    on_tl_reset();
    repeat (cycles + 1) @(posedge tl_clk);
    #(phase_ns / 2.0);
    tl_rst_n = 1;
  endtask

  task automatic pulse_fab_reset(int cycles, real phase_ns);
    @(posedge tl_clk);
    #(phase_ns);
    note($sformatf("fab_rst_n asserted for %0d cycles at %0.2f ns after a tl_clk edge", cycles, phase_ns));
    fab_rst_n = 0;
    on_fab_reset();
    repeat (cycles + 1) @(posedge fab_clk);
    #(phase_ns / 2.0);
    fab_rst_n = 1;
  endtask

  // Drop unsure DMA reads whose completions a reset took away
  function automatic void drop_unsure_reads();
    foreach (reads[t]) begin
      if (reads[t].unsure || reads[t].may_vanish) reads.delete(t);
    end
  endfunction

  task automatic end_run();
    note($sformatf("summary: dl_rx %0d TLPs, dl_tx %0d TLPs, CPU requests %0d (%0d cut by resets), DMA reads %0d in %0d completions, m_axi %0d write and %0d read bursts",
                   u_partner.rx_tlps_accepted, u_partner.tx_tlps, u_cpu.completed, u_cpu.lost, dma_reads_done, dma_completions,
                   u_mem.bursts_done, u_mem.reads_done));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", error_count);
    end
    $finish;
  endtask

  // Tests

  // Sustained 256-byte DMA writes and reads with MPS 256
  task automatic test_workload();
    int  skip;
    int  count;
    int  total;
    int  base;
    real write_cycles;
    real read_cycles;
    watchdog_cycles = 30000;
    skip  = 8;
    count = 64;
    total = skip + count + 8;
    u_mem.b_delay = 8;
    u_mem.r_delay = 12;
    bring_up(256, 0);

    // Stream posted writes at offsets 0 and 4
    note($sformatf("workload: %0d DMA writes of 256 bytes at offsets 0 and 4", total));
    base = u_partner.mwr_sop_cycles.size();
    for (int i = 0; i < total; i++) begin
      void'(dma_write(host_alloc(256, (i % 2) * 4, (i % 4) >= 2), 256));
    end
    while (u_partner.mwr_sop_cycles.size() < base + skip + count + 1) @(posedge tl_clk);
    write_cycles = real'(u_partner.mwr_sop_cycles[base + skip + count] - u_partner.mwr_sop_cycles[base + skip]) / count;
    quiesce("workload writes");

    // Stream aligned reads
    note($sformatf("workload: %0d DMA reads of 256 bytes", total));
    base = u_partner.cpld_sop_cycles.size();
    for (int i = 0; i < total; i++) begin
      void'(dma_read(host_alloc(256, 0, i % 2), 256));
    end
    while (u_partner.cpld_sop_cycles.size() < base + skip + count + 1) @(posedge tl_clk);
    read_cycles = real'(u_partner.cpld_sop_cycles[base + skip + count] - u_partner.cpld_sop_cycles[base + skip]) / count;
    quiesce("workload reads");

    // Run both directions and CPU writes together for activity
    note("workload: writes, reads and MMIO writes together");
    for (int i = 0; i < 24; i++) begin
      void'(dma_write(host_alloc(256, (i % 2) * 4, 1), 256));
      void'(dma_read(host_alloc(256, 0, 1), 256));
      if (i % 4 == 0) void'(mmio_write_random(MMIO32 + 64'(64 * i), 1, 16'hFFFF, 4'h3));
    end
    quiesce("workload mixed");
    check_aer("workload");

    $display("FIGURE dma_write_cycles %0.2f", write_cycles);
    $display("FIGURE dma_read_cycles %0.2f", read_cycles);
  endtask

  // Exhaust one class's header credits and leave one request blocked at its queue head
  task automatic block_class(int cls, output cpu_req blocked);
    int guard;
    blocked = null;
    u_partner.hold_class[cls] = 1;
    guard = 0;
    while (credit_ok(u_partner.dut_hdr[cls], u_partner.used_hdr[cls], 1, 8) && guard < 40) begin
      int tlps_before;
      tlps_before = u_partner.tx_tlps;
      case (cls)
        FC_P:  void'(mmio_write_random(MMIO32 + 64'(16 * guard), 1, 16'h000F, 4'h4));
        FC_NP: void'(u_cpu.post_read(MMIO32 + 64'(16 * guard), 0, 2, 4'h5));
        default: void'(dma_read(host_alloc(64, 0, 1), 64));
      endcase
      while (u_partner.tx_tlps == tlps_before) @(posedge tl_clk);
      guard++;
    end
    case (cls)
      FC_P:  blocked = mmio_write_random(MMIO32 + 64'h800, 1, 16'h000F, 4'h4);
      FC_NP: blocked = u_cpu.post_read(MMIO32 + 64'h800, 0, 2, 4'h5);
      default: void'(dma_read(host_alloc(64, 0, 1), 64));
    endcase
  endtask

  // Measure one class from a blocked head to its first beat on dl_tx
  task automatic measure_latency(int cls, bit busy, inout int worst);
    cpu_req blocked;
    int     waited;
    string  names [3];
    names = '{"P", "NP", "CPL"};
    block_class(cls, blocked);

    // Wait until only the blocked request is left, then let the port settle
    waited = 0;
    while (waited < 4000 && !(u_cpu.wr_out.size() + u_cpu.rd_out.size() + u_cpu.aw_q.size() + u_cpu.ar_q.size()
                             <= ((cls == FC_NP) ? 1 : 0) && u_partner.answers.size() == 0 && u_partner.rx_idle())) begin
      @(posedge tl_clk);
      waited++;
    end
    if (busy) begin
      for (int i = 0; i < 40; i++) void'(dma_write(host_alloc(256, 0, 1), 256));
      repeat (200) @(posedge tl_clk);
    end else begin
      repeat (400) @(posedge tl_clk);
    end

    // Free one header and time the first beat
    u_partner.lat_mark[cls]   = -1;
    u_partner.lat_result[cls] = -1;
    u_partner.lat_armed[cls]  = 1;
    u_partner.release_held(cls, 1, 0);
    waited = 0;
    while (u_partner.lat_result[cls] < 0 && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (u_partner.lat_result[cls] < 0) begin
      fail($sformatf("latency: blocked %s header never left after its credit came back", names[cls]));
    end else begin
      note($sformatf("latency: %s from %s port: %0d cycles", names[cls], busy ? "a busy" : "an idle", u_partner.lat_result[cls]));
      if (u_partner.lat_result[cls] > worst) worst = u_partner.lat_result[cls];
    end

    // Give back everything and drain
    u_partner.hold_class[cls] = 0;
    u_partner.release_held(cls, u_partner.held_hdr[cls], u_partner.held_data[cls]);
    quiesce($sformatf("latency %s", names[cls]));
  endtask

  task automatic test_latency();
    int worst;
    watchdog_cycles = 40000;
    worst = 0;
    u_partner.init_hdr  = '{4, 4, 4};
    u_partner.init_data = '{256, 64, 256};
    bring_up(256, 0);
    for (int busy = 0; busy < 2; busy++) begin
      for (int cls = 0; cls < 3; cls++) begin
        measure_latency(cls, busy != 0, worst);
      end
    end
    check_aer("latency");
    $display("FIGURE tx_latency_cycles %0d", worst);
  endtask

  // CPU accesses: registers, MMIO with strobes, reads, configuration, decode errors
  task automatic test_cpu();
    logic [31:0]  v;
    logic [15:0]  strobes [12];
    cpu_req       r;
    cpu_req       batch[$];
    logic [127:0] data[$];
    logic [15:0]  strb[$];
    logic [63:0]  cfg_offsets [11];
    watchdog_cycles = 40000;
    bring_up(256, 0);

    // Port control registers
    note("cpu: port control registers");
    pcr_rd(PCR_ID, v);
    pcr_rd(PCR_STATUS, v);
    if (v[3:0] != 4'b1001) fail($sformatf("PCR_STATUS %h with the link up, expected link up and usable", v));
    pcr_rd(PCR_CPL_TIMEOUT, v);
    pcr_wr(PCR_CPL_TIMEOUT, 32'd500);
    pcr_rd(PCR_CPL_TIMEOUT, v);
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    pcr_rd(PCR_ECC_INJECT, v);
    pcr_rd(PCR_LOCKSTEP_INJECT, v);

    // Own configuration space
    note("cpu: Type 1 header and capabilities");
    for (int off = 0; off < 12'h68; off += 4) begin
      cfg_rd(12'(off), v);
    end
    for (int off = 12'h100; off < 12'h138; off += 4) begin
      cfg_rd(12'(off), v);
    end

    // MMIO writes with every strobe pattern
    note("cpu: MMIO writes with sparse strobes");
    strobes = '{16'hFFFF, 16'h0F0F, 16'h5555, 16'h8001, 16'h00F0, 16'h0FF0, 16'h1FF8, 16'h0180, 16'h0000, 16'hF000,
                16'h3C3C, 16'h00FF};
    foreach (strobes[i]) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'(16 * i), 1, strobes[i], 4'(i)));
      batch.push_back(mmio_write_random(MMIO64 + 64'h100 + 64'(16 * i), 1, strobes[i], 4'(i)));
    end
    batch.push_back(mmio_write_random(MMIO32 + 64'h1000, 4, 16'hFFFF, 4'h2));
    batch.push_back(mmio_write_random(MMIO64 + 64'h2000, 16, 16'hFFFF, 4'h3));
    batch.push_back(mmio_write_random(MMIO32 + 64'h3000, 8, 16'hFFFF, 4'h4));
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();

    // Reads back, full and narrow
    note("cpu: MMIO reads");
    for (int i = 0; i < 12; i++) begin
      batch.push_back(mmio_read(MMIO32 + 64'(16 * i), 1, 4'(i)));
      batch.push_back(mmio_read(MMIO64 + 64'h100 + 64'(16 * i), 1, 4'(i)));
    end
    batch.push_back(mmio_read(MMIO32 + 64'h1000, 4, 4'h5));
    batch.push_back(mmio_read(MMIO64 + 64'h2000, 16, 4'h6));
    batch.push_back(mmio_read(MMIO32 + 64'h3000, 8, 4'h7));
    batch.push_back(mmio_read(MMIO32 + 64'h4000, 5, 4'h8));
    batch.push_back(u_cpu.post_read(MMIO32 + 64'h24, 0, 2, 4'h9));
    batch.push_back(u_cpu.post_read(MMIO32 + 64'h33, 0, 0, 4'h9));
    batch.push_back(u_cpu.post_read(MMIO32 + 64'h48, 0, 3, 4'h9));
    batch.push_back(u_cpu.post_read(MMIO64 + 64'h1002, 0, 1, 4'h9));
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();

    // Configuration requests below the port
    note("cpu: configuration type 0 and type 1");
    cpu_wr32(ECAM_BASE + 64'h0010_0010, 32'h1234_5678);
    cpu_wr32(ECAM_BASE + 64'h0010_1014, 32'h0BAD_F00D);
    cpu_wr32(ECAM_BASE + 64'h0021_0104, 32'hCAFE_0001);
    cpu_wr32(ECAM_BASE + 64'h0040_0008, 32'h5555_AAAA);
    cpu_wr32(ECAM_BASE + 64'h0010_8000, 32'hFFFF_0000);
    cpu_wr32(ECAM_BASE + 64'h0050_0000, 32'hFFFF_0000);
    cpu_wr32(ECAM_BASE + 64'h0000_8000, 32'hFFFF_0000);
    data.push_back(128'h0000_0000_00AB_0000_0000_0000_0000_0000);
    strb.push_back(16'h0400);
    r = u_cpu.post_write(ECAM_BASE + 64'h0010_0018, data, strb, 2, 4'h1);
    u_cpu.wait_done(r);
    cfg_offsets = '{64'h0010_0000, 64'h0010_0010, 64'h0010_1014, 64'h0010_0018, 64'h0021_0104, 64'h0040_0008,
                    64'h0010_8000, 64'h0050_0000, 64'h0000_8000, 64'h0030_0FFC, 64'h0000_1000};
    foreach (cfg_offsets[i]) begin
      batch.push_back(u_cpu.post_read(ECAM_BASE + cfg_offsets[i], 0, 2, 4'hA));
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();

    // Register and configuration accesses wider than a DW end with SLVERR
    note("cpu: wide register and configuration accesses");
    batch.push_back(u_cpu.post_read(64'(PCR_ID), 0, 3, 4'hB));
    batch.push_back(u_cpu.post_read(ECAM_BASE, 1, 2, 4'hB));
    batch.push_back(u_cpu.post_read(ECAM_BASE + 64'h0010_0002, 0, 2, 4'hB));
    data.delete();
    strb.delete();
    data.push_back('1);
    strb.push_back(16'h00FF);
    batch.push_back(u_cpu.post_write(ECAM_BASE + 64'h18, data, strb, 3, 4'hB));
    batch.push_back(u_cpu.post_write(64'(PCR_CPL_TIMEOUT), data, strb, 4, 4'hB));
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();

    // Addresses outside every window, and with Memory Space Enable off
    note("cpu: decode errors");
    cpu_wr32(64'h0000_0000_9000_0000, 32'h1, RESP_DECERR);
    cpu_wr32(64'h0000_0020_0000_0000, 32'h1, RESP_DECERR);
    cpu_wr32(64'h0000_0000_2000_0000, 32'h1, RESP_DECERR);
    batch.push_back(mmio_read(64'h0000_0000_9000_0000, 2, 4'h1));
    batch.push_back(mmio_read(64'h0000_0011_0000_0000, 1, 4'h1));
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();
    cfg_wr(CFG_COMMAND, 32'h0000_0004);
    cpu_wr32(MMIO32, 32'h1, RESP_DECERR);
    r = mmio_read(MMIO32, 1, 4'h1);
    u_cpu.wait_done(r);
    cfg_wr(CFG_COMMAND, 32'h0000_0006);

    // Many requests outstanding behind slow completions
    note("cpu: queues full behind slow completions");
    u_partner.cpl_delay = 60;
    u_cpu.gap_pct    = 20;
    u_cpu.rready_pct = 70;
    u_cpu.bready_pct = 70;
    for (int i = 0; i < 16; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'h5000 + 64'(64 * i), 2, 16'hFFFF, 4'(i)));
      batch.push_back(mmio_read(MMIO32 + 64'h6000 + 64'(64 * i), 4, 4'(i)));
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();
    for (int i = 0; i < 16; i++) begin
      batch.push_back(mmio_read(MMIO32 + 64'h5000 + 64'(64 * i), 2, 4'(i)));
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();
    u_partner.cpl_delay = 8;
    u_cpu.gap_pct    = 0;
    u_cpu.rready_pct = 100;
    u_cpu.bready_pct = 100;

    quiesce("cpu");
    check_aer("cpu");
    check_irq_err(0, "cpu");
  endtask

  // DMA writes and reads at every alignment, with RCB 64 and 128 and MPS 128 and 256
  task automatic test_dma();
    int          offsets [12];
    int          sizes [12];
    logic [63:0] written [$];
    int          written_size [$];
    watchdog_cycles = 50000;
    bring_up(256, 0);

    // Writes at every offset and size
    note("dma: writes at every alignment");
    offsets = '{0, 1, 2, 3, 4, 12, 0, 8, 0, 60, 0, 6};
    sizes   = '{4, 1, 2, 5, 256, 8, 256, 100, 64, 200, 16, 250};
    for (int i = 0; i < 12; i++) begin
      logic [63:0] a;
      a = host_alloc(sizes[i], offsets[i], i % 2);
      void'(dma_write(a, sizes[i]));
      written.push_back(a);
      written_size.push_back(sizes[i]);
    end
    quiesce("dma writes");

    // Reads at RCB 64, and reads of what was written
    note("dma: reads with RCB 64");
    void'(dma_read(host_alloc(512, 0, 1), 512));
    void'(dma_read(host_alloc(512, 0, 0), 512));
    void'(dma_read(host_alloc(300, 52, 1), 300));
    void'(dma_read(host_alloc(4, 4, 1), 4));
    void'(dma_read(host_alloc(1, 1, 1), 1));
    void'(dma_read(host_alloc(10, 3, 0), 10));
    void'(dma_read(host_alloc(128, 64, 1), 128));
    void'(dma_read(host_alloc(260, 124, 1), 260));
    foreach (written[i]) void'(dma_read(written[i], written_size[i]));
    quiesce("dma reads RCB 64");

    // Reads with RCB 128
    note("dma: reads with RCB 128");
    cfg_wr(CFG_LINK_CTRL, 32'h8);
    void'(dma_read(host_alloc(512, 0, 1), 512));
    void'(dma_read(host_alloc(300, 52, 1), 300));
    void'(dma_read(host_alloc(400, 68, 0), 400));
    void'(dma_read(host_alloc(256, 128, 1), 256));
    quiesce("dma reads RCB 128");

    // MPS 128
    note("dma: MPS 128");
    cfg_wr(CFG_DEV_CTRL, 32'h0);
    cfg_wr(CFG_LINK_CTRL, 32'h0);
    void'(dma_write(host_alloc(128, 0, 1), 128));
    void'(dma_write(host_alloc(124, 4, 1), 124));
    void'(dma_read(host_alloc(512, 0, 1), 512));
    void'(dma_read(host_alloc(200, 36, 1), 200));
    quiesce("dma MPS 128");
    cfg_wr(CFG_DEV_CTRL, 32'h20);

    // Backpressure on every side
    note("dma: writes and reads under backpressure");
    u_partner.tx_ready_pct = 60;
    u_partner.rx_gap_pct   = 20;
    u_mem.aw_ready_pct = 60;
    u_mem.w_ready_pct  = 70;
    u_mem.ar_ready_pct = 50;
    u_mem.r_gap_pct    = 30;
    u_mem.b_delay      = 30;
    u_mem.r_delay      = 40;
    for (int i = 0; i < 30; i++) begin
      int size;
      int offset;
      offset = $urandom_range(63);
      size   = 1 + $urandom_range(255 - offset % 4);
      void'(dma_write(host_alloc(size, offset, i % 2), size));
      size   = 1 + $urandom_range(511);
      offset = $urandom_range(127);
      void'(dma_read(host_alloc(size, offset, i % 3 != 0), size));
    end
    quiesce("dma backpressure", 40000);
    check_aer("dma");
  endtask

  // DMA writes and reads with each address bit set alone, in 3DW and 4DW headers, under the backpressure that
  // test_dma leaves
  // Addresses from host_alloc stay below bit 31 of the low DW and set only bit 33 of the high DW.
  task automatic dma_address_bits();
    logic [63:0] addrs[$];
    watchdog_cycles = tl_cycle + 30000;

    // Set each bit of the low DW alone in 3DW headers, then with bit 32 in 4DW headers, then each upper bit
    for (int k = 2; k < 32; k++) begin
      addrs.push_back(64'd1 << k);
    end
    for (int k = 2; k < 32; k++) begin
      addrs.push_back((64'd1 << 32) | (64'd1 << k));
    end
    for (int k = 32; k < 64; k++) begin
      addrs.push_back(64'd1 << k);
    end

    // Write 4 bytes at each address, then read each back
    note($sformatf("dma: 4-byte writes at %0d addresses with one address bit set in each DW", addrs.size()));
    foreach (addrs[i]) void'(dma_write(addrs[i], 4));
    quiesce("dma address bits, writes");
    note($sformatf("dma: 4-byte reads of the same %0d addresses", addrs.size()));
    foreach (addrs[i]) void'(dma_read(addrs[i], 4));
    quiesce("dma address bits, reads");
    check_aer("dma address bits");
  endtask

  // Message retirement and the other passing rules
  task automatic test_ordering();
    logic [63:0] area;
    cpu_req      r;
    int          waited;
    int          np_before;
    watchdog_cycles = 40000;
    bring_up(256, 0);

    // Send W1 to W8, Assert_INTA and a 512-byte read, holding the eighth response 200 cycles
    note("ordering: eight writes, Assert_INTA and a 512-byte read, eighth response held");
    area = host_alloc(512, 0, 1);
    u_mem.slow_lo    = area + 64'(7 * 64);
    u_mem.slow_hi    = area + 64'(8 * 64);
    u_mem.slow_delay = 200;
    u_mem.slow_b_cycle = -1;
    for (int i = 0; i < 8; i++) begin
      void'(dma_write(area + 64'(64 * i), 64));
    end
    void'(send_intx(0, 1));
    void'(dma_read(area, 512));
    waited = 0;
    while (irq_intx[0] !== 1'b1 && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
    @(negedge fab_clk);
    if (irq_intx[0] !== 1'b1) begin
      fail("ordering: irq_intx[0] never rose");
    end else if (u_mem.slow_b_cycle < 0 || intx_rise_cycle[0] <= u_mem.slow_b_cycle) begin
      fail($sformatf("ordering: irq_intx[0] rose at fab cycle %0d, eighth write response at %0d", intx_rise_cycle[0], u_mem.slow_b_cycle));
    end
    quiesce("ordering O1");
    u_mem.slow_delay = 0;
    void'(send_intx(0, 0));
    quiesce("ordering INTA off");

    // Every INTx line up and down behind slow writes
    note("ordering: INTB to INTD behind slow writes");
    u_mem.b_delay = 60;
    for (int line = 1; line < 4; line++) begin
      void'(dma_write(host_alloc(128, 0, 1), 128));
      void'(send_intx(line, 1));
    end
    quiesce("ordering INTx on");
    if (irq_intx !== 4'b1110) fail($sformatf("ordering: irq_intx %b, expected 1110", irq_intx));
    for (int line = 1; line < 4; line++) begin
      void'(dma_write(host_alloc(64, 0, 0), 64));
      void'(send_intx(line, 0));
    end
    quiesce("ordering INTx off");
    if (irq_intx !== 4'b0000) fail($sformatf("ordering: irq_intx %b, expected 0000", irq_intx));

    // A CPU read completion behind a slow posted write
    note("ordering: CPU read completion behind a held write");
    u_mem.b_delay    = 4;
    u_partner.cpl_delay = 60;
    np_before = u_partner.np_seen;
    r = mmio_read(MMIO32 + 64'h100, 2, 4'h3);
    while (u_partner.np_seen == np_before) @(posedge tl_clk);
    area = host_alloc(256, 0, 1);
    u_mem.slow_lo    = area;
    u_mem.slow_hi    = area + 64'd256;
    u_mem.slow_delay = 300;
    u_mem.slow_b_cycle = -1;
    void'(dma_write(area, 256));
    u_cpu.wait_done(r);
    if (u_mem.slow_b_cycle < 0 || r.done_cycle <= u_mem.slow_b_cycle) begin
      fail($sformatf("ordering: CPU read ended at fab cycle %0d, before the held write response at %0d", r.done_cycle, u_mem.slow_b_cycle));
    end
    quiesce("ordering CPU read");
    u_mem.slow_delay    = 0;
    u_partner.cpl_delay = 8;

    // An error message behind held writes
    note("ordering: ERR_NONFATAL behind held writes");
    u_mem.b_delay = 120;
    void'(dma_write(host_alloc(256, 0, 1), 256));
    begin
      tlp          t;
      logic [31:0] none[$];
      t = make_msg(MSG_ERR_NONFATAL, TYPE_MSG_RC, none);
      u_partner.send(t);
    end
    repeat (40) @(posedge fab_clk);
    if (irq_err !== 1'b0) fail("ordering: irq_err rose before the earlier write had its response");
    quiesce("ordering ERR_NONFATAL");
    u_mem.b_delay = 4;
    check_irq_err(0, "ordering ERR_NONFATAL");
    check_aer("ordering");
    check_irq_err(0, "ordering after clear");
  endtask

  // Credits of dropped TLPs come back, and the counters wrap
  task automatic test_credits();
    tlp          t;
    logic [31:0] none[$];
    logic [31:0] data[$];
    logic [63:0] a;
    int          accepted;
    watchdog_cycles = 60000;
    u_partner.init_hdr  = '{32, 32, 16};
    u_partner.init_data = '{1024, 64, 128};
    bring_up(256, 0);

    // Reads answered with UR, three times the header credits
    note("credits: 96 reads answered with UR");
    cfg_wr(CFG_COMMAND, 32'h0000_0002);
    for (int i = 0; i < 96; i++) begin
      t = dma_read(host_alloc(64, 0, 1), 64);
      t.expect_ur = 1;
    end
    unc_expect[UNC_UNSUPPORTED] = 1;
    quiesce("credits UR reads");
    cfg_wr(CFG_COMMAND, 32'h0000_0006);

    // Unsupported messages, three times the header credits
    note("credits: 96 unsupported messages");
    for (int i = 0; i < 96; i++) begin
      t = make_msg(8'h55, TYPE_MSG_LOC, none);
      t.expect_drop = 1;
      u_partner.send(t);
    end
    quiesce("credits messages");
    check_aer("credits unsupported");

    // Fabric reset with 40 rows queued
    note("credits: fabric reset with 40 payload rows queued");
    u_mem.stall_aw = 1;
    accepted = u_partner.rx_tlps_accepted;
    void'(dma_write(host_alloc(256, 0, 1), 256));
    void'(dma_write(host_alloc(256, 0, 1), 256));
    void'(dma_write(host_alloc(128, 0, 1), 128));
    while (u_partner.rx_tlps_accepted < accepted + 3) @(posedge tl_clk);
    repeat (100) @(posedge tl_clk);
    stray_ok = 1;
    pulse_fab_reset(8, 0.37);
    u_mem.stall_aw = 0;
    repeat (20) @(posedge fab_clk);
    setup_port(256, 0);
    quiesce("credits after fabric reset");
    stray_ok = 0;
    check_aer("credits after fabric reset");

    // A write and a read still complete
    a = host_alloc(256, 0, 1);
    void'(dma_write(a, 256));
    void'(dma_read(a, 256));
    quiesce("credits write and read");

    // Wrap every counter
    note("credits: 300 writes, reads and MMIO writes to wrap the counters");
    for (int i = 0; i < 300; i++) begin
      void'(dma_write(host_alloc(256, 0, i % 2), 256));
      void'(dma_read(host_alloc(64, 0, 1), 64));
      void'(mmio_write_random(MMIO32 + 64'(16 * (i % 256)), 1, 16'h00FF, 4'h1));
      if (i % 20 == 19) begin
        while (u_partner.send_q.size() > 20) @(posedge tl_clk);
      end
    end
    quiesce("credits wrap", 40000);
    check_aer("credits");
  endtask

  // Wait until the partner holds its next TLP back for credit and dl_rxfc has been steady for 64 cycles
  task automatic wait_partner_blocked(string where);
    logic [39:0] credits;
    int          steady;
    int          waited;
    credits = {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd};
    steady  = 0;
    waited  = 0;
    while (steady < 64) begin
      @(posedge tl_clk);
      waited++;
      if (u_partner.send_q.size() > 0 && !u_partner.cur_busy && u_partner.pick() < 0
          && {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd} === credits) begin
        steady++;
      end else begin
        credits = {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd};
        steady  = 0;
      end
      if (waited > 4000) begin
        fail($sformatf("%s: the partner was not held back by the port's credits after %0d cycles", where, waited));
        return;
      end
    end
  endtask

  // Credits that the port still offers the partner: PH, PD, NPH, NPD
  function automatic void rx_room(output int room [4]);
    room[0] = (int'(dl_rxfc_ph) - u_partner.rx_used[0]) & 8'hFF;
    room[1] = (int'(dl_rxfc_pd) - u_partner.rx_used[1]) & 12'hFFF;
    room[2] = (int'(dl_rxfc_nph) - u_partner.rx_used[2]) & 8'hFF;
    room[3] = (int'(dl_rxfc_npd) - u_partner.rx_used[3]) & 12'hFFF;
  endfunction

  // Send the partner's next TLP beyond its header or its data credits, with the receive side held, and
  // check that it is counted as received without taking or giving back any room
  task automatic send_overrun(string where, bit header_short, output tlp t);
    int room_before [4];
    int room_after  [4];
    int base;
    int waited;
    wait_partner_blocked(where);
    t = u_partner.send_q[0];
    if (t.fc_class() == FC_P) t.expect_write = 0;
    else t.expect_drop = 1;
    rx_room(room_before);
    note($sformatf("%s: room %0d/%0d/%0d/%0d, sending %s beyond it", where, room_before[0], room_before[1],
                   room_before[2], room_before[3], t.describe()));
    base = (t.fc_class() == FC_P) ? 0 : 2;
    if ((room_before[base] < 1) != header_short || (room_before[base + 1] < t.data_credits()) == header_short) begin
      fail($sformatf("%s: the TLP is not short of %s credit alone", where, header_short ? "header" : "data"));
    end
    overrun_in_flight      = 1;
    u_partner.overrun_left = 1;

    // Wait for the TLP to leave the partner, then for the credits to settle
    waited = 0;
    while ((u_partner.overrun_left > 0 || u_partner.cur_busy) && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (t.index < 0) fail($sformatf("%s: the TLP meant to overrun the credits was not sent", where));
    repeat (32) @(posedge tl_clk);
    wait_rxfc_steady(where);
    overrun_in_flight = 0;
    rx_room(room_after);
    if (room_after != room_before) begin
      fail($sformatf("%s: room %0d/%0d/%0d/%0d after the dropped TLP, expected %0d/%0d/%0d/%0d unchanged", where,
                     room_after[0], room_after[1], room_after[2], room_after[3],
                     room_before[0], room_before[1], room_before[2], room_before[3]));
    end
  endtask

  // Check Receiver Overflow in AER, the Root Error Status it gives and irq_err, then clear them
  task automatic check_overflow_report(string where, bit masked, bit fatal);
    logic [31:0] v;
    logic [6:0]  root_expect;
    repeat (16) @(posedge fab_clk);
    cfg_rd(AER_UNC_STATUS, v);
    if (!v[UNC_RX_OVERFLOW] || v[UNC_MALFORMED]) begin
      fail($sformatf("%s: AER uncorrectable status %h, expected Receiver Overflow (bit %0d) and no malformed TLP",
                     where, v, UNC_RX_OVERFLOW));
    end
    if (!masked) begin
      cfg_rd(AER_CAP_CTRL, v);
      if (v[4:0] != 5'(UNC_RX_OVERFLOW)) fail($sformatf("%s: First Error Pointer %0d, expected %0d", where, v[4:0], UNC_RX_OVERFLOW));
    end
    root_expect = masked ? 7'h00 : (fatal ? 7'h54 : 7'h24);
    cfg_rd(AER_ROOT_STATUS, v);
    if (v[6:0] != root_expect) fail($sformatf("%s: Root Error Status %h, expected %h", where, v[6:0], root_expect));
    repeat (8) @(posedge fab_clk);
    if (irq_err !== !masked) fail($sformatf("%s: irq_err %b, expected %b", where, irq_err, !masked));
    unc_expect[UNC_RX_OVERFLOW] = 1;
    check_aer(where);
    repeat (8) @(posedge fab_clk);
    if (irq_err !== 1'b0) fail($sformatf("%s: irq_err %b after Root Error Status was cleared", where, irq_err));
  endtask

  // Check that no byte of a dropped write reached host memory
  function automatic void check_not_written(tlp t, string where);
    for (int b = 0; b < 4 * t.length(); b++) begin
      if (u_mem.mem.exists(t.addr() + 64'(b))) begin
        fail($sformatf("%s: host byte %h written by the dropped %s", where, t.addr() + 64'(b), t.describe()));
        return;
      end
    end
  endfunction

  // A posted write and a read beyond the header credits and a write beyond the data credits are dropped
  // and reported as Receiver Overflow
  task automatic test_rx_overflow();
    tlp          t;
    logic [63:0] a;
    int          reads_before;

    // Posted header credits, with the error fatal as after reset
    note("credits: posted write beyond the header credits");
    u_mem.stall_aw = 1;
    for (int i = 0; i < 64; i++) void'(dma_write(host_alloc(16, 0, 1), 16));
    send_overrun("overflow posted header", 1, t);
    check_overflow_report("overflow posted header", 0, 1);
    u_mem.stall_aw = 0;
    quiesce("overflow posted header");
    check_not_written(t, "overflow posted header");

    // Non-posted header credits, held behind a posted write, with the error non-fatal
    note("credits: read beyond the header credits");
    cfg_wr(AER_UNC_SEV, 32'h0044_0000);
    reads_before = dma_reads_done;
    u_mem.stall_aw = 1;
    void'(dma_write(host_alloc(64, 0, 1), 64));
    for (int i = 0; i < 48; i++) void'(dma_read(host_alloc(16, 0, 1), 16));
    send_overrun("overflow non-posted header", 1, t);
    check_overflow_report("overflow non-posted header", 0, 0);
    u_mem.stall_aw = 0;
    quiesce("overflow non-posted header");
    if (dma_reads_done - reads_before != 47) begin
      fail($sformatf("overflow non-posted header: %0d reads completed, expected 47", dma_reads_done - reads_before));
    end

    // Posted data credits, with the error masked
    note("credits: posted write beyond the data credits");
    cfg_wr(AER_UNC_MASK, 32'h0042_0000);
    u_mem.stall_aw = 1;
    void'(dma_write(host_alloc(64, 0, 1), 64));
    for (int i = 0; i < 16; i++) void'(dma_write(host_alloc(256, 0, 1), 256));
    send_overrun("overflow posted data", 0, t);
    check_overflow_report("overflow posted data", 1, 1);
    u_mem.stall_aw = 0;
    quiesce("overflow posted data");
    check_not_written(t, "overflow posted data");
    cfg_wr(AER_UNC_MASK, 32'h0040_0000);
    cfg_wr(AER_UNC_SEV, 32'h0046_0000);

    // A write and a read still complete
    a = host_alloc(256, 0, 1);
    void'(dma_write(a, 256));
    void'(dma_read(a, 256));
    quiesce("overflow write and read");
    check_aer("overflow");
  endtask

  // Non-posted data credits left to the partner, after every earlier TLP has settled
  task automatic check_npd_room(string where, int expected);
    int room [4];
    int waited;
    waited = 0;
    while ((u_partner.send_q.size() > 0 || u_partner.cur_busy) && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (32) @(posedge tl_clk);
    wait_rxfc_steady(where);
    rx_room(room);
    if (room[3] != expected) begin
      fail($sformatf("%s: dl_rxfc_npd %0d leaves %0d non-posted data credits, expected %0d", where, dl_rxfc_npd,
                     room[3], expected));
    end else begin
      note($sformatf("%s: dl_rxfc_npd %0d leaves %0d non-posted data credits", where, dl_rxfc_npd, room[3]));
    end
  endtask

  // Wait for a number of completions on dl_tx since a count
  task automatic wait_completions(string where, int base, int count);
    int waited;
    waited = 0;
    while (u_partner.cpl_seen < base + count && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (u_partner.cpl_seen != base + count) begin
      fail($sformatf("%s: %0d completions on dl_tx, expected %0d", where, u_partner.cpl_seen - base, count));
    end
  endtask

  // Let the partner send one non-posted request beyond its credits
  tlp np_beyond;

  task automatic send_np_beyond(tlp t, int settle);
    t.expect_drop          = 1;
    np_beyond              = t;
    overrun_in_flight      = 1;
    u_partner.overrun_left = 1;
    u_partner.send(t);
    repeat (settle) @(posedge tl_clk);
  endtask

  // Wait until the port has taken it
  task automatic wait_np_beyond(string where);
    int waited;
    waited = 0;
    while ((np_beyond.index < 0 || u_partner.cur_busy) && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    u_partner.overrun_left = 0;
    if (np_beyond.index < 0 || u_partner.cur_busy) begin
      fail($sformatf("%s: %s beyond the credits not taken after %0d cycles", where, np_beyond.describe(), waited));
    end
  endtask

  // IOWr and CfgWr beyond the 2 non-posted data credits, while the UR completions of two within them wait for
  // completion credit
  // The data credits stay occupied until no UR completion is left, so both later requests are dropped.
  task automatic test_np_data_credits();
    tlp          t;
    logic [31:0] none[$];
    logic [31:0] one[$];
    int          spare;
    int          seen;
    string       where;
    where = "credits non-posted data";
    one.push_back(32'h0D0C_0B0A);
    note($sformatf("%s: IOWr and CfgWr beyond the 2 data credits", where));
    if (u_partner.inf_hdr[FC_CPL]) begin
      fail($sformatf("%s: completion credits are infinite, so no UR completion can be held", where));
      return;
    end

    // Spend the completion header credits on UR completions, and keep every one that the partner frees
    u_partner.hold_class[FC_CPL] = 1;
    spare = (u_partner.dut_hdr[FC_CPL] - u_partner.used_hdr[FC_CPL]) & 8'hFF;
    seen  = u_partner.cpl_seen;
    for (int i = 0; i < spare; i++) begin
      t = make_np(FMT_3DW, TYPE_IO, 32'h0000_4000 + 32'(4 * i), free_tag(), none);
      expect_ur_completion(t);
      u_partner.send(t);
    end
    wait_completions(where, seen, spare);
    repeat (64) @(posedge tl_clk);
    if (credit_ok(u_partner.dut_hdr[FC_CPL], u_partner.used_hdr[FC_CPL], 1, 8)) begin
      fail($sformatf("%s: completion header credit left after %0d UR completions", where, spare));
    end

    // Send an IOWr and a CfgWr within the data credits, whose UR completions wait
    seen = u_partner.cpl_seen;
    t = make_np(FMT_3DW_DATA, TYPE_IO, 32'h0000_4800, free_tag(), one);
    expect_ur_completion(t);
    u_partner.send(t);
    t = make_np(FMT_3DW_DATA, TYPE_CFG0, 32'h0100_0040, free_tag(), one);
    expect_ur_completion(t);
    u_partner.send(t);
    check_npd_room({where, ", two UR completions waiting"}, 0);
    unc_expect[UNC_UNSUPPORTED] = 1;
    check_aer({where, " within the credits"});

    // Send an IOWr beyond them, then let one UR completion leave
    // The holding stage may be full with two UR completions, so the IOWr may be taken only once one has left.
    // The other still waits, so both data credits stay occupied and the IOWr is dropped.
    send_np_beyond(make_np(FMT_3DW_DATA, TYPE_IO, 32'h0000_4810, free_tag(), one), 300);
    u_partner.release_held(FC_CPL, 1, 0);
    wait_np_beyond(where);
    wait_completions({where, ", one completion credit"}, seen, 1);
    check_npd_room({where, ", IOWr dropped, one UR completion waiting"}, 0);
    overrun_in_flight = 0;
    check_overflow_report({where, " IOWr"}, 0, 1);

    // Send a CfgWr beyond them while the last UR completion waits
    send_np_beyond(make_np(FMT_3DW_DATA, TYPE_CFG1, 32'h0200_0040, free_tag(), one), 0);
    wait_np_beyond(where);
    check_npd_room({where, ", CfgWr dropped, one UR completion waiting"}, 0);
    overrun_in_flight = 0;
    check_overflow_report({where, " CfgWr"}, 0, 1);

    // Let the last UR completion leave: both data credits come back
    u_partner.hold_class[FC_CPL] = 0;
    u_partner.release_held(FC_CPL, u_partner.held_hdr[FC_CPL], u_partner.held_data[FC_CPL]);
    wait_completions({where, ", credits returned"}, seen, 2);
    check_npd_room({where, ", no UR completion left"}, 2);

    // Check that requests within the credits are answered again
    for (int i = 0; i < 2; i++) begin
      t = make_np(FMT_3DW_DATA, i ? TYPE_CFG1 : TYPE_IO, i ? 32'h0200_0080 : 32'h0000_4820, free_tag(), one);
      expect_ur_completion(t);
      u_partner.send(t);
    end
    unc_expect[UNC_UNSUPPORTED] = 1;
    quiesce({where, " after"});
    check_aer(where);
  endtask

  // A UR completion leaves after every MMIO write acknowledged before its request arrived, also while those
  // writes wait for posted credit with the write pointer of the MMIO write queue wrapped below its read pointer
  // Two passes hold the queue at pointer phases two entries apart, so that one of them wraps.
  task automatic test_ur_behind_mmio();
    cpu_req      held[$];
    tlp          t;
    logic [31:0] none[$];
    string       where;
    int          first;
    int          spare;
    int          pad;
    int          acked;
    int          base;
    int          sent;
    int          cpl_before;
    int          waited;
    where = "credits UR behind held MMIO writes";
    if (u_partner.inf_hdr[FC_P]) begin
      fail($sformatf("%s: posted credits are infinite, so no MMIO write can be held", where));
      return;
    end
    first = 0;
    for (int pass = 0; pass < 2; pass++) begin
      note($sformatf("%s: pass %0d", where, pass));

      // Hold the partner's posted returns and spend the credit left, two entries further on in the second pass
      u_partner.hold_class[FC_P] = 1;
      spare = (u_partner.dut_hdr[FC_P] - u_partner.used_hdr[FC_P]) & 8'hFF;
      pad   = 0;
      if (pass > 0) pad = (((first + 2 - u_partner.posted_seen - spare) % 4) + 4) % 4;
      if (pad > 0) u_partner.release_held(FC_P, pad, pad);
      base = u_partner.posted_seen + spare + pad;
      held.delete();
      for (int i = 0; i < spare + pad; i++) begin
        held.push_back(mmio_write_random(MMIO32 + 64'h8000 + 64'(16 * (i % 64)), 1, 16'hFFFF, 4'h1));
      end
      foreach (held[i]) u_cpu.wait_done(held[i]);
      waited = 0;
      while (u_partner.posted_seen < base && waited < 4000) begin
        @(posedge tl_clk);
        waited++;
      end
      if (pass == 0) first = base;

      // Queue eight writes behind the spent credit
      held.delete();
      for (int i = 0; i < 8; i++) begin
        held.push_back(mmio_write_random(MMIO32 + 64'h8800 + 64'(16 * i), 1, 16'hFFFF, 4'h1));
      end
      repeat (1000) @(posedge fab_clk);
      acked = 0;
      foreach (held[i]) acked += int'(held[i].done);
      if (u_partner.posted_seen != base || acked < 2) begin
        fail($sformatf("%s: %0d MMIO writes sent without credit and %0d acknowledged, expected none and at least 2",
                       where, u_partner.posted_seen - base, acked));
      end

      // Send an IORd, whose UR completion must wait for the acknowledged writes
      t = make_np(FMT_3DW, TYPE_IO, 32'h0000_5000 + 32'(16 * pass), free_tag(), none);
      expect_ur_completion(t);
      reads[t.tag()].sent_time = $realtime;
      cpl_before = u_partner.cpl_seen;
      u_partner.send(t);
      waited = 0;
      while ((t.index < 0 || u_partner.cur_busy) && waited < 2000) begin
        @(posedge tl_clk);
        waited++;
      end
      repeat (200) @(posedge tl_clk);

      // Give the credit back and find the UR completion among the writes
      u_partner.hold_class[FC_P] = 0;
      u_partner.release_held(FC_P, u_partner.held_hdr[FC_P], u_partner.held_data[FC_P]);
      waited = 0;
      while (u_partner.cpl_seen == cpl_before && waited < 4000) begin
        @(posedge tl_clk);
        waited++;
      end
      sent = u_partner.posted_seen - base;
      if (u_partner.cpl_seen == cpl_before) begin
        fail($sformatf("%s: no UR completion after %0d cycles", where, waited));
      end else if (sent < acked) begin
        fail($sformatf("%s, pass %0d: the UR completion left after %0d of the %0d MMIO writes acknowledged before its request",
                       where, pass, sent, acked));
      end else begin
        note($sformatf("%s, pass %0d: the UR completion left after %0d MMIO writes, %0d of them acknowledged before its request",
                       where, pass, sent, acked));
      end
      foreach (held[i]) u_cpu.wait_done(held[i]);
      unc_expect[UNC_UNSUPPORTED] = 1;
      quiesce($sformatf("%s, pass %0d", where, pass));
      check_aer(where);
    end
  endtask

  // Device Status error detected bits are set by errors that the AER mask registers mask
  // A single and two double errors in the MMIO write queue, masked by the reset values, with the double error
  // fatal and then non-fatal.
  task automatic test_dev_status_masked();
    logic [31:0] v;
    logic [3:0]  expected [3];
    string       kinds [3];
    cpu_req      r;
    string       where;
    where    = "ecc Device Status";
    expected = '{4'b0001, 4'b0100, 4'b0010};
    kinds    = '{"single", "fatal double", "non-fatal double"};
    cfg_wr(AER_UNC_MASK, 32'h0040_0000);
    cfg_wr(AER_UNC_SEV, 32'h0046_0000);
    cfg_wr(AER_COR_MASK, 32'h0000_4000);
    for (int step = 0; step < 3; step++) begin
      note($sformatf("%s: masked %s error in the MMIO write queue", where, kinds[step]));

      // Clear Device Status, and set the severity
      cfg_rd(CFG_DEV_CTRL, v);
      cfg_wr(CFG_DEV_CTRL, {12'h000, 4'hF, v[15:0]});
      if (step == 2) cfg_wr(AER_UNC_SEV, 32'h0006_0000);

      // Inject the error into the next MMIO write
      ecc_inject(4, step > 0);
      drop_next_mmio = (step > 0);
      r = mmio_write_random(MMIO32 + 64'h7300 + 64'(16 * step), 1, 16'hFFFF, 4'h1);
      u_cpu.wait_done(r);
      quiesce(where, 20000, 0);
      if (step > 0) begin
        ecc_uncorrected++;
        unc_expect[UNC_INTERNAL] = 1;
      end else begin
        ecc_corrected++;
        cor_expect[COR_INTERNAL] = 1;
      end
      settle_rx_credits(where);

      // Check the error detected bits
      cfg_rd(CFG_DEV_CTRL, v);
      if (v[19:16] !== expected[step]) begin
        fail($sformatf("%s: Device Status [3:0] %b after a masked %s error, expected %b", where, v[19:16],
                       kinds[step], expected[step]));
      end else begin
        note($sformatf("%s: Device Status [3:0] %b after a masked %s error", where, v[19:16], kinds[step]));
      end
      check_aer(where);
    end
    cfg_wr(AER_UNC_SEV, 32'h0046_0000);
    cfg_rd(CFG_DEV_CTRL, v);
    cfg_wr(CFG_DEV_CTRL, {12'h000, 4'hF, v[15:0]});
  endtask

  // INTx lines are deasserted when dl_link_up falls, and INTx messages received before the fall change nothing
  // Assert_INTB waits behind a write whose address is held on m_axi, and Assert_INTC behind writes held in the
  // receive queue, across the link-down and past the rise.
  task automatic linkdown_intx();
    string  where;
    longint fall_cycle;
    int     bursts;
    int     waited;
    where = "linkdown INTx";
    watchdog_cycles = tl_cycle + 20000;
    note($sformatf("%s: INTA asserted, INTB and INTC queued behind held writes when the link goes down", where));

    // Assert INTA
    void'(send_intx(0, 1));
    waited = 0;
    while (irq_intx[0] !== 1'b1 && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (irq_intx[0] !== 1'b1) begin
      fail($sformatf("%s: irq_intx[0] never rose", where));
      return;
    end

    // Queue Assert_INTB and Assert_INTC behind writes whose addresses are held
    u_mem.stall_aw = 1;
    bursts = u_mem.bursts_done;
    void'(dma_write(host_alloc(64, 0, 1), 64));
    void'(send_intx(1, 1));
    for (int i = 0; i < 8; i++) void'(dma_write(host_alloc(64, 0, 1), 64));
    void'(send_intx(2, 1));
    waited = 0;
    while ((u_partner.send_q.size() > 0 || u_partner.cur_busy) && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (100) @(posedge fab_clk);
    if (irq_intx !== 4'b0001) fail($sformatf("%s: irq_intx %b before the fall, expected 0001", where, irq_intx));
    foreach (msgs[i]) msgs[i].applied = 1;
    intx_may_clear = 1;

    // Take the link down for 600 cycles
    u_partner.auto_link = 0;
    u_partner.link_down();
    while (dl_link_up) @(posedge tl_clk);
    fall_cycle = tl_cycle;
    on_link_down();
    repeat (8) @(posedge fab_clk);
    if (irq_intx !== 4'b0000) begin
      fail($sformatf("%s: irq_intx %b 8 fab_clk cycles after the fall, expected 0000", where, irq_intx));
    end else begin
      note($sformatf("%s: irq_intx 0000 8 fab_clk cycles after the fall", where));
    end
    repeat (8) @(posedge fab_clk);
    link_unsure = 0;
    while (tl_cycle < fall_cycle + 600) @(posedge tl_clk);
    u_partner.auto_link = 1;
    u_partner.start_link();
    wait_link_usable();
    intx_may_clear = 0;

    // Let the held writes out after the rise, and check that the messages behind them change nothing
    u_mem.stall_aw = 0;
    wait_rx_taken(where, bursts + 9);
    if (irq_intx !== 4'b0000) begin
      fail($sformatf("%s: irq_intx %b once the writes held across the link-down retired, expected 0000", where, irq_intx));
    end

    // Check that messages received after the rise apply
    void'(send_intx(0, 1));
    waited = 0;
    while (irq_intx[0] !== 1'b1 && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (irq_intx !== 4'b0001) fail($sformatf("%s: irq_intx %b after Assert_INTA following the rise, expected 0001", where, irq_intx));
    void'(send_intx(0, 0));
    quiesce(where);
    if (irq_intx !== 4'b0000) fail($sformatf("%s: irq_intx %b after Deassert_INTA, expected 0000", where, irq_intx));
    check_aer(where);
  endtask

  // DMA reads waiting behind an AR held on m_axi across two link-downs in a row
  // The AR offered before the fall may be taken after the rise, and no read behind it may be issued.
  task automatic linkdown_reads_behind_held_ar();
    tlp    held[$];
    tlp    later[$];
    string where;
    int    bursts_before;
    int    cpl_before;
    int    waited;
    where = "linkdown reads behind a held AR";
    watchdog_cycles = tl_cycle + 20000;
    note($sformatf("%s: three reads with ARREADY low through two link-downs", where));

    // Hold ARREADY low, and send three reads
    u_mem.ar_ready_pct = 0;
    bursts_before = u_mem.reads_done;
    cpl_before    = u_partner.cpl_seen;
    for (int i = 0; i < 3; i++) held.push_back(dma_read(host_alloc(64, 0, 0), 64));
    waited = 0;
    while ((u_partner.send_q.size() > 0 || u_partner.cur_busy || !reads.exists(held[0].tag())
            || !reads[held[0].tag()].ar_seen) && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (100) @(posedge fab_clk);
    if (!reads.exists(held[0].tag()) || !reads[held[0].tag()].ar_seen) begin
      fail($sformatf("%s: the first read's AR was never offered", where));
    end

    // Take the link down twice, then let the held AR go
    link_down_and_up({where, ", first link-down"});
    link_down_and_up({where, ", second link-down"});
    u_mem.ar_ready_pct = 100;
    waited = 0;
    while ((u_mem.reads_done == bursts_before || !u_mem.idle()) && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    repeat (400) @(posedge fab_clk);

    // Only the offered AR ran on m_axi, and no completion reached dl_tx
    for (int i = 1; i < 3; i++) begin
      if (reads.exists(held[i].tag()) && reads[held[i].tag()].ar_seen) begin
        fail($sformatf("%s: read %0d, waiting behind the held AR at the fall, was issued on m_axi", where, i));
      end
    end
    if (u_mem.reads_done - bursts_before != 1) begin
      fail($sformatf("%s: %0d read bursts on m_axi, expected only the one offered before the fall", where,
                     u_mem.reads_done - bursts_before));
    end
    if (u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("%s: %0d completions sent for reads received before the link-downs", where,
                     u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: %0d read burst on m_axi, no completion on dl_tx", where, u_mem.reads_done - bursts_before));
    end
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();

    // Check that later reads complete
    for (int i = 0; i < 3; i++) later.push_back(dma_read(host_alloc(64, 0, 0), 64));
    quiesce(where);
    foreach (later[i]) begin
      if (reads.exists(later[i].tag())) fail($sformatf("%s: read %0d after the link-downs never completed", where, i));
    end
    check_aer(where);
  endtask

  // Register a UR completion that a non-posted request must get
  function automatic void expect_ur_completion(tlp t);
    dma_request r;
    r           = new();
    r.tag       = t.tag();
    r.lo        = 0;
    r.hi        = 4;
    r.next      = 0;
    r.attr      = t.attr();
    r.tc        = t.tc();
    r.expect_ur = 1;
    reads[r.tag] = r;
  endfunction

  // Malformed, unsupported, unexpected and poisoned TLPs
  task automatic test_errors();
    tlp          t;
    logic [31:0] none[$];
    logic [31:0] one[$];
    logic [63:0] a;
    cpu_req      r;
    int          overrides [3];
    watchdog_cycles = 40000;
    bring_up(256, 0);
    one.push_back(32'h1234_5678);

    // Malformed writes: short payload, long payload, above MPS
    note("errors: malformed writes");
    t = dma_write(host_alloc(64, 0, 1), 64);
    t.expect_write = 0;
    repeat (8) void'(t.dw.pop_back());
    t = dma_write(host_alloc(32, 0, 0), 32);
    t.expect_write = 0;
    repeat (4) t.dw.push_back(32'hDEAD_0000);
    t = dma_write(host_alloc(512, 0, 1), 512);
    t.expect_write = 0;
    void'(dma_write(host_alloc(64, 0, 1), 64));
    unc_expect[UNC_MALFORMED] = 1;
    quiesce("errors malformed");
    check_aer("errors malformed");

    // A digest is accepted and discarded
    note("errors: TLP digest");
    t = dma_write(host_alloc(64, 4, 1), 64);
    t.dw[0][15] = 1'b1;
    t.dw.push_back(32'hECC0_FFEE);
    quiesce("errors digest");
    check_aer("errors digest");

    // Unsupported requests get UR completions
    note("errors: unsupported requests");
    t = make_np(FMT_3DW, TYPE_IO, 32'h0000_1000, free_tag(), none);
    expect_ur_completion(t);
    u_partner.send(t);
    t = make_np(FMT_3DW_DATA, TYPE_IO, 32'h0000_1004, free_tag(), one);
    expect_ur_completion(t);
    u_partner.send(t);
    t = make_np(FMT_3DW, TYPE_CFG0, 32'h0100_0000, free_tag(), none);
    expect_ur_completion(t);
    u_partner.send(t);
    t = make_np(FMT_3DW_DATA, 5'b01100, {HOST32[31:2] + 30'h100, 2'b00}, free_tag(), one);
    expect_ur_completion(t);
    u_partner.send(t);
    unc_expect[UNC_UNSUPPORTED] = 1;
    quiesce("errors unsupported requests");
    check_aer("errors unsupported requests");

    // Unsupported messages are dropped
    note("errors: vendor and unknown messages");
    t = make_msg(MSG_VENDOR0, TYPE_MSG_LOC, none);
    t.expect_drop = 1;
    u_partner.send(t);
    t = make_msg(8'h55, TYPE_MSG_RC, none);
    t.expect_drop = 1;
    u_partner.send(t);
    unc_expect[UNC_UNSUPPORTED] = 1;
    quiesce("errors messages");
    check_aer("errors messages");

    // Unexpected completion
    note("errors: unexpected completion");
    t = make_cpl(PARTNER_ID, CPL_SC, 4, PORT_ID, 8'hEE, 7'd0, one);
    u_partner.send(t);
    unc_expect[UNC_UNEXP_CPL] = 1;
    quiesce("errors unexpected completion");
    check_aer("errors unexpected completion");

    // Poisoned write is dropped
    note("errors: poisoned write");
    t = dma_write(host_alloc(64, 0, 1), 64);
    t.expect_write = 0;
    t.dw[0][14] = 1'b1;
    unc_expect[UNC_POISONED] = 1;
    quiesce("errors poisoned write");
    check_aer("errors poisoned write");

    // Poisoned, UR and CA completions end the CPU read with SLVERR
    note("errors: CPU reads answered with poison, UR and CA");
    overrides = '{u_partner.CO_POISON, u_partner.CO_UR, u_partner.CO_CA};
    foreach (overrides[i]) begin
      u_partner.cpl_override.push_back(overrides[i]);
      r = mmio_read(MMIO32 + 64'h200 + 64'(16 * i), 1, 4'h2);
      r.any_resp = 1;
      u_cpu.wait_done(r);
      if (r.resp != RESP_SLVERR) fail($sformatf("errors: CPU read answered with override %0d got %0d, expected SLVERR", overrides[i], r.resp));
    end
    unc_expect[UNC_POISONED] = 1;
    unc_allow[UNC_UNSUPPORTED] = 1;
    quiesce("errors completions");
    check_aer("errors completions");

    // Completion timeout, then the late completion is unexpected
    note("errors: completion timeout");
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
    u_partner.cpl_override.push_back(u_partner.CO_DROP);
    r = mmio_read(MMIO32 + 64'h300, 1, 4'h3);
    r.any_resp = 1;
    u_cpu.wait_done(r);
    if (r.resp != RESP_SLVERR) fail($sformatf("errors: timed-out read got %0d, expected SLVERR", r.resp));
    if (r.done_cycle - r.accept_cycle < 1024) fail($sformatf("errors: read timed out after %0d cycles, before 1024", r.done_cycle - r.accept_cycle));
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    unc_expect[UNC_CPL_TIMEOUT] = 1;
    quiesce("errors timeout");
    check_aer("errors timeout");

    // Bus Master Enable off: writes dropped, reads answered with UR
    note("errors: requests with Bus Master Enable off");
    cfg_wr(CFG_COMMAND, 32'h0000_0002);
    t = dma_write(host_alloc(64, 0, 1), 64);
    t.expect_write = 0;
    t = dma_read(host_alloc(64, 0, 1), 64);
    t.expect_ur = 1;
    unc_expect[UNC_UNSUPPORTED] = 1;
    quiesce("errors BME off");
    cfg_wr(CFG_COMMAND, 32'h0000_0006);
    check_aer("errors BME off");

    // More malformed forms: across 4 KB, a Last BE on one DW, an empty First BE
    note("errors: malformed byte enables and a 4 KB crossing");
    t = dma_write(host_alloc(4096, 4032, 1) , 128);
    t.expect_write = 0;
    t = dma_write(host_alloc(64, 0, 1), 4);
    t.expect_write = 0;
    t.dw[1][7:4] = 4'hF;
    t = dma_write(host_alloc(64, 0, 1), 8);
    t.expect_write = 0;
    t.dw[1][3:0] = 4'h0;
    unc_expect[UNC_MALFORMED] = 1;
    quiesce("errors malformed forms");
    check_aer("errors malformed forms");

    // An AXI read error ends the DMA read with a CA completion
    note("errors: DMA read answered with SLVERR on m_axi");
    a = host_alloc(128, 0, 1);
    u_mem.err_lo = a;
    u_mem.err_hi = a + 64'd128;
    t = dma_read(a, 128);
    while (!reads.exists(t.tag())) @(posedge tl_clk);
    reads[t.tag()].expect_ca = 1;
    quiesce("errors CA");
    u_mem.err_lo = '0;
    u_mem.err_hi = '0;
    check_aer("errors CA");

    // A late completion after the timeout is unexpected
    note("errors: late completion after a timeout");
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
    u_partner.late_delay = 3000;
    u_partner.cpl_override.push_back(u_partner.CO_LATE);
    r = mmio_read(MMIO32 + 64'h340, 1, 4'h3);
    r.any_resp = 1;
    u_cpu.wait_done(r);
    if (r.resp != RESP_SLVERR) fail($sformatf("errors: read before a late completion got %0d, expected SLVERR", r.resp));
    unc_expect[UNC_CPL_TIMEOUT] = 1;
    unc_expect[UNC_UNEXP_CPL]   = 1;
    quiesce("errors late completion");
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    check_aer("errors late completion");

    // Reads time out behind spent non-posted credits for more than two timeout periods, and none of their
    // requests leaves once the credits come back
    begin
      cpu_req held[$];
      int     spare;
      int     sent;
      longint took;
      note("errors: reads timing out behind spent non-posted credits");

      // Use up the non-posted header credits, and keep every one that the partner frees
      u_partner.hold_class[FC_NP] = 1;
      spare = (u_partner.dut_hdr[FC_NP] - u_partner.used_hdr[FC_NP]) & 8'hFF;
      for (int i = 0; i < spare; i++) begin
        held.push_back(mmio_read(MMIO32 + 64'h500 + 64'(16 * i), 1, 4'h4));
      end
      foreach (held[i]) u_cpu.wait_done(held[i]);
      held.delete();
      repeat (64) @(posedge tl_clk);
      if (credit_ok(u_partner.dut_hdr[FC_NP], u_partner.used_hdr[FC_NP], 1, 8)) begin
        fail($sformatf("errors: non-posted header credit left after %0d reads", spare));
      end

      // Queue eight reads: each pair reserves the completion space that the timeouts of the pair before it release
      pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
      sent = u_partner.np_seen;
      for (int i = 0; i < 8; i++) begin
        held.push_back(mmio_read(MMIO32 + 64'h700 + 64'(16 * i), 1, 4'(6 + i)));
        held[i].any_resp = 1;
      end

      // Check that every read ends with SLVERR one timeout period after it was queued
      foreach (held[i]) begin
        u_cpu.wait_done(held[i], 6000);
        took = held[i].done_cycle - ((i < 2) ? held[i].accept_cycle : held[i - 2].done_cycle);
        if (held[i].lost) begin
          fail($sformatf("errors: read %0d behind spent credits never ended", i));
        end else if (held[i].resp != RESP_SLVERR) begin
          fail($sformatf("errors: read %0d behind spent credits got %0d, expected SLVERR", i, held[i].resp));
        end else if (took > 2048 + 128 || (i >= 2 && took < 1024 - 64)) begin
          fail($sformatf("errors: read %0d behind spent credits ended %0d cycles after %s", i, took,
                         (i < 2) ? "its acceptance" : "the read two before it"));
        end else begin
          note($sformatf("errors: read %0d behind spent credits ended with SLVERR after %0d cycles", i, took));
        end
      end
      if (u_partner.np_seen != sent) fail("errors: a read request left while non-posted credit was spent");

      // Return the credits with the completions held, so a stale request would still be outstanding when a
      // request with its tag followed
      u_partner.cpl_hold = 1;
      u_partner.hold_class[FC_NP] = 0;
      u_partner.release_held(FC_NP, u_partner.held_hdr[FC_NP], u_partner.held_data[FC_NP]);
      repeat (2000) @(posedge tl_clk);
      if (u_partner.np_seen != sent) begin
        fail($sformatf("errors: %0d read requests left after their reads had timed out", u_partner.np_seen - sent));
      end
      u_partner.cpl_hold = 0;
      unc_expect[UNC_CPL_TIMEOUT] = 1;
      quiesce("errors timeouts behind credits");
      pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
      check_aer("errors timeouts behind credits");
    end
    reads_behind_stalled_tx();

    // Traffic is still exact afterwards
    a = host_alloc(256, 4, 1);
    void'(dma_write(a, 256));
    void'(dma_read(a, 256));
    r = mmio_read(MMIO32 + 64'h400, 2, 4'h1);
    u_cpu.wait_done(r);
    quiesce("errors after");
    check_aer("errors");
  endtask

  // Stall dl_tx after the first beat of a five-beat completion, so that no further TLP can start or be dropped
  task automatic stall_dl_tx();
    tlp t;
    u_partner.tx_ready_pct = 0;
    t = dma_read(host_alloc(64, 0, 1), 64);
    while (!(dl_tx_valid && dl_tx_sop)) @(posedge tl_clk);
    repeat (16) @(posedge tl_clk);
  endtask

  // Time reads out behind a stalled dl_tx
  // Only the two requests that were picked before their reads timed out may leave once dl_tx moves again.
  // Requests queued behind a dropped one must still be sent, and with every tag held, later reads and a
  // configuration write must end with SLVERR.
  task automatic reads_behind_stalled_tx();
    cpu_req       held[$];
    cpu_req       cfg;
    logic [127:0] data[$];
    logic [15:0]  strb[$];
    int           late_sent;
    longint       took;
    note("errors: reads behind a stalled dl_tx");
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
    late_sent = u_partner.np_failed_sent;

    // Queue two reads that the engine picks, a completion picked behind them, a two-beat read that times out in
    // the queue and two reads that take the space it frees
    // Once dl_tx moves, the dropped request waits behind the completion while the two reads enter the heads.
    stall_dl_tx();
    for (int i = 0; i < 5; i++) begin
      if (i == 2) begin
        repeat (100) @(posedge tl_clk);
        void'(dma_read(host_alloc(128, 0, 1), 128));
      end
      held.push_back(mmio_read(MMIO32 + 64'h800 + 64'(32 * i), (i == 2) ? 2 : 1, 4'(2 + i)));
      held[i].any_resp = (i < 3);
    end
    u_cpu.wait_done(held[2], 8000);
    if (held[2].resp != RESP_SLVERR) fail($sformatf("errors: two-beat read behind a stalled dl_tx got %0d, expected SLVERR", held[2].resp));
    repeat (64) @(posedge tl_clk);
    u_partner.tx_ready_pct = 100;
    foreach (held[i]) u_cpu.wait_done(held[i], 2000);
    quiesce("errors requests behind a dropped one");
    held.delete();

    // Queue ten reads: eight take every tag two at a time, two find none free
    stall_dl_tx();
    for (int i = 0; i < 10; i++) begin
      held.push_back(mmio_read(MMIO32 + 64'h800 + 64'(16 * i), 1, 4'(2 + i)));
      held[i].any_resp = 1;
    end
    foreach (held[i]) begin

      // Add a configuration write once the last pair has taken its tags, which it does when the space of the pair
      // before it is released, a few cycles after that pair's SLVERR
      if (i == 6) begin
        repeat (64) @(posedge fab_clk);
        data.push_back(128'h0000_0000_0000_0000_0000_0000_1234_5678);
        strb.push_back(16'h000F);
        cfg = u_cpu.post_write(ECAM_BASE + 64'h0010_0010, data, strb, 2, 4'h1);
        cfg.any_resp = 1;
      end
      u_cpu.wait_done(held[i], 6000);
      took = held[i].done_cycle - ((i < 2) ? held[i].accept_cycle : held[i - 2].done_cycle);
      if (held[i].lost) begin
        fail($sformatf("errors: read %0d with the tags held never ended", i));
      end else if (held[i].resp != RESP_SLVERR) begin
        fail($sformatf("errors: read %0d with the tags held got %0d, expected SLVERR", i, held[i].resp));
      end else if (took > 2048 + 128) begin
        fail($sformatf("errors: read %0d with the tags held ended %0d cycles after %s", i, took,
                       (i < 2) ? "its acceptance" : "the read two before it"));
      end else begin
        note($sformatf("errors: read %0d with the tags held ended with SLVERR after %0d cycles", i, took));
      end
    end
    u_cpu.wait_done(cfg, 6000);
    took = cfg.done_cycle - held[5].done_cycle;
    if (cfg.lost || cfg.resp != RESP_SLVERR || took > 2048 + 128) begin
      fail($sformatf("errors: configuration write with the tags held got %0d %0d cycles after read 5 ended, expected SLVERR within 2176",
                     cfg.resp, took));
    end else begin
      note($sformatf("errors: configuration write with the tags held ended with SLVERR %0d cycles after read 5", took));
    end

    // Queue two more reads, then let dl_tx move with the completions held for a while
    // The dropped requests free their tags as they leave, so the two reads are sent behind the rest and complete.
    for (int i = 10; i < 12; i++) begin
      held.push_back(mmio_read(MMIO32 + 64'h800 + 64'(16 * i), 1, 4'(2 + i)));
    end
    u_partner.cpl_hold     = 1;
    u_partner.tx_ready_pct = 100;
    repeat (300) @(posedge tl_clk);
    u_partner.cpl_hold = 0;
    for (int i = 10; i < 12; i++) u_cpu.wait_done(held[i], 2000);
    repeat (1700) @(posedge tl_clk);
    if (u_partner.np_failed_sent - late_sent > 4) begin
      fail($sformatf("errors: %0d read requests left after their reads had timed out, expected at most 4",
                     u_partner.np_failed_sent - late_sent));
    end else begin
      note($sformatf("errors: %0d read requests left after their reads had timed out behind the stalls",
                     u_partner.np_failed_sent - late_sent));
    end
    unc_expect[UNC_CPL_TIMEOUT] = 1;
    unc_allow[UNC_UNEXP_CPL]    = 1;
    quiesce("errors tags held");
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    check_aer("errors tags held");
  endtask

  // Single and double errors in every queue
  task automatic ecc_inject(int queue, bit double_bit);
    pcr_wr(PCR_ECC_INJECT, 32'h8000_0000 | (double_bit ? 32'h100 : 32'h0) | 32'(queue));
    repeat (8) @(posedge tl_clk);
  endtask

  task automatic ecc_case(int queue, bit double_bit);
    string       names [7];
    tlp          t;
    logic [63:0] a;
    cpu_req      r;
    logic [31:0] none[$];
    int          poisoned;
    names = '{"rx payload", "rx header", "tx payload", "tx header", "MMIO write", "CPU-read completion", "UR completion"};
    note($sformatf("ecc: %s error in the %s queue", double_bit ? "double" : "single", names[queue]));
    ecc_inject(queue, double_bit);
    poisoned = u_partner.poisoned_cpls;
    case (queue)
      0: begin
        t = dma_write(host_alloc(64, 0, 1), 64);
        if (double_bit) t.skip_bytes = 16;
      end
      1: begin
        t = dma_write(host_alloc(64, 0, 1), 64);
        if (double_bit) t.expect_write = 0;
      end
      2: begin
        t = dma_read(host_alloc(64, 0, 1), 64);
        while (!reads.exists(t.tag())) @(posedge tl_clk);
        if (double_bit) reads[t.tag()].poison_ok = 1;
      end
      3: begin
        t = dma_read(host_alloc(64, 0, 1), 64);
        while (!reads.exists(t.tag())) @(posedge tl_clk);
        if (double_bit) reads[t.tag()].unsure = 1;
      end
      4: begin
        drop_next_mmio = double_bit;
        r = mmio_write_random(MMIO32 + 64'h7000, 1, 16'hFFFF, 4'h1);
        u_cpu.wait_done(r);
      end
      5: begin
        r = mmio_read(MMIO32 + 64'h7100, 1, 4'h1);
        if (double_bit) r.any_resp = 1;
        u_cpu.wait_done(r);
        if (double_bit && r.resp != RESP_SLVERR) fail($sformatf("ecc: read with a double error got %0d, expected SLVERR", r.resp));
      end
      default: begin
        t = make_np(FMT_3DW, TYPE_IO, 32'h0000_2000, free_tag(), none);
        expect_ur_completion(t);
        if (double_bit) reads[t.tag()].unsure = 1;
        u_partner.send(t);
        unc_expect[UNC_UNSUPPORTED] = 1;
      end
    endcase
    quiesce($sformatf("ecc %s", names[queue]), 20000, 0);
    if (queue == 2 && double_bit && u_partner.poisoned_cpls == poisoned) begin
      fail("ecc: double error in transmit payload, but no completion was poisoned");
    end
    if (double_bit) begin
      ecc_uncorrected++;
      unc_expect[UNC_INTERNAL] = 1;
    end else begin
      ecc_corrected++;
      cor_expect[COR_INTERNAL] = 1;
    end

    // Check credits only once the fabric side has returned the rows of a dropped TLP
    settle_rx_credits($sformatf("ecc %s", names[queue]));
    check_aer($sformatf("ecc %s %s", names[queue], double_bit ? "double" : "single"));

    // The next three transfers are exact
    for (int i = 0; i < 3; i++) begin
      a = host_alloc(64, 0, 1);
      void'(dma_write(a, 64));
      void'(dma_read(a, 64));
      r = mmio_write_random(MMIO32 + 64'h7200 + 64'(16 * i), 1, 16'hFFFF, 4'h2);
      u_cpu.wait_done(r);
      r = mmio_read(MMIO32 + 64'h7200 + 64'(16 * i), 1, 4'h2);
      u_cpu.wait_done(r);
    end
    quiesce("ecc next three");
  endtask

  // Double error in the transmit header of a completion without data
  task automatic ecc_case_ca();
    tlp          t;
    logic [63:0] a;
    note("ecc: double error in the tx header queue, on a CA completion");
    ecc_inject(3, 1);
    a = host_alloc(128, 0, 1);
    u_mem.err_lo = a;
    u_mem.err_hi = a + 64'd128;
    t = dma_read(a, 128);
    while (!reads.exists(t.tag())) @(posedge tl_clk);
    reads[t.tag()].expect_ca = 1;
    reads[t.tag()].unsure    = 1;
    quiesce("ecc CA completion", 20000, 0);
    u_mem.err_lo = '0;
    u_mem.err_hi = '0;
    ecc_uncorrected++;
    unc_expect[UNC_INTERNAL] = 1;
    settle_rx_credits("ecc CA completion");
    check_aer("ecc CA completion double");

    // Check that no row of the next completions was skipped
    for (int i = 0; i < 3; i++) begin
      a = host_alloc(256, 0, 1);
      void'(dma_write(a, 256));
      void'(dma_read(a, 256));
    end
    quiesce("ecc after CA completion");
  endtask

  task automatic test_ecc();
    watchdog_cycles = 60000;
    bring_up(256, 0);
    for (int queue = 0; queue < 7; queue++) begin
      ecc_case(queue, 0);
      ecc_case(queue, 1);
    end
    ecc_case_ca();
    check_aer("ecc");
  endtask

  // Every ECC column of the queues in the register files, through bits that the models flip on reads
  // A payload row holds 128 data bits, 9 check bits and its tag, a header only its 128 data bits.
  function automatic int ecc_row_bits(int queue);
    return (queue % 2 == 0) ? 138 : 128;
  endfunction

  // Run traffic that reads the given number of rows of one queue, one TLP after another
  task automatic ecc_rows_traffic(int queue, int rows, int bytes, output tlp sent[$]);
    sent.delete();
    for (int row = 0; row < rows; row += (queue % 2 == 0) ? bytes / 16 : 1) begin
      if (queue < 2) sent.push_back(dma_write(host_alloc(bytes, 0, 1), bytes));
      else sent.push_back(dma_read(host_alloc(bytes, 0, 1), bytes));
    end
  endtask

  // Flip every row bit of one queue once, each on its own read, and check that each is corrected and counted
  task automatic ecc_column_sweep(int queue, string name);
    logic [191:0] masks[$];
    tlp           sent[$];
    logic [31:0]  v;
    int           read_count;
    int           waited;
    int           bits;
    bits = ecc_row_bits(queue);
    note($sformatf("ecc columns: single-bit error in each of the %0d row bits of the %s queue", bits, name));
    for (int b = 0; b < bits; b++) masks.push_back(192'(1) << b);
    fakeregfile_fault::arm(queue, masks);
    ecc_rows_traffic(queue, bits, (queue % 2 == 0) ? 256 : 4, sent);

    // Check that no flip was taken as a double-bit error, as soon as every flipped row has been read
    waited = 0;
    while (fakeregfile_fault::reads_done() < bits && waited < 8000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (40) @(posedge tl_clk);
    pcr_rd(PCR_ECC_UNCORRECTED, v);
    if (v[15:0] != 16'(ecc_uncorrected)) begin
      fail($sformatf("ecc columns %s: %0d of the single-bit errors counted as double-bit errors", name,
                     v[15:0] - 16'(ecc_uncorrected)));
    end
    quiesce($sformatf("ecc columns %s", name), 20000, 0);
    read_count = fakeregfile_fault::reads_done();
    fakeregfile_fault::disarm();
    if (read_count < bits) begin
      fail($sformatf("ecc columns %s: the RAM was read %0d times, fewer than the %0d flips", name, read_count, bits));
    end
    ecc_corrected += bits;
    cor_expect[COR_INTERNAL] = 1;
    settle_rx_credits($sformatf("ecc columns %s", name));
    check_aer($sformatf("ecc columns %s", name));
  endtask

  // Flip one check bit with one data bit in the first row of a TLP, for each check bit of a payload queue
  task automatic ecc_double_sweep(int queue, string name);
    logic [191:0] masks[$];
    tlp           sent[$];
    int           poisoned;
    int           read_count;
    note($sformatf("ecc columns: double-bit errors across data and check bits in the %s queue", name));
    for (int c = 0; c < 9; c++) begin
      masks.push_back((192'(1) << (128 + c)) | (192'(1) << (15 * c + 7)));
      masks.push_back('0);
    end
    poisoned = u_partner.poisoned_cpls;
    fakeregfile_fault::arm(queue, masks);
    ecc_rows_traffic(queue, 18, 32, sent);
    foreach (sent[i]) begin
      if (queue == 0) begin
        sent[i].skip_bytes = 16;
      end else begin
        while (!reads.exists(sent[i].tag())) @(posedge tl_clk);
        reads[sent[i].tag()].poison_ok     = 1;
        reads[sent[i].tag()].expect_poison = 1;
      end
    end
    quiesce($sformatf("ecc double %s", name), 20000, 0);
    read_count = fakeregfile_fault::reads_done();
    fakeregfile_fault::disarm();
    if (read_count < masks.size()) begin
      fail($sformatf("ecc double %s: the RAM was read %0d times, fewer than %0d", name, read_count, masks.size()));
    end
    if (queue == 2 && u_partner.poisoned_cpls != poisoned + 9) begin
      fail($sformatf("ecc double %s: %0d completions poisoned, expected 9", name, u_partner.poisoned_cpls - poisoned));
    end

    // Check that no byte of a dropped beat reached the host
    foreach (sent[i]) begin
      for (logic [63:0] a = sent[i].addr(); a < sent[i].addr() + 64'd16 && queue == 0; a++) begin
        if (u_mem.mem.exists(a)) begin
          fail($sformatf("ecc double %s: byte %h written, but its row held a double-bit error", name, a));
          break;
        end
      end
    end
    ecc_uncorrected += 9;
    unc_expect[UNC_INTERNAL] = 1;
    settle_rx_credits($sformatf("ecc double %s", name));
    check_aer($sformatf("ecc double %s", name));
  endtask

  task automatic test_ecc_columns();
    string names [4];
    names = '{"rx payload", "rx header", "tx payload", "tx header"};
    watchdog_cycles = tl_cycle + 40000;
    for (int queue = 0; queue < 4; queue++) begin
      ecc_column_sweep(queue, names[queue]);
    end
    ecc_double_sweep(0, names[0]);
    ecc_double_sweep(2, names[2]);
  endtask

  // Every column of the queues held in flops, through the column fields of PCR_ECC_INJECT
  localparam int ECC_MMIO_COLUMNS = 225;
  localparam int ECC_CPL_COLUMNS  = 162;
  localparam int ECC_UR_COLUMNS   = 113;
  localparam logic [2:0] ECC_Q_RX_HEADER = 3'd1;
  localparam logic [2:0] ECC_Q_TX_HEADER = 3'd3;
  localparam logic [2:0] ECC_Q_MMIO      = 3'd4;
  localparam logic [2:0] ECC_Q_CPU_CPL   = 3'd5;
  localparam logic [2:0] ECC_Q_UR_CPL    = 3'd6;

  // Arm one injection at a column, and for a double-bit one also at span + 1 columns further on
  // The tl_clk queues take the arm within 8 cycles of the response, so a word that a CPU read brings back
  // needs no wait, but one that the partner sends does.
  task automatic ecc_arm(logic [2:0] queue, bit double_bit, int column, int span = 0);
    pcr_wr(PCR_ECC_INJECT, {1'b1, 7'(span), 8'(column), 7'd0, double_bit, 5'd0, queue});
  endtask

  // Wait for the partner to put every queued TLP on dl_rx, and for the receive path to store it
  task automatic wait_rx_sent();
    while (u_partner.send_q.size() > 0 || u_partner.cur_busy) @(posedge tl_clk);
    repeat (8) @(posedge tl_clk);
  endtask

  task automatic ecc_flop_settle(string where);
    quiesce(where, 20000, 0);
    settle_rx_credits(where);
    check_aer(where);
  endtask

  task automatic ecc_inject_readback();
    logic [31:0] v;
    note("ecc flop columns: PCR_ECC_INJECT holds its queue, double, column and span fields");
    pcr_wr(PCR_ECC_INJECT, 32'h5AC3_0105);
    pcr_rd(PCR_ECC_INJECT, v);
    if (v !== 32'h5AC3_0105) fail($sformatf("ecc flop columns: PCR_ECC_INJECT reads %h, expected 5ac30105", v));
    pcr_wr(PCR_ECC_INJECT, 32'h0000_0000);
  endtask

  // MMIO write queue: data, byte enables, address, non-posted count and check bits of one entry
  task automatic ecc_mmio_columns();
    cpu_req r;
    int     pairs [$][2];
    note($sformatf("ecc flop columns: single-bit error in each of the %0d columns of the MMIO write queue", ECC_MMIO_COLUMNS));
    for (int c = 0; c < ECC_MMIO_COLUMNS; c++) begin
      ecc_arm(ECC_Q_MMIO, 0, c);
      r = mmio_write_random(MMIO32 + 64'h7400 + 64'(16 * (c % 64)), 1, 16'hFFFF, 4'h1);
      u_cpu.wait_done(r);
    end
    ecc_corrected += ECC_MMIO_COLUMNS;
    cor_expect[COR_INTERNAL] = 1;
    ecc_flop_settle("ecc flop columns MMIO write");

    // Pair each check bit with a data bit, and span the field boundaries
    for (int j = 0; j < 9; j++) pairs.push_back('{110 + j, 105});
    pairs.push_back('{143, 0});
    pairs.push_back('{207, 0});
    pairs.push_back('{215, 0});
    pairs.push_back('{216, 7});
    note($sformatf("ecc flop columns: %0d double-bit errors in the MMIO write queue", pairs.size()));
    foreach (pairs[i]) begin
      ecc_arm(ECC_Q_MMIO, 1, pairs[i][0], pairs[i][1]);
      drop_next_mmio = 1;
      r = mmio_write_random(MMIO32 + 64'h7800 + 64'(16 * i), 1, 16'hFFFF, 4'h1);
      u_cpu.wait_done(r);
    end
    ecc_uncorrected += pairs.size();
    unc_expect[UNC_INTERNAL] = 1;
    ecc_flop_settle("ecc flop double MMIO write");
  endtask

  // UR completion queue: header, stamp and check bits
  task automatic ecc_ur_columns();
    tlp          t;
    logic [31:0] none[$];
    int          pairs [$][2];
    note($sformatf("ecc flop columns: single-bit error in each of the %0d columns of the UR completion queue", ECC_UR_COLUMNS));
    for (int c = 0; c < ECC_UR_COLUMNS; c++) begin
      ecc_arm(ECC_Q_UR_CPL, 0, c);
      repeat (8) @(posedge tl_clk);
      t = make_np(FMT_3DW, TYPE_IO, 32'h0000_2000 + 32'(4 * c), free_tag(), none);
      expect_ur_completion(t);
      u_partner.send(t);
      wait_rx_sent();
    end
    ecc_corrected += ECC_UR_COLUMNS;
    cor_expect[COR_INTERNAL]  = 1;
    unc_expect[UNC_UNSUPPORTED] = 1;
    ecc_flop_settle("ecc flop columns UR completion");

    for (int j = 0; j < 9; j++) pairs.push_back('{10 + 11 * j, 93 - 10 * j});
    pairs.push_back('{95, 0});
    pairs.push_back('{104, 7});
    note($sformatf("ecc flop columns: %0d double-bit errors in the UR completion queue", pairs.size()));
    foreach (pairs[i]) begin
      ecc_arm(ECC_Q_UR_CPL, 1, pairs[i][0], pairs[i][1]);
      repeat (8) @(posedge tl_clk);
      t = make_np(FMT_3DW, TYPE_IO, 32'h0000_2800 + 32'(4 * i), free_tag(), none);
      expect_ur_completion(t);
      reads[t.tag()].unsure = 1;
      u_partner.send(t);
      wait_rx_sent();
    end
    ecc_uncorrected += pairs.size();
    unc_expect[UNC_INTERNAL]    = 1;
    unc_expect[UNC_UNSUPPORTED] = 1;
    ecc_flop_settle("ecc flop double UR completion");
  endtask

  // CPU-read completion queue: data and its check bits, meta word and its check bits
  task automatic ecc_cpl_columns();
    cpu_req r;
    int     pairs [$][2];
    note($sformatf("ecc flop columns: single-bit error in each of the %0d columns of the CPU-read completion queue", ECC_CPL_COLUMNS));
    for (int c = 0; c < ECC_CPL_COLUMNS; c++) begin
      ecc_arm(ECC_Q_CPU_CPL, 0, c);
      r = mmio_read(MMIO32 + 64'h7100 + 64'(16 * (c % 32)), 1, 4'h1);
      u_cpu.wait_done(r);
    end
    ecc_corrected += ECC_CPL_COLUMNS;
    cor_expect[COR_INTERNAL] = 1;
    ecc_flop_settle("ecc flop columns CPU-read completion");

    // Data with its check bits, the meta word with its own, and pairs inside each
    // A read failed by a lost meta word holds its tag for a timeout period, so the meta pairs come last
    // and stay within the 8 tags.
    for (int j = 0; j < 9; j++) pairs.push_back('{30 + j, 97});
    pairs.push_back('{128, 7});
    for (int j = 0; j < 6; j++) pairs.push_back('{137 + 3 * j, 18 - 2 * j});
    pairs.push_back('{144, 0});
    pairs.push_back('{156, 4});
    note($sformatf("ecc flop columns: %0d double-bit errors in the CPU-read completion queue", pairs.size()));
    foreach (pairs[i]) begin
      ecc_arm(ECC_Q_CPU_CPL, 1, pairs[i][0], pairs[i][1]);
      r = mmio_read(MMIO32 + 64'h7300 + 64'(16 * i), 1, 4'h1);
      r.any_resp = 1;
      u_cpu.wait_done(r, 2000);
      if (r.resp != RESP_SLVERR) begin
        fail($sformatf("ecc flop double CPU-read completion: columns %0d and %0d gave response %0d, expected SLVERR",
                       pairs[i][0], pairs[i][0] + pairs[i][1] + 1, r.resp));
      end
    end
    ecc_uncorrected += pairs.size();
    unc_expect[UNC_INTERNAL] = 1;
    ecc_flop_settle("ecc flop double CPU-read completion");
  endtask

  // Header queues: check bits and transmit tags in flops, data bits in the register files
  task automatic ecc_header_columns();
    tlp           t;
    logic [191:0] masks[$];
    int           tx_pairs [4][2];
    tx_pairs = '{'{133, 5}, '{135, 0}, '{137, 6}, '{128, 6}};
    note("ecc flop columns: single-bit error in data bits 0 and 1 and the 9 check bits of the rx header queue");
    for (int c = 0; c < 137; c++) begin
      if (c == 2) c = 128;
      ecc_arm(ECC_Q_RX_HEADER, 0, c);
      repeat (8) @(posedge tl_clk);
      void'(dma_write(host_alloc(4, 0, 1), 4));
      wait_rx_sent();
    end
    ecc_corrected += 11;
    cor_expect[COR_INTERNAL] = 1;
    ecc_flop_settle("ecc flop columns rx header");

    note("ecc flop columns: single-bit error in data bits 0 and 1, the 8 tag bits and 9 check bits of the tx header queue");
    for (int c = 0; c < 145; c++) begin
      if (c == 2) c = 128;
      ecc_arm(ECC_Q_TX_HEADER, 0, c);
      t = dma_read(host_alloc(4, 0, 1), 4);
      while (!reads.exists(t.tag())) @(posedge tl_clk);
      while (reads.exists(t.tag())) @(posedge tl_clk);
    end
    ecc_corrected += 19;
    cor_expect[COR_INTERNAL] = 1;
    ecc_flop_settle("ecc flop columns tx header");

    // Each check bit with a data bit flipped on the read of the same header, and pairs among the flops
    note("ecc flop columns: double-bit errors across the data, check and tag bits of both header queues");
    for (int q = 1; q <= 3; q += 2) begin
      for (int j = 0; j < 12 + 4 * (q / 3); j++) begin
        masks.delete();
        if (j < 9) begin
          masks.push_back(192'(1) << (13 * j + 5));
          fakeregfile_fault::arm(q, masks);
          ecc_arm(3'(q), 0, (q == 1) ? 128 + j : 136 + j);
        end else if (j == 9) begin
          ecc_arm(3'(q), 1, 1, 127);
        end else if (j == 10) begin
          ecc_arm(3'(q), 1, 128, 7);
        end else if (j == 11) begin
          ecc_arm(3'(q), 1, 131, 0);
        end else begin
          ecc_arm(3'(q), 1, tx_pairs[j - 12][0], tx_pairs[j - 12][1]);
        end
        if (q == 1) begin
          repeat (8) @(posedge tl_clk);
          t = dma_write(host_alloc(4, 0, 1), 4);
          t.expect_write = 0;
          wait_rx_sent();
        end else begin
          t = dma_read(host_alloc(4, 0, 1), 4);
          while (!reads.exists(t.tag())) @(posedge tl_clk);
          reads[t.tag()].unsure = 1;
        end
        quiesce($sformatf("ecc flop double %s header %0d", (q == 1) ? "rx" : "tx", j), 20000, 0);
        fakeregfile_fault::disarm();
        ecc_uncorrected++;
      end
    end
    unc_expect[UNC_INTERNAL] = 1;
    ecc_flop_settle("ecc flop double headers");
  endtask

  task automatic test_ecc_flop_columns();
    int start;
    start = tl_cycle;
    watchdog_cycles = tl_cycle + 120000;
    u_partner.cpl_delay = 1;
    ecc_inject_readback();
    ecc_mmio_columns();
    ecc_ur_columns();
    ecc_header_columns();
    ecc_cpl_columns();
    u_partner.cpl_delay = 8;
    note($sformatf("ecc flop columns: swept in %0d tl_clk cycles", tl_cycle - start));
  endtask

  // Lockstep mismatch with a read in flight and the MMIO queue full
  task automatic test_lockstep();
    cpu_req      r;
    cpu_req      after[$];
    cpu_req      writes[$];
    logic [31:0] v;
    longint      inject_cycle;
    int          tx_before;
    int          np_before;
    watchdog_cycles = 40000;
    u_partner.init_hdr  = '{2, 32, 0};
    u_partner.init_data = '{64, 64, 0};
    bring_up(256, 0);

    // A CPU read in flight, then posted credits held so MMIO writes fill the queue
    note("lockstep: CPU read in flight and the MMIO queue full");
    u_partner.cpl_hold = 1;
    np_before = u_partner.np_seen;
    r = mmio_read(MMIO32 + 64'h400, 1, 4'h2);
    while (u_partner.np_seen == np_before) @(posedge tl_clk);
    r.allow_slverr = 1;
    u_partner.hold_class[FC_P] = 1;
    for (int i = 0; i < 2 + CPU_QUEUE_DEPTH; i++) begin
      writes.push_back(mmio_write_random(MMIO32 + 64'(16 * i), 1, 16'hFFFF, 4'h1));
    end
    foreach (writes[i]) u_cpu.wait_done(writes[i]);
    repeat (20) @(posedge fab_clk);

    // Inject the mismatch
    tx_before = u_partner.tx_tlps;
    link_unsure = 1;
    pcr_wr(PCR_LOCKSTEP_INJECT, 32'h1);
    inject_cycle = fab_cycle;
    note("lockstep: mismatch injected");
    u_cpu.wait_done(r);
    if (r.resp != RESP_SLVERR) fail($sformatf("lockstep: read in flight ended with %0d, expected SLVERR", r.resp));
    if (r.done_cycle - inject_cycle > 64) fail($sformatf("lockstep: read in flight ended %0d cycles after the mismatch", r.done_cycle - inject_cycle));
    link_usable = 0;
    link_unsure = 0;
    maybe_tlps.delete();
    exp_p.delete();
    exp_np.delete();

    // New requests end at once, own registers stay readable
    after.push_back(mmio_write_random(MMIO32 + 64'h500, 1, 16'hFFFF, 4'h3));
    after.push_back(mmio_read(MMIO32 + 64'h500, 1, 4'h3));
    after.push_back(u_cpu.post_read(ECAM_BASE + 64'h0010_0000, 0, 2, 4'h4));
    foreach (after[i]) begin
      u_cpu.wait_done(after[i]);
      if (after[i].done_cycle - after[i].accept_cycle > 64) begin
        fail($sformatf("lockstep: request %0d after the mismatch took %0d cycles", i, after[i].done_cycle - after[i].accept_cycle));
      end
    end
    pcr_rd(PCR_STATUS, v);
    if (v[2] != 1'b1 || v[3] != 1'b0) fail($sformatf("lockstep: PCR_STATUS %h, expected the lockstep error and the link unusable", v));
    if (irq_err !== 1'b1) fail("lockstep: irq_err low after the mismatch");
    unc_expect[UNC_INTERNAL] = 1;
    check_aer("lockstep");
    check_irq_err(1, "lockstep");

    // Return the credits and check that the stopped engine sends nothing
    u_partner.hold_class[FC_P] = 0;
    u_partner.release_held(FC_P, u_partner.held_hdr[FC_P], u_partner.held_data[FC_P]);
    u_partner.cpl_hold = 0;
    repeat (200) @(posedge tl_clk);
    if (u_partner.tx_tlps > tx_before + 1) fail($sformatf("lockstep: %0d TLPs sent after the mismatch", u_partner.tx_tlps - tx_before));

    // Clear it with tl_rst_n and access the port in the first cycle after release
    note("lockstep: tl_rst_n and restart");
    u_partner.auto_link = 0;
    stray_ok = 1;
    pulse_tl_reset(6, 0.2);
    r = u_cpu.post_read(64'(PCR_STATUS), 0, 2, 4'h5);
    after.delete();
    after.push_back(mmio_read(MMIO32 + 64'h600, 1, 4'h6));
    link_unsure = 0;
    foreach (after[i]) u_cpu.wait_done(after[i]);
    u_cpu.wait_done(r);
    u_partner.auto_link = 1;
    u_partner.start_link();
    wait_link_usable();
    repeat (50) @(posedge tl_clk);
    maybe_tlps.delete();
    u_partner.answers.delete();
    stray_ok = 0;
    pcr_rd(PCR_STATUS, v);
    if (v[3:0] != 4'b1001) fail($sformatf("lockstep: PCR_STATUS %h after tl_rst_n, expected link up and usable", v));
    unc_allow[UNC_UNEXP_CPL] = 1;
    check_aer("lockstep after reset");
    check_irq_err(0, "lockstep after reset");
    begin
      logic [63:0] a;
      a = host_alloc(256, 0, 1);
      void'(dma_write(a, 256));
      void'(dma_read(a, 256));
      r = mmio_write_random(MMIO32 + 64'h700, 1, 16'hFFFF, 4'h1);
      u_cpu.wait_done(r);
      r = mmio_read(MMIO32 + 64'h700, 1, 4'h1);
      u_cpu.wait_done(r);
    end
    quiesce("lockstep restart");
  endtask

  // Background traffic for reset tests
  task automatic start_traffic(int n);
    for (int i = 0; i < n; i++) begin
      void'(dma_write(host_alloc(128, (i % 2) * 4, 1), 128));
      void'(dma_read(host_alloc(128, 0, 1), 128));
      void'(mmio_write_random(MMIO32 + 64'h8000 + 64'(16 * i), 1, 16'hFFFF, 4'(i)));
      void'(mmio_read(MMIO32 + 64'h9000 + 64'(16 * i), 1, 4'(i)));
    end
  endtask

  // Wait for an idle port to close its receive gate again
  // dl_rx_ready carries the rg_rx enable, so it reads 0 once the gate is closed.
  task automatic check_rx_gate_closed(string where);
    int closed;
    int waited;
    closed = 0;
    waited = 0;
    while (closed < 16 && waited < 400) begin
      @(posedge tl_clk);
      waited++;
      closed = (dl_rx_ready || dl_rx_valid) ? 0 : closed + 1;
    end
    if (closed < 16) begin
      fail($sformatf("%s: dl_rx_ready still 1 after %0d idle cycles, so the receive gate stayed open", where, waited));
    end else begin
      note($sformatf("%s: receive gate closed after %0d idle cycles", where, waited - 16));
    end
  endtask

  // Each reset alone in mid-traffic, and an access in the first cycle after it
  task automatic test_resets();
    real         phases [4];
    cpu_req      r;
    cpu_req      w;
    logic [31:0] v;
    watchdog_cycles = 60000;
    phases = '{0.0, 0.29, 0.58, 0.87};
    bring_up(256, 0);

    // Link-side reset, with InitFC in the first cycle after release on even phases
    foreach (phases[p]) begin
      bit fast;
      int seen;
      fast = (p % 2) == 0;
      note($sformatf("resets: tl_rst_n in mid-traffic, phase %0.2f ns%s", phases[p], fast ? ", InitFC in the first cycle" : ""));
      start_traffic(6);
      repeat (40 + 7 * p) @(posedge tl_clk);
      u_partner.auto_link  = fast;
      u_partner.init_delay = 0;
      stray_ok = 1;
      pulse_tl_reset(4 + p, phases[p]);

      // First fab_clk cycle after release: the link is not usable yet
      link_unsure = fast;
      r = mmio_read(MMIO32 + 64'h100, 1, 4'h7);
      w = u_cpu.post_read(64'(PCR_ID), 0, 2, 4'h8);
      u_cpu.wait_done(r);
      u_cpu.wait_done(w);
      if (!fast && !r.lost && r.resp != RESP_SLVERR) fail($sformatf("resets: MMIO read after tl_rst_n got %0d, expected SLVERR", r.resp));
      if (!fast) begin
        u_partner.auto_link = 1;
        u_partner.start_link();
      end
      wait_link_usable();
      u_partner.init_delay = 8;

      // Check that every InitFC was taken by sending a posted write
      repeat (100) @(posedge tl_clk);
      drop_unsure_reads();
      maybe_tlps.delete();
      seen = u_partner.posted_seen;
      w = mmio_write_random(MMIO32 + 64'hB00, 1, 16'h000F, 4'h1);
      u_cpu.wait_done(w);
      repeat (300) @(posedge tl_clk);
      if (u_partner.posted_seen == seen) begin
        fail("resets: no posted TLP leaves after tl_rst_n, so an InitFC sent right after release was lost");
      end
      quiesce_after_reset("resets tl_rst_n");
    end

    // Fabric-side reset
    foreach (phases[p]) begin
      note($sformatf("resets: fab_rst_n in mid-traffic, phase %0.2f ns", phases[p]));
      start_traffic(6);
      repeat (40 + 5 * p) @(posedge fab_clk);
      stray_ok = 1;
      r = u_cpu.post_read(64'(PCR_ID), 0, 2, 4'h9);
      pulse_fab_reset(4 + p, phases[p]);

      // First cycle after release: registers answer, memory space is disabled again
      w = mmio_write_random(MMIO32 + 64'h200, 1, 16'hFFFF, 4'hA);
      begin
        tlp t;
        t = dma_write(host_alloc(64, 0, 1), 64);
        t.maybe = 1;
        t = dma_read(host_alloc(64, 0, 1), 64);
        t.maybe = 1;
      end
      u_cpu.wait_done(w);
      u_cpu.wait_done(r);
      if (w.resp != RESP_DECERR) fail($sformatf("resets: MMIO write after fab_rst_n got %0d, expected DECERR", w.resp));
      if (!r.lost && (r.resp != RESP_OKAY || r.rdata[0][31:0] != PCR_ID_VALUE)) begin
        fail($sformatf("resets: PCR_ID held across fab_rst_n read %h response %0d", r.rdata[0][31:0], r.resp));
      end
      repeat (20) @(posedge fab_clk);
      setup_port(256, 0);
      quiesce_after_reset("resets fab_rst_n");
      check_rx_gate_closed("resets fab_rst_n");
    end

    // Link-side reset with dl_link_up held at 1: the limits are cleared, so a write waits for an UpdateFC
    begin
      int seen;
      int waited;
      int w_base;
      note("resets: tl_rst_n with dl_link_up held at 1 and a DMA write open on m_axi");

      // Stop W after two beats of a DMA write to hold off the fabric side's application of the reset
      w_base = u_mem.w_count;
      u_mem.w_limit = w_base + 2;
      void'(dma_write(host_alloc(256, 0, 1), 256));
      waited = 0;
      while (u_mem.w_count < u_mem.w_limit && waited < 2000) begin
        @(posedge fab_clk);
        waited++;
      end
      if (u_mem.w_count < u_mem.w_limit) fail("resets: the DMA write to hold open never reached m_axi W");
      repeat (8) @(posedge fab_clk);
      #(0.3);
      u_partner.keep_link = 1;
      tl_rst_n = 0;
      stray_ok = 1;
      on_tl_reset();
      link_unsure = 0;

      // Check that the link reads down while tl_rst_n is low, although the fabric side has not applied it
      repeat (16) @(posedge fab_clk);
      pcr_rd(PCR_STATUS, v);
      if (v[0] || v[3]) fail($sformatf("resets: PCR_STATUS %h while tl_rst_n is low", v));
      w = mmio_write_random(MMIO32 + 64'hC40, 1, 16'hFFFF, 4'h1);
      u_cpu.wait_done(w);
      if (w.resp != RESP_SLVERR) fail($sformatf("resets: MMIO write while tl_rst_n is low got %0d, expected SLVERR", w.resp));
      note($sformatf("resets: PCR_STATUS %h and MMIO write response %0d while tl_rst_n is low", v, w.resp));

      // Let the write finish, and with it the application of the reset, before tl_rst_n rises
      u_mem.w_limit = -1;
      waited = 0;
      while (u_mem.w_count < w_base + 16 && waited < 2000) begin
        @(posedge fab_clk);
        waited++;
      end
      repeat (12) @(posedge tl_clk);
      #(0.1);
      link_unsure = 1;
      tl_rst_n = 1;
      u_partner.keep_link = 0;
      do begin
        repeat (8) @(posedge fab_clk);
        pcr_rd(PCR_STATUS, v);
      end while (!v[3]);
      link_usable = 1;
      link_unsure = 0;
      maybe_tlps.delete();
      seen = u_partner.posted_seen;
      w = mmio_write_random(MMIO32 + 64'hC00, 1, 16'hFFFF, 4'h1);
      u_cpu.wait_done(w);
      repeat (300) @(posedge tl_clk);
      if (u_partner.posted_seen != seen) fail("resets: posted TLP sent after tl_rst_n before any UpdateFC");
      u_partner.update_pending[FC_P] = 1;
      quiesce("resets UpdateFC after tl_rst_n");
      if (u_partner.posted_seen != seen + 1) fail("resets: posted TLP not sent after the UpdateFC that followed tl_rst_n");

      // Retrain to get the infinite completion credits back
      u_partner.link_down();
      while (dl_link_up) @(posedge tl_clk);
      on_link_down();
      repeat (520) @(posedge tl_clk);
      u_partner.start_link();
      wait_link_usable();
      discarded_tlps.delete();
      quiesce_after_reset("resets tl_rst_n link held");
    end

    // Link-side reset that falls and rises while W of a DMA write is held, with the link kept and retrained
    tl_reset_in_held_write(1);
    tl_reset_in_held_write(0);

    // Step the first posted TLP after a link-side reset through every retirement slot
    for (int slot = 0; slot < 8; slot++) begin
      logic [63:0] a;
      note($sformatf("resets: tl_rst_n, then one posted write, pass %0d of 8", slot + 1));
      pulse_tl_reset(4, 0.0);
      wait_link_usable();
      a = host_alloc(64, 0, 1);
      void'(dma_write(a, 64));
      void'(dma_read(a, 64));
      quiesce($sformatf("resets retirement pass %0d", slot + 1));
    end

    check_aer("resets");
  endtask

  // First port request and first partner completion of each tag since the watch was cleared, in fab_clk cycles
  bit         tag_watch = 0;
  bit         rx_in_cpl = 0;
  logic [7:0] rx_cpl_tag;
  longint     tag_request_cycle    [logic [7:0]];
  longint     tag_completion_cycle [logic [7:0]];

  always @(posedge tl_clk) begin
    if (tag_watch && tl_rst_n) begin
      if (dl_tx_valid && dl_tx_ready && dl_tx_sop && !tag_request_cycle.exists(dl_tx_data[47:40])
          && ((dl_tx_data[28:24] == TYPE_MEM && !dl_tx_data[30]) || dl_tx_data[28:24] == TYPE_CFG0
              || dl_tx_data[28:24] == TYPE_CFG1)) begin
        tag_request_cycle[dl_tx_data[47:40]] = fab_cycle;
      end
      if (dl_rx_valid && dl_rx_ready) begin
        if (dl_rx_sop) begin
          rx_in_cpl  = dl_rx_data[28:24] == TYPE_CPL;
          rx_cpl_tag = dl_rx_data[79:72];
        end
        if (dl_rx_eop && rx_in_cpl && !tag_completion_cycle.exists(rx_cpl_tag)) begin
          tag_completion_cycle[rx_cpl_tag] = fab_cycle;
        end
      end
    end
  end

  // Fabric reset with three tags held: a read answered late, a read never answered and a read kept after its
  // timeout
  // No new request may take one of them until a completion with its tag has been discarded or one timeout
  // period of the value written after the release has passed. New reads stream with slow answers, so that a
  // late completion taken as their data would show.
  task automatic test_reset_held_tags();
    cpu_req      r;
    cpu_req      batch[$];
    logic [7:0]  held[$];
    logic [7:0]  tag;
    logic [7:0]  late_tag;
    longint      release_cycle;
    realtime     release_time;
    longint      bound;
    longint      deadline;
    longint      answered;
    bit          unanswered_seen;
    string       missing;
    int          count;
    int          periods;
    watchdog_cycles = tl_cycle + 30000;
    note("resets: fabric reset with CPU read tags held");

    // Start from a fabric reset, so that the held tags are the first that the port grants after one
    stray_ok = 1;
    pulse_fab_reset(8, 0.37);
    repeat (20) @(posedge fab_clk);
    setup_port(256, 0);
    quiesce("resets held tags start");
    stray_ok = 0;
    check_aer("resets held tags start");

    // Time out a read that gets no answer, so that its tag is kept
    tag_request_cycle.delete();
    tag_watch = 1;
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
    u_partner.cpl_override.push_back(u_partner.CO_DROP);
    r = mmio_read(MMIO32 + 64'hD00, 1, 4'h5);
    r.any_resp = 1;
    u_cpu.wait_done(r, 4000);
    if (r.resp != RESP_SLVERR) fail($sformatf("resets held tags: read without an answer got %0d, expected SLVERR", r.resp));

    // Send a read never answered and a read answered late, and assert fab_rst_n while all three tags are held
    u_partner.late_delay = 1600;
    u_partner.cpl_override.push_back(u_partner.CO_DROP);
    u_partner.cpl_override.push_back(u_partner.CO_LATE);
    batch.push_back(mmio_read(MMIO32 + 64'hD10, 1, 4'h6));
    batch.push_back(mmio_read(MMIO32 + 64'hD20, 1, 4'h7));
    count = 0;
    while (tag_request_cycle.num() < 3 && count < 2000) begin
      @(posedge tl_clk);
      count++;
    end
    repeat (20) @(posedge fab_clk);
    foreach (tag_request_cycle[t]) held.push_back(t);
    if (held.size() != 3 || u_partner.cpl_override.size() != 0 || u_partner.late.size() != 1) begin
      fail($sformatf("resets held tags: %0d tags on the link and %0d late answers before the reset, expected 3 and 1",
                     held.size(), u_partner.late.size()));
      return;
    end
    late_tag = u_partner.late[0].req.tag();
    note($sformatf("resets held tags: tags %p held at fab_rst_n", held));
    batch.delete();
    pulse_fab_reset(8, 0.37);
    release_cycle = fab_cycle;
    release_time  = $realtime;
    tag_request_cycle.delete();
    tag_completion_cycle.delete();

    // Set a short timeout after the release, and hold the partner to the same bound
    repeat (20) @(posedge fab_clk);
    setup_port(256, 0);
    periods = 3;
    pcr_wr(PCR_CPL_TIMEOUT, 32'(periods));
    foreach (held[i]) begin
      u_partner.np_tags[held[i]] = release_time + (real'(periods) * 1024.0 - 32.0) * fab_period;
    end
    clear_aer_expect();
    unc_expect[UNC_UNEXP_CPL]  = 1;
    unc_allow[UNC_CPL_TIMEOUT] = 1;

    // Stream reads two at a time until the late completion has been sent and both kinds of held tag are granted
    // again
    // The port may keep granting lower free tags, so a tag that it never needs again is not waited for.
    u_partner.cpl_delay = 200;
    deadline = release_cycle + (periods + 1) * 1024 + 2048;
    count    = 0;
    do begin
      for (int i = 0; i < 2; i++) begin
        batch.push_back(mmio_read(MMIO32 + 64'hD40 + 64'(16 * (count % 64)), 1, 4'(8 + i)));
        count++;
      end
      foreach (batch[i]) u_cpu.wait_done(batch[i], 4000);
      batch.delete();
      unanswered_seen = 0;
      foreach (held[i]) if (held[i] != late_tag && tag_request_cycle.exists(held[i])) unanswered_seen = 1;
    end while (!(unanswered_seen && tag_request_cycle.exists(late_tag) && u_partner.late.size() == 0)
               && fab_cycle < deadline);
    u_partner.cpl_delay = 8;
    note($sformatf("resets held tags: %0d reads after the release", count));

    // Check each held tag against its late completion and the timeout bound
    bound = release_cycle + periods * 1024 - 32;
    foreach (held[i]) begin
      tag      = held[i];
      answered = tag_completion_cycle.exists(tag) ? tag_completion_cycle[tag] : -1;
      if (!tag_request_cycle.exists(tag)) begin
        note($sformatf("resets held tags: tag %h not granted again within %0d fab_clk cycles of the release", tag,
                       fab_cycle - release_cycle));
      end else if (tag_request_cycle[tag] < bound && (answered < 0 || tag_request_cycle[tag] <= answered)) begin
        missing = (answered < 0) ? "any completion with it" : "its late completion";
        fail($sformatf("resets held tags: tag %h sent again %0d fab_clk cycles after the release, before %s and before one timeout period of %0d",
                       tag, tag_request_cycle[tag] - release_cycle, missing, periods * 1024));
      end else begin
        note($sformatf("resets held tags: tag %h sent again %0d fab_clk cycles after the release%s", tag,
                       tag_request_cycle[tag] - release_cycle,
                       (answered < 0) ? "" : $sformatf(", its late completion came at %0d", answered - release_cycle)));
      end
    end
    if (!tag_completion_cycle.exists(late_tag) || !tag_request_cycle.exists(late_tag)) begin
      fail($sformatf("resets held tags: tag %h of the late completion not answered and granted again within %0d fab_clk cycles",
                     late_tag, fab_cycle - release_cycle));
    end
    if (!unanswered_seen) begin
      fail($sformatf("resets held tags: no tag of an unanswered read granted again within %0d fab_clk cycles",
                     fab_cycle - release_cycle));
    end
    tag_watch = 0;

    // Check that the late completion is logged as unexpected
    quiesce("resets held tags after");
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    check_aer("resets held tags");
  endtask

  // Completion matching: each completion is judged whole, on arrival, by Requester ID and tag
  tlp cpl_held_req[$];
  tlp cpl_held_exp[$];

  // Take the given number of held requests off the partner, which then leaves their answers to the test
  task automatic cpl_take_requests(string where, int count);
    int waited;
    waited = 0;
    while (u_partner.answers.size() < count && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    cpl_held_req.delete();
    cpl_held_exp.delete();
    if (u_partner.answers.size() != count) begin
      fail($sformatf("%s: %0d requests on the link, expected %0d", where, u_partner.answers.size(), count));
      return;
    end
    foreach (u_partner.answers[i]) begin
      cpl_held_req.push_back(u_partner.answers[i].req);
      cpl_held_exp.push_back(u_partner.answers[i].exp);
    end
    u_partner.answers.delete();
  endtask

  // Wait until the partner has sent everything queued for dl_rx
  task automatic cpl_wait_sent();
    int waited;
    waited = 0;
    while ((u_partner.send_q.size() > 0 || u_partner.cur_busy) && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
  endtask

  function automatic tlp cpl_filler(logic [15:0] requester, logic [7:0] tag, int dws, int byte_count);
    logic [31:0] data[$];
    repeat (dws) data.push_back(32'hDEAD_BEEF);
    return make_cpl(PARTNER_ID, CPL_SC, byte_count, requester, tag, 7'd0, data);
  endfunction

  // Oversize completions ahead of the right one: a read, a configuration write and a configuration read
  task automatic cpl_oversize_cases();
    cpu_req       r;
    logic [127:0] data[$];
    logic [15:0]  strb[$];
    logic [63:0]  cfg_addr;
    watchdog_cycles = tl_cycle + 20000;
    note("errors: completions with more data than the request");
    u_partner.cpl_hold = 1;

    // Send 8 DW for a read of 4 DW, then the right completion
    r = mmio_read(MMIO32 + 64'hA00, 1, 4'h2);
    cpl_take_requests("errors oversize read", 1);
    if (cpl_held_req.size() == 1) begin
      u_partner.send(cpl_filler(PORT_ID, cpl_held_req[0].tag(), 8, 32));
      cpl_wait_sent();
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
    end
    u_cpu.wait_done(r, 3000);
    if (r.resp != RESP_OKAY) fail($sformatf("errors oversize read: response %0d, expected OKAY", r.resp));

    // Send a CplD of one DW for a configuration write, and 40 cycles later its Cpl
    cfg_addr = ECAM_BASE + 64'h0010_0000 + 64'h18;
    data.push_back(128'h5A5A_0001 << 64);
    strb.push_back(16'h0F00);
    r = u_cpu.post_write(cfg_addr, data, strb, 2, 4'h1);
    cpl_take_requests("errors oversize configuration write", 1);
    if (cpl_held_req.size() == 1) begin
      u_partner.send(cpl_filler(PORT_ID, cpl_held_req[0].tag(), 1, 4));
      cpl_wait_sent();
      repeat (40) @(posedge tl_clk);
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
    end
    u_cpu.wait_done(r, 3000);
    if (r.resp != RESP_OKAY) fail($sformatf("errors oversize configuration write: BRESP %0d, expected OKAY", r.resp));

    // Send 2 DW with Byte Count 8 for a 4-byte configuration read, then the right completion
    r = u_cpu.post_read(cfg_addr, 0, 2, 4'h2);
    cpl_take_requests("errors oversize configuration read", 1);
    if (cpl_held_req.size() == 1) begin
      u_partner.send(cpl_filler(PORT_ID, cpl_held_req[0].tag(), 2, 8));
      cpl_wait_sent();
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
    end
    u_cpu.wait_done(r, 3000);
    if (r.resp != RESP_OKAY) fail($sformatf("errors oversize configuration read: RRESP %0d, expected OKAY", r.resp));

    u_partner.cpl_hold = 0;
    unc_expect[UNC_UNEXP_CPL] = 1;
    quiesce("errors oversize completions");
    check_aer("errors oversize completions");
  endtask

  // A second completion for a finished read arrives while its R beat is held, and the address is read again as
  // the completion enters the port, so the second read takes the tag a few cycles after the completion arrived
  task automatic cpl_stale_after_read();
    cpu_req     first;
    cpu_req     again;
    logic [7:0] tag;
    int         sent;
    watchdog_cycles = tl_cycle + 20000;
    note("errors: second completion for a read whose R beat waits");
    u_cpu.rready_pct   = 0;
    u_partner.cpl_hold = 1;
    first = mmio_read(MMIO32 + 64'hA40, 1, 4'h3);
    cpl_take_requests("errors stale completion", 1);
    u_partner.cpl_hold = 0;
    sent = u_partner.np_seen;
    if (cpl_held_req.size() == 1) begin
      tag = cpl_held_req[0].tag();
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
      while (!s_axi_rvalid) @(posedge fab_clk);
      u_partner.send(cpl_filler(PORT_ID, tag, 4, 16));
      while (!u_partner.cur_busy) @(posedge tl_clk);
    end
    again = mmio_read(MMIO32 + 64'hA40, 1, 4'h3);
    cpl_wait_sent();
    repeat (40) @(posedge tl_clk);
    u_cpu.rready_pct = 100;
    u_cpu.wait_done(first, 3000);
    u_cpu.wait_done(again, 3000);
    if (again.resp != RESP_OKAY) fail($sformatf("errors stale completion: second read got %0d, expected OKAY", again.resp));
    if (u_partner.np_seen == sent) fail("errors stale completion: second read answered without its MRd on dl_tx");
    unc_expect[UNC_UNEXP_CPL] = 1;
    quiesce("errors stale completion");
    check_aer("errors stale completion");
  endtask

  // Two reads on the link, answered out of order with an unexpected completion between the two answers
  // The reads are two single-beat bursts, which leave as two MRds just as the beats of a WRAP burst do.
  task automatic cpl_unexpected_between(bit late);
    cpu_req     r;
    cpu_req     second;
    cpu_req     lost;
    logic [7:0] stray;
    string      where;
    watchdog_cycles = tl_cycle + 20000;
    where = late ? "errors late completion between answers" : "errors unknown tag between answers";
    note(where);
    stray = 8'h15;

    // Time a read out first, so that its tag is late
    if (late) begin
      pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
      u_partner.cpl_hold = 1;
      lost = mmio_read(MMIO32 + 64'hA80, 1, 4'h4);
      lost.any_resp = 1;
      cpl_take_requests(where, 1);
      if (cpl_held_req.size() == 1) stray = cpl_held_req[0].tag();
      u_cpu.wait_done(lost, 4000);
      if (lost.resp != RESP_SLVERR) fail($sformatf("%s: read without an answer got %0d, expected SLVERR", where, lost.resp));
      unc_expect[UNC_CPL_TIMEOUT] = 1;
    end else begin
      pcr_wr(PCR_CPL_TIMEOUT, 32'd2);
    end

    u_partner.cpl_hold = 1;
    r      = mmio_read(MMIO32 + 64'hA90, 1, 4'h5);
    second = mmio_read(MMIO32 + 64'hAA0, 1, 4'h5);
    cpl_take_requests(where, 2);
    u_partner.cpl_hold = 0;
    if (cpl_held_req.size() == 2) begin
      u_partner.answer(cpl_held_req[1], cpl_held_exp[1]);
      u_partner.send(cpl_filler(PORT_ID, stray, 4, 16));
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
    end
    u_cpu.wait_done(r, 6000);
    u_cpu.wait_done(second, 6000);
    if (second.resp != RESP_OKAY) fail($sformatf("%s: read answered first got %0d, expected OKAY", where, second.resp));
    if (r.resp != RESP_OKAY) begin
      fail($sformatf("%s: read got %0d after %0d cycles, expected OKAY", where, r.resp, r.done_cycle - r.accept_cycle));
    end else begin
      note($sformatf("%s: read returned after %0d cycles", where, r.done_cycle - r.accept_cycle));
    end
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    unc_expect[UNC_UNEXP_CPL] = 1;
    unc_allow[UNC_CPL_TIMEOUT] = 1;
    quiesce(where);
    check_aer(where);
  endtask

  // Completions for every tag while a read waits for non-posted credit
  // The read holds its tag and its completion space, but its MRd has not left, so no completion can be its data.
  task automatic cpl_before_request();
    cpu_req r;
    int     spare;
    int     sent;
    string  where;
    watchdog_cycles = tl_cycle + 20000;
    where = "errors completions before the request";
    note($sformatf("%s: spend non-posted credit", where));
    u_partner.hold_class[FC_NP] = 1;
    spare = (u_partner.dut_hdr[FC_NP] - u_partner.used_hdr[FC_NP]) & 8'hFF;
    for (int i = 0; i < spare; i++) begin
      r = mmio_read(MMIO32 + 64'hB00 + 64'(16 * i), 1, 4'h4);
      u_cpu.wait_done(r);
    end
    repeat (64) @(posedge tl_clk);

    // Queue the read, then send a completion with each tag
    sent = u_partner.np_seen;
    r = mmio_read(MMIO32, 1, 4'h5);
    repeat (200) @(posedge tl_clk);
    note($sformatf("%s: eight completions while the MRd waits", where));
    for (int tag = 0; tag < 8; tag++) begin
      u_partner.send(cpl_filler(PORT_ID, 8'(tag), 4, 16));
    end
    cpl_wait_sent();
    repeat (200) @(posedge tl_clk);
    if (r.done) fail($sformatf("%s: read returned %0d before its MRd left", where, r.resp));
    if (u_partner.np_seen != sent) fail($sformatf("%s: the MRd left without non-posted credit", where));

    // Give credit back, so that the MRd leaves and the device answers it
    u_partner.hold_class[FC_NP] = 0;
    u_partner.release_held(FC_NP, u_partner.held_hdr[FC_NP], u_partner.held_data[FC_NP]);
    u_cpu.wait_done(r, 4000);
    if (r.resp != RESP_OKAY) fail($sformatf("%s: read got %0d, expected OKAY", where, r.resp));
    if (u_partner.np_seen == sent) fail($sformatf("%s: read answered without its MRd on dl_tx", where));
    unc_expect[UNC_UNEXP_CPL] = 1;
    quiesce(where);
    check_aer(where);
  endtask

  // Start of the first completion of each tag on dl_rx and the first R beat of each ID, in tl_clk cycles
  bit     window_watch = 0;
  longint window_cpl_start [logic [7:0]];
  longint window_r_cycle   [logic [3:0]];

  always @(posedge tl_clk) begin
    if (window_watch && dl_rx_valid && dl_rx_ready && dl_rx_sop && dl_rx_data[28:24] == TYPE_CPL
        && !window_cpl_start.exists(dl_rx_data[79:72])) begin
      window_cpl_start[dl_rx_data[79:72]] = tl_cycle;
    end
  end

  always @(posedge fab_clk) begin
    if (window_watch && s_axi_rvalid && s_axi_rready && !window_r_cycle.exists(s_axi_rid)) begin
      window_r_cycle[s_axi_rid] = tl_cycle;
    end
  end

  // One read A times out while its completion arrives, with read P on the link and read C waiting for A's space
  // The start is taken at a fixed phase of the timeout prescaler, so A times out at the same cycle each time.
  // A calibration start leaves P and C out and sends A's completion once A has ended.
  task automatic cpl_window_case(int phase, bit calibrate, int lead, longint span, output longint slverr_after);
    cpu_req      a;
    cpu_req      p;
    cpu_req      c;
    cpu_req      both;
    tlp          a_req;
    tlp          a_exp;
    tlp          p_req;
    tlp          p_exp;
    longint      start;
    longint      a_start;
    logic [31:0] unc;
    int          waited;
    string       where;
    where = calibrate ? "errors timeout window, calibration" : $sformatf("errors timeout window, lead %0d", lead);
    slverr_after = 0;
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1);
    while (fab_cycle % 1024 != phase) @(posedge fab_clk);
    start = tl_cycle;
    window_cpl_start.delete();
    window_r_cycle.delete();
    window_watch = 1;
    u_partner.cpl_hold = 1;
    a = mmio_read(MMIO32 + 64'hC00, 1, 4'h7);
    a.any_resp = 1;
    cpl_take_requests(where, 1);
    if (cpl_held_req.size() != 1) return;
    a_req = cpl_held_req[0];
    a_exp = cpl_held_exp[0];

    if (!calibrate) begin
      // Fill the completion space with P, so that C waits for A's
      while (tl_cycle < start + span - 400) @(posedge tl_clk);
      p = mmio_read(MMIO32 + 64'hC40, 1, 4'h8);
      cpl_take_requests(where, 1);
      if (cpl_held_req.size() != 1) return;
      p_req = cpl_held_req[0];
      p_exp = cpl_held_exp[0];
      c = mmio_read(MMIO32 + 64'hC80, 1, 4'h9);

      // Start A's completion the lead before A's SLVERR, allowing two cycles for the partner to take it
      while (tl_cycle < start + span - lead - 2) @(posedge tl_clk);
      u_partner.answer(a_req, a_exp);
      u_cpu.wait_done(a, 4000);

      // C takes A's space at once, before P is answered
      waited = 0;
      while (u_partner.answers.size() == 0 && waited < 400) begin
        @(posedge tl_clk);
        waited++;
      end
      if (u_partner.answers.size() == 0) begin
        fail($sformatf("%s: read C still waits for space %0d cycles after read A ended", where, waited));
      end
      cpl_take_requests(where, 1);
      if (cpl_held_req.size() == 1) u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
      u_partner.answer(p_req, p_exp);
      u_partner.cpl_hold = 0;
      u_cpu.wait_done(c, 4000);
      u_cpu.wait_done(p, 4000);
      if (c.resp != RESP_OKAY) fail($sformatf("%s: read C got %0d, expected OKAY", where, c.resp));
      if (p.resp != RESP_OKAY) fail($sformatf("%s: read P got %0d, expected OKAY", where, p.resp));
    end else begin
      u_partner.cpl_hold = 0;
      u_cpu.wait_done(a, 4000);
      repeat (30) @(posedge tl_clk);
      u_partner.answer(a_req, a_exp);
      cpl_wait_sent();
    end
    repeat (100) @(posedge tl_clk);
    window_watch = 0;

    // Report where A's completion started against A's response
    if (window_r_cycle.exists(4'h7)) slverr_after = window_r_cycle[4'h7] - start;
    a_start = window_cpl_start.exists(a_req.tag()) ? window_cpl_start[a_req.tag()] : 0;
    note($sformatf("%s: A got %0d %0d cycles after the start, its completion started %0d cycles before that", where,
                   a.resp, slverr_after, start + slverr_after - a_start));

    // A timed-out read's completion is dropped and logged
    if (a.resp == RESP_SLVERR) begin
      cfg_rd(AER_UNC_STATUS, unc);
      if (!unc[UNC_UNEXP_CPL]) fail($sformatf("%s: A ended with SLVERR, but its completion was not logged as unexpected", where));
      unc_expect[UNC_UNEXP_CPL]   = 1;
      unc_expect[UNC_CPL_TIMEOUT] = 1;
    end else if (a.resp != RESP_OKAY) begin
      fail($sformatf("%s: read A got %0d, expected OKAY or SLVERR", where, a.resp));
    end

    // Nothing is left open: a read of the whole completion space still passes
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    both = mmio_read(MMIO32 + 64'hD00, 2, 4'hA);
    u_cpu.wait_done(both, 4000);
    if (both.resp != RESP_OKAY) fail($sformatf("%s: read of the whole completion space got %0d, expected OKAY", where, both.resp));
    quiesce(where);
    check_aer(where);
  endtask

  // Sweep A's completion over the cycles around A's timeout, each from a fresh start
  task automatic cpl_timeout_window();
    int     leads[$];
    int     phase;
    longint span;
    watchdog_cycles = tl_cycle + 60000;
    note("errors: completion around its read's timeout");

    // Find A's timeout at one phase, then move the start later so that A times out about 1150 cycles after it
    cpl_window_case(0, 1, 0, 0, span);
    phase = int'(span * 1176 / 1000) - 1150;
    if (phase < 0) phase = 0;
    phase = phase % 1024;
    cpl_window_case(phase, 1, 0, 0, span);
    leads = '{25, 22, 21, 20, 19, 16, 12, 8, 4, 0, -3};
    foreach (leads[i]) begin
      longint took;
      watchdog_cycles = tl_cycle + 20000;
      cpl_window_case(phase, 0, leads[i], span, took);
    end
  endtask

  // A completion for another requester with an outstanding tag
  task automatic cpl_foreign_requester();
    cpu_req r;
    tlp     t;
    watchdog_cycles = tl_cycle + 20000;
    note("errors: completion for another requester");
    u_partner.cpl_hold = 1;
    r = mmio_read(MMIO32 + 64'hAC0, 1, 4'h6);
    cpl_take_requests("errors foreign requester", 1);
    u_partner.cpl_hold = 0;
    if (cpl_held_req.size() == 1) begin
      u_partner.send(cpl_filler(PARTNER_ID, cpl_held_req[0].tag(), 4, 16));
      cpl_wait_sent();
      repeat (40) @(posedge tl_clk);
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
    end
    u_cpu.wait_done(r, 3000);
    if (r.resp != RESP_OKAY) fail($sformatf("errors foreign requester: read got %0d, expected OKAY", r.resp));
    unc_expect[UNC_UNEXP_CPL] = 1;
    quiesce("errors foreign requester");
    check_aer("errors foreign requester");

    // A malformed completion for another requester is logged as malformed only
    t = cpl_filler(PARTNER_ID, 8'h03, 4, 16);
    void'(t.dw.pop_back());
    u_partner.send(t);
    unc_expect[UNC_MALFORMED] = 1;
    quiesce("errors malformed foreign completion");
    check_aer("errors malformed foreign completion");
  endtask

  // A completion taken k cycles before dl_link_up falls matched its read, so it is not unexpected
  task automatic linkdown_cpl_before_fall();
    cpu_req      r;
    logic [31:0] unc;
    int          taken;
    int          logged[$];
    watchdog_cycles = tl_cycle + 30000;
    note("linkdown: completion taken just before the fall");
    for (int k = 0; k < 24; k++) begin
      u_partner.cpl_hold = 1;
      r = mmio_read(MMIO32 + 64'hB00 + 64'(16 * (k % 8)), 1, 4'h7);
      r.any_resp = 1;
      cpl_take_requests("linkdown completion before the fall", 1);
      u_partner.cpl_hold = 0;
      if (cpl_held_req.size() != 1) break;
      taken = u_partner.rx_tlps_accepted;
      u_partner.answer(cpl_held_req[0], cpl_held_exp[0]);
      while (u_partner.rx_tlps_accepted == taken || u_partner.cur_busy) @(posedge tl_clk);
      repeat (k) @(posedge tl_clk);

      // Take the link down for about 20 cycles
      u_partner.init_delay = 16;
      link_unsure = 1;
      rxfc_settling = 1;
      u_partner.start_link();
      u_partner.link_down();
      while (dl_link_up) @(posedge tl_clk);
      on_link_down();
      while (!dl_link_up) @(posedge tl_clk);
      u_partner.init_delay = 8;
      repeat (16) @(posedge tl_clk);
      rxfc_settling = 0;
      wait_link_usable();
      u_cpu.wait_done(r, 2000);

      // Check and clear the unexpected completion status
      cfg_rd(AER_UNC_STATUS, unc);
      if (unc[UNC_UNEXP_CPL]) begin
        logged.push_back(k);
        cfg_wr(AER_UNC_STATUS, 32'(1) << UNC_UNEXP_CPL);
        cfg_wr(AER_ROOT_STATUS, 32'h0000_007F);
      end
      discarded_tlps.delete();
    end
    if (logged.size() > 0) begin
      fail($sformatf("linkdown: completion taken k cycles before the fall logged as unexpected for k = %p", logged));
    end else begin
      note("linkdown: no completion taken before the fall logged as unexpected");
    end
    quiesce("linkdown completion before the fall");
    check_aer("linkdown completion before the fall");
  endtask

  // Read PCR_STATUS and check that the link side reads as in reset
  task automatic check_link_side_closed(string where, string phase);
    logic [31:0] v;
    pcr_rd(PCR_STATUS, v);
    if (!v[1] || v[0] || v[3]) begin
      fail($sformatf("%s: PCR_STATUS %h %s, expected [1] set and [0], [3] clear", where, v, phase));
    end else begin
      note($sformatf("%s: PCR_STATUS %h %s", where, v, phase));
    end
  endtask

  // Link-side reset that falls and rises while W of a 256-byte DMA write is held after 2 beats
  // The fabric side applies the reset only once the burst has ended, so the link side stays closed after
  // tl_rst_n rises, while dl_link_up may already read 1 again.
  task automatic tl_reset_in_held_write(bit keep);
    tlp          t;
    cpu_req      w;
    cpu_req      writes[$];
    logic [31:0] v;
    logic [63:0] base;
    logic [63:0] address;
    int          w_base;
    int          b_base;
    int          bursts_base;
    int          waited;
    int          missing;
    int          seen;
    string       values;
    string       where;
    where = keep ? "resets held write, link kept" : "resets held write, link retrained";
    base  = MMIO32 + (keep ? 64'hE00 : 64'hF00);
    note($sformatf("%s: tl_rst_n pulsed while W of a 256-byte DMA write is held after 2 beats", where));

    // Hold W after two beats
    w_base      = u_mem.w_count;
    b_base      = u_mem.b_count;
    bursts_base = u_mem.bursts_done;
    u_mem.w_limit = w_base + 2;
    t = dma_write(host_alloc(256, 0, 1), 256);
    waited = 0;
    while (u_mem.w_count < u_mem.w_limit && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (u_mem.w_count < u_mem.w_limit) fail($sformatf("%s: the DMA write to hold never reached m_axi W", where));
    repeat (8) @(posedge fab_clk);

    // Assert tl_rst_n between fab_clk edges
    u_partner.keep_link  = keep;
    u_partner.auto_link  = 1;
    u_partner.init_delay = 8;
    #(0.37);
    tl_rst_n = 0;
    stray_ok = 1;
    on_tl_reset();

    // Check the status and an MMIO write while tl_rst_n is low
    repeat (12) @(posedge fab_clk);
    link_unsure = 0;
    check_link_side_closed(where, "while tl_rst_n is low");
    w = mmio_write_random(base, 1, 16'hFFFF, 4'h1);
    writes.push_back(w);
    u_cpu.wait_done(w);

    // Release tl_rst_n with W still held, and wait for dl_link_up
    @(posedge tl_clk);
    #(0.2);
    tl_rst_n = 1;
    u_partner.keep_link = 0;
    waited = 0;
    while (!dl_link_up && waited < 200) begin
      @(posedge tl_clk);
      waited++;
    end
    if (!dl_link_up) fail($sformatf("%s: dl_link_up still 0 %0d cycles after tl_rst_n rose", where, waited));
    repeat (16) @(posedge fab_clk);

    // Check that the link side stays closed while W is held, although tl_rst_n is high and dl_link_up is 1
    for (int i = 0; i < 3; i++) begin
      check_link_side_closed(where, "after tl_rst_n rose, with W held");
      repeat (20) @(posedge fab_clk);
    end
    w = mmio_write_random(base + 64'h10, 1, 16'hFFFF, 4'h1);
    writes.push_back(w);
    u_cpu.wait_done(w);
    check_link_side_closed(where, "after an MMIO write, with W held");
    if (u_mem.w_count != w_base + 2) fail($sformatf("%s: %0d W beats taken while W was held at 2", where, u_mem.w_count - w_base));
    foreach (writes[i]) begin
      if (writes[i].resp != RESP_SLVERR) begin
        fail($sformatf("%s: MMIO write %0d with W held got %0d, expected SLVERR", where, writes[i].num, writes[i].resp));
      end
    end

    // Release W, and poll until the link side is usable
    // Take PCR_STATUS as unknown to the model meanwhile, and check only that [1] never reads 1 with [0] or [3].
    u_mem.w_limit = -1;
    link_unsure = 1;
    waited = 0;
    values = "";
    do begin
      pcr_rd(PCR_STATUS, v);
      waited++;
      values = {values, $sformatf(" %h", v[3:0])};
      if (v[1] && (v[0] || v[3])) fail($sformatf("%s: PCR_STATUS %h after W was released", where, v));
    end while (!v[3] && waited < 200);
    if (!v[3]) fail($sformatf("%s: PCR_STATUS %h after %0d reads since W was released", where, v, waited));
    note($sformatf("%s: PCR_STATUS[3:0] after W was released:%s", where, values));
    link_usable = 1;
    link_unsure = 0;
    maybe_tlps.delete();

    // Check that the held burst ended with all its data and WLAST, and that its B was taken
    waited = 0;
    while (u_mem.b_count == b_base && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (u_mem.bursts_done != bursts_base + 1 || u_mem.w_count != w_base + 16 || u_mem.b_count != b_base + 1) begin
      fail($sformatf("%s: %0d bursts, %0d W beats and %0d B taken since the held write, expected 1, 16 and 1", where,
                     u_mem.bursts_done - bursts_base, u_mem.w_count - w_base, u_mem.b_count - b_base));
    end
    missing = 0;
    for (int b = 0; b < 256; b++) begin
      address = t.addr() + 64'(b);
      if (!u_mem.mem.exists(address) || u_mem.mem[address] !== t.payload_byte(b)) missing++;
    end
    if (missing > 0) fail($sformatf("%s: %0d bytes of the held write missing or wrong in memory", where, missing));

    // Send an MMIO write once the link side is usable
    w = mmio_write_random(base + 64'h20, 1, 16'hFFFF, 4'h1);
    writes.push_back(w);
    u_cpu.wait_done(w);
    if (w.resp != RESP_OKAY) fail($sformatf("%s: MMIO write after the link side opened got %0d, expected OKAY", where, w.resp));
    if (keep) u_partner.update_pending[FC_P] = 1;
    quiesce(where);

    // Check that each MMIO write given OKAY left on dl_tx exactly once, and a refused one never
    foreach (writes[i]) begin
      seen = u_partner.mwr_seen.exists(writes[i].addr) ? u_partner.mwr_seen[writes[i].addr] : 0;
      if (seen != ((writes[i].resp == RESP_OKAY) ? 1 : 0)) begin
        fail($sformatf("%s: MMIO write %0d to %h with response %0d left on dl_tx %0d times", where, writes[i].num,
                       writes[i].addr, writes[i].resp, seen));
      end else begin
        note($sformatf("%s: MMIO write %0d with response %0d left on dl_tx %0d times", where, writes[i].num,
                       writes[i].resp, seen));
      end
    end

    // Retrain after the kept link, to get the infinite completion credits back
    if (keep) begin
      u_partner.link_down();
      while (dl_link_up) @(posedge tl_clk);
      on_link_down();
      repeat (520) @(posedge tl_clk);
      u_partner.start_link();
      wait_link_usable();
      discarded_tlps.delete();
    end
    quiesce_after_reset(where);
  endtask

  // Drain after a reset, then prove that traffic is exact again
  task automatic quiesce_after_reset(string where);
    logic [63:0] a;
    cpu_req      r;
    repeat (300) @(posedge tl_clk);
    drop_unsure_reads();
    maybe_tlps.delete();
    quiesce({where, " drain"});
    stray_ok = 0;
    unc_allow = 32'h07FF_FFF0;
    check_aer({where, " drain"});
    a = host_alloc(256, 4, 1);
    void'(dma_write(a, 256));
    void'(dma_read(a, 256));
    r = mmio_write_random(MMIO32 + 64'hA00, 1, 16'hFFFF, 4'h1);
    u_cpu.wait_done(r);
    r = mmio_read(MMIO32 + 64'hA00, 1, 4'h1);
    u_cpu.wait_done(r);
    quiesce({where, " traffic"});
  endtask

  // Start a later test from reset, keeping host addresses and tags fresh
  task automatic restart(int mps = 256);
    logic [63:0] next32;
    logic [63:0] next64;
    int          tag;
    next32 = host_next32;
    next64 = host_next64;
    tag    = next_tag;
    cfg_written.delete();
    cpl_timeout     = 16'd1000;
    ecc_corrected   = 0;
    ecc_uncorrected = 0;
    link_usable     = 0;
    link_unsure     = 0;
    maybe_tlps.delete();
    discarded_tlps.delete();
    maybe_until = -1;
    stray_ok    = 0;
    reads.delete();
    u_partner.auto_link = 1;
    bring_up(mps, 0);
    host_next32 = next32;
    host_next64 = next64;
    next_tag    = tag;
  endtask

  // Wait until dl_rxfc has not moved for 16 cycles
  task automatic wait_rxfc_steady(string where, int max_cycles = 3000);
    logic [39:0] credits;
    int          steady;
    int          waited;
    credits = {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd};
    steady  = 0;
    waited  = 0;
    while (steady < 16 && waited < max_cycles) begin
      @(posedge tl_clk);
      waited++;
      if ({dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd} === credits) begin
        steady++;
      end else begin
        credits = {dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd};
        steady  = 0;
      end
    end
    if (steady < 16) fail($sformatf("%s: dl_rxfc still changing after %0d cycles", where, max_cycles));
  endtask

  function automatic void check_rxfc(string where, int ph, int pd, int nph, int npd);
    if (dl_rxfc_ph !== 8'(ph) || dl_rxfc_pd !== 12'(pd) || dl_rxfc_nph !== 8'(nph) || dl_rxfc_npd !== 12'(npd)) begin
      fail($sformatf("%s: dl_rxfc %0d/%0d/%0d/%0d, expected %0d/%0d/%0d/%0d", where, dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph,
                     dl_rxfc_npd, 8'(ph), 12'(pd), 8'(nph), 12'(npd)));
    end else begin
      note($sformatf("%s: dl_rxfc %0d/%0d/%0d/%0d as expected", where, dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd));
    end
  endfunction

  // Hold the read data of one DMA read after some rows, then arm a double-bit error in the transmit payload
  // queue and let the remaining rows in, so that the error lands on a later row of its completion
  task automatic poison_later_row(tlp t, int row, string where);
    int waited;
    waited = 0;
    while (!u_mem.r_holding && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
    if (!u_mem.r_holding) begin
      fail($sformatf("%s: the read data never stopped after %0d beats", where, row));
    end
    repeat (40) @(posedge fab_clk);
    if (!reads.exists(t.tag()) || reads[t.tag()].next != reads[t.tag()].lo) begin
      fail($sformatf("%s: the completion left before its last %0d rows were read on m_axi", where, 16 - row));
    end else begin
      reads[t.tag()].poison_ok     = 1;
      reads[t.tag()].expect_poison = 1;
    end
    note($sformatf("%s: read data held after %0d of 16 beats, double-bit error armed in the transmit payload queue",
                   where, row));
    pcr_wr(PCR_ECC_INJECT, 32'h8000_0102);
    u_mem.r_hold_after = -1;
  endtask

  // Double-bit error on a later row of a 256-byte completion (Design review, R1)
  task automatic poison_case(int row, bit follow);
    logic [63:0] a;
    logic [7:0]  tag;
    tlp          t;
    int          poisoned;
    string       where;
    where = $sformatf("poison row %0d", row);
    poisoned = u_partner.poisoned_cpls;
    a = host_alloc(256, 0, 1);
    u_mem.r_hold_lo    = a;
    u_mem.r_hold_hi    = a + 64'd256;
    u_mem.r_hold_after = row;
    t   = dma_read(a, 256);
    tag = t.tag();
    if (follow) void'(dma_read(host_alloc(256, 0, 1), 256));
    poison_later_row(t, row, where);
    quiesce(where, 20000, 0);

    // Check the poisoned completion and that it waited for its last row
    if (u_partner.poisoned_cpls != poisoned + 1) begin
      fail($sformatf("%s: %0d completions poisoned, expected exactly 1", where, u_partner.poisoned_cpls - poisoned));
    end else begin
      note($sformatf("%s: exactly one completion left with EP 1", where));
    end
    if (!u_partner.cpl_sop_time.exists(tag) || u_partner.cpl_sop_time[tag] <= u_mem.r_last_time) begin
      fail($sformatf("%s: completion started at %0.3f ns, before its last row was read on m_axi at %0.3f ns", where,
                     u_partner.cpl_sop_time.exists(tag) ? u_partner.cpl_sop_time[tag] : -1.0, u_mem.r_last_time));
    end
    u_mem.r_hold_lo = '0;
    u_mem.r_hold_hi = '0;
    ecc_uncorrected++;
    unc_expect[UNC_INTERNAL] = 1;
    settle_rx_credits(where);
    check_aer(where);
  endtask

  task automatic test_poison();
    logic [63:0] a;
    watchdog_cycles = tl_cycle + 30000;
    restart(256);

    // Exact completions before
    note("poison: two exact 256-byte completions");
    for (int i = 0; i < 2; i++) void'(dma_read(host_alloc(256, 0, 1), 256));
    quiesce("poison before");

    // Error on row 4 with a second completion right behind, then on the last row
    poison_case(4, 1);
    poison_case(15, 0);

    // Exact traffic after
    note("poison: three exact writes and reads after");
    for (int i = 0; i < 3; i++) begin
      a = host_alloc(256, 0, 1);
      void'(dma_write(a, 256));
      void'(dma_read(a, 256));
    end
    quiesce("poison after");
    check_aer("poison");
  endtask

  // Fabric reset at beat 5 of a 17-beat completion on dl_tx (Design review, R2)
  task automatic fab_reset_in_completion(bit poison);
    logic [63:0] a;
    logic [7:0]  tag;
    tlp          t;
    cpu_req      r;
    cpu_req      w;
    int          beats;
    int          waited;
    int          cpl_before;
    int          tlps_before;
    string       where;
    logic [31:0] v;
    where = poison ? "reset_burst fabric, poisoned completion" : "reset_burst fabric";
    note($sformatf("%s: fab_rst_n at beat 5 of a 256-byte completion, three more queued", where));
    u_partner.tx_ready_pct = 70;

    // Four 256-byte reads, the first of them poisoned on a later row if asked
    a = host_alloc(256, 0, 1);
    if (poison) begin
      u_mem.r_hold_lo    = a;
      u_mem.r_hold_hi    = a + 64'd256;
      u_mem.r_hold_after = 6;
    end
    t   = dma_read(a, 256);
    tag = t.tag();
    for (int i = 0; i < 3; i++) void'(dma_read(host_alloc(256, 0, 1), 256));
    if (poison) poison_later_row(t, 6, where);

    // Find beat 5 of the first completion
    beats  = 0;
    waited = 0;
    while (beats < 5 && waited < 6000) begin
      @(posedge tl_clk);
      waited++;
      if (dl_tx_valid && dl_tx_ready) begin
        if (dl_tx_sop) begin
          beats = (dl_tx_data[28:24] == TYPE_CPL && dl_tx_data[30] && dl_tx_data[79:72] == tag) ? 1 : 0;
        end else if (beats > 0) begin
          beats++;
        end
      end
    end
    if (beats < 5) begin
      fail($sformatf("%s: the first completion never reached its fifth beat", where));
      return;
    end

    // Assert fab_rst_n between tl_clk edges
    #(0.41);
    cpl_before  = u_partner.cpl_seen;
    tlps_before = u_partner.tx_tlps;
    fab_rst_n = 0;
    note($sformatf("%s: fab_rst_n asserted after beat 5", where));
    on_fab_reset();
    stray_ok = 1;
    foreach (reads[i]) begin
      reads[i].may_vanish = 0;
      reads[i].discarded  = (i != tag);
    end
    repeat (7) @(posedge fab_clk);
    #(0.23);
    fab_rst_n = 1;

    // First cycle after release: registers answer, memory space is off again
    w = mmio_write_random(MMIO32 + 64'h200, 1, 16'hFFFF, 4'hA);
    r = u_cpu.post_read(64'(PCR_ID), 0, 2, 4'h9);
    u_cpu.wait_done(w);
    u_cpu.wait_done(r);
    if (w.resp != RESP_DECERR) fail($sformatf("%s: MMIO write in the first cycle after fab_rst_n got %0d, expected DECERR", where, w.resp));
    if (r.resp != RESP_OKAY || r.rdata[0][31:0] != PCR_ID_VALUE) begin
      fail($sformatf("%s: PCR_ID in the first cycle after fab_rst_n read %h response %0d", where, r.rdata[0][31:0], r.resp));
    end

    // The completion in flight ends exactly, and nothing else was sent
    repeat (300) @(posedge tl_clk);
    if (reads.exists(tag)) begin
      fail($sformatf("%s: the completion cut by fab_rst_n never ended", where));
      reads.delete(tag);
    end
    if (u_partner.tx_tlps != tlps_before + 1 || u_partner.cpl_seen != cpl_before + 1) begin
      fail($sformatf("%s: %0d TLPs ended on dl_tx after fab_rst_n, expected only the one in flight",
                     where, u_partner.tx_tlps - tlps_before));
    end else begin
      note($sformatf("%s: only the completion in flight ended on dl_tx after the reset", where));
    end

    // Take the uncorrected count as the reset left it
    if (poison) begin
      pcr_rd(PCR_ECC_UNCORRECTED, v);
      if (v[15:0] > 16'd1) fail($sformatf("%s: PCR_ECC_UNCORRECTED %0d after fab_rst_n", where, v[15:0]));
      ecc_uncorrected = int'(v[15:0]);
      unc_allow[UNC_INTERNAL] = 1;
      u_mem.r_hold_lo = '0;
      u_mem.r_hold_hi = '0;
    end
    u_partner.tx_ready_pct = 100;
    repeat (20) @(posedge fab_clk);
    setup_port(256, 0);
    quiesce_after_reset(where);
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
  endtask

  // Link-side reset with 5 of the 16 W beats of a 256-byte DMA write sent (Design review, R2)
  task automatic tl_reset_in_write();
    tlp          writes[$];
    cpu_req      r;
    cpu_req      w;
    int          aw_base;
    int          b_base;
    int          bursts_base;
    int          aw_allowed;
    int          issued;
    int          waited;
    int          quiet;
    int          missing;
    int          stray;
    string       where;
    where = "reset_burst link-side";
    note($sformatf("%s: tl_rst_n after 5 of 16 W beats, eight 256-byte writes queued", where));
    aw_base     = u_mem.aw_count;
    b_base      = u_mem.b_count;
    bursts_base = u_mem.bursts_done;
    u_mem.w_limit = u_mem.w_count + 5;
    for (int i = 0; i < 8; i++) writes.push_back(dma_write(host_alloc(256, 0, 1), 256));
    waited = 0;
    while ((u_mem.w_count < u_mem.w_limit || !u_partner.rx_idle()) && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
    end
    repeat (60) @(posedge fab_clk);
    note($sformatf("%s: %0d write bursts issued before the reset", where, u_mem.aw_count - aw_base));

    // Assert tl_rst_n between fab_clk edges, and let W go once the reset has been seen
    // Allow 8 fab_clk cycles for the reset to reach the write address stage, through its synchronizer and the
    // stage registers, and count an address already offered then as issued.
    #(0.37);
    tl_rst_n = 0;
    stray_ok = 1;
    on_tl_reset();
    u_partner.auto_link  = 1;
    u_partner.init_delay = 8;
    repeat (8) @(posedge fab_clk);
    aw_allowed = u_mem.aw_count + (m_axi_awvalid ? 1 : 0);
    u_mem.w_limit = -1;
    repeat (12) @(posedge tl_clk);
    #(0.2);
    tl_rst_n = 1;

    // First fab_clk cycle after release: the link is not usable yet, registers answer
    link_unsure = 0;
    r = mmio_read(MMIO32 + 64'h100, 1, 4'h7);
    w = u_cpu.post_read(64'(PCR_ID), 0, 2, 4'h8);
    u_cpu.wait_done(r);
    u_cpu.wait_done(w);
    if (r.resp != RESP_SLVERR) fail($sformatf("%s: MMIO read in the first cycle after tl_rst_n got %0d, expected SLVERR", where, r.resp));
    if (w.resp != RESP_OKAY || w.rdata[0][31:0] != PCR_ID_VALUE) begin
      fail($sformatf("%s: PCR_ID in the first cycle after tl_rst_n read %h response %0d", where, w.rdata[0][31:0], w.resp));
    end
    wait_link_usable();

    // Wait for m_axi to go quiet
    quiet  = 0;
    waited = 0;
    while (quiet < 50 && waited < 4000) begin
      @(posedge fab_clk);
      waited++;
      quiet = (u_mem.idle() && !m_axi_awvalid && !m_axi_wvalid) ? quiet + 1 : 0;
    end

    // Every issued burst ends with its data and WLAST, and its B is taken; nothing else is issued
    issued = u_mem.aw_count - aw_base;
    if (u_mem.aw_count > aw_allowed) begin
      fail($sformatf("%s: %0d write addresses issued after the reset was seen", where, u_mem.aw_count - aw_allowed));
    end
    if (issued < 1 || issued > writes.size()) fail($sformatf("%s: %0d write bursts issued for 8 writes", where, issued));
    if (u_mem.bursts_done - bursts_base != issued) begin
      fail($sformatf("%s: %0d of %0d issued bursts ended with WLAST", where, u_mem.bursts_done - bursts_base, issued));
    end
    if (u_mem.b_count - b_base != issued) begin
      fail($sformatf("%s: %0d of %0d write responses taken", where, u_mem.b_count - b_base, issued));
    end
    missing = 0;
    stray   = 0;
    foreach (writes[i]) begin
      for (int b = 0; b < 256; b++) begin
        logic [63:0] address;
        address = writes[i].addr() + 64'(b);
        if (i < issued && (!u_mem.mem.exists(address) || u_mem.mem[address] !== writes[i].payload_byte(b))) missing++;
        if (i >= issued && u_mem.mem.exists(address)) stray++;
      end
    end
    if (missing > 0) fail($sformatf("%s: %0d bytes of the %0d issued bursts never reached memory with their data", where, missing, issued));
    if (stray > 0) fail($sformatf("%s: %0d bytes of writes that were never issued reached memory", where, stray));
    if (missing == 0 && stray == 0) begin
      note($sformatf("%s: %0d issued bursts complete with their data, the other %0d writes discarded", where, issued,
                     writes.size() - issued));
    end
    quiesce_after_reset(where);
  endtask

  task automatic test_reset_burst();
    watchdog_cycles = tl_cycle + 40000;
    restart(256);
    fab_reset_in_completion(0);
    fab_reset_in_completion(1);
    tl_reset_in_write();
    check_aer("reset_burst");
  endtask

  // No lockstep error, and irq_err as AER says
  task automatic check_lockstep_clear(string where);
    logic [31:0] v;
    pcr_rd(PCR_STATUS, v);
    if (v[2]) fail($sformatf("%s: lockstep error in PCR_STATUS %h", where, v));
    check_irq_err(0, where);
  endtask

  // Stream completions and posted writes in both directions, reads first so that completions go back to back
  task automatic start_stream(int n);
    for (int i = 0; i < n; i++) void'(dma_read(host_alloc(256, 0, 1), 256));
    for (int i = 0; i < n; i++) begin
      void'(dma_write(host_alloc(128, (i % 2) * 4, 1), 128));
      void'(mmio_write_random(MMIO32 + 64'hC000 + 64'(16 * i), 1, 16'hFFFF, 4'(i)));
    end
  endtask

  // Note whether a TLP was on dl_tx when a reset input fell
  bit tx_busy_at_reset = 0;

  always @(negedge tl_rst_n or negedge fab_rst_n) tx_busy_at_reset = u_partner.tx_in_tlp;

  // Exactly the partner's remaining posted header credits are used
  task automatic check_posted_credit(string where);
    int     available;
    int     seen;
    int     waited;
    cpu_req batch[$];
    u_partner.hold_class[FC_P] = 1;
    waited = 0;
    while ((u_partner.update_pending[FC_P] || u_partner.dut_hdr[FC_P] != u_partner.adv_hdr[FC_P]) && waited < 1000) begin
      @(posedge tl_clk);
      waited++;
    end
    available = (u_partner.dut_hdr[FC_P] - u_partner.used_hdr[FC_P]) & 8'hFF;
    seen = u_partner.posted_seen;
    for (int i = 0; i < available + 3; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'hD000 + 64'(16 * i), 1, 16'h00FF, 4'h2));
    end
    repeat (600) @(posedge tl_clk);
    if (u_partner.posted_seen - seen != available) begin
      fail($sformatf("%s: %0d posted TLPs sent against %0d posted header credits left", where, u_partner.posted_seen - seen, available));
    end else begin
      note($sformatf("%s: %0d posted TLPs sent against %0d credits left", where, available, available));
    end
    u_partner.hold_class[FC_P] = 0;
    u_partner.release_held(FC_P, u_partner.held_hdr[FC_P], u_partner.held_data[FC_P]);
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    quiesce(where);
  endtask

  // Each reset at 16 phases of the other clock while traffic streams (Design review, R3)
  // Wait until the first completion of a stream has ended and the next TLP is on dl_tx
  task automatic wait_stream_on_link(int extra);
    int base;
    int waited;
    base   = u_partner.cpl_seen;
    waited = 0;
    while ((u_partner.cpl_seen == base || !u_partner.tx_in_tlp) && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (extra) @(posedge tl_clk);
  endtask

  task automatic test_reset_phase();
    real phase;
    int  hits;
    watchdog_cycles = tl_cycle + 60000;
    u_partner.init_hdr  = '{8, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
    restart(256);
    hits = 0;
    for (int p = 0; p < 16; p++) begin
      phase = p * tl_period / 16.0;
      note($sformatf("reset_phase: fab_rst_n at %0.3f ns after a tl_clk edge, pass %0d of 16", phase, p + 1));
      start_stream(6);
      wait_stream_on_link(p % 5);
      stray_ok = 1;
      pulse_fab_reset(4, phase);
      hits += tx_busy_at_reset;
      repeat (20) @(posedge fab_clk);
      setup_port(256, 0);
      quiesce_after_reset($sformatf("reset_phase fab_rst_n %0d", p + 1));
      check_lockstep_clear($sformatf("reset_phase fab_rst_n %0d", p + 1));
    end
    for (int p = 0; p < 16; p++) begin
      phase = p * fab_period / 16.0;
      note($sformatf("reset_phase: tl_rst_n at %0.3f ns after a fab_clk edge, pass %0d of 16", phase, p + 1));
      start_stream(6);
      wait_stream_on_link(p % 5);
      stray_ok = 1;
      u_partner.auto_link  = 1;
      u_partner.init_delay = 8;
      pulse_tl_reset(4, phase);
      hits += tx_busy_at_reset;
      wait_link_usable();
      quiesce_after_reset($sformatf("reset_phase tl_rst_n %0d", p + 1));
      check_lockstep_clear($sformatf("reset_phase tl_rst_n %0d", p + 1));
    end
    if (hits < 24) begin
      fail($sformatf("reset_phase: only %0d of 32 resets fell while a TLP was on dl_tx", hits));
    end else begin
      note($sformatf("reset_phase: %0d of 32 resets fell while a TLP was on dl_tx", hits));
    end
    check_posted_credit("reset_phase credits");
    check_aer("reset_phase");
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
  endtask

  // Discard what was queued for the link at its fall, and end the CPU requests waiting on it
  function automatic void on_link_down();
    int discarded;
    link_usable = 0;
    link_unsure = 1;
    discard_link_queue();
    discarded = discarded_tlps.size();
    foreach (discarded_tlps[i]) begin
      if (discarded_tlps[i].kind() == K_MWR) begin
        for (int b = 0; b < 4 * discarded_tlps[i].length(); b++) begin
          logic [63:0] address;
          address = discarded_tlps[i].addr() + 64'(b);
          if (!discarded_tlps[i].byte_enabled(b)) continue;
          if (u_partner.dev_actual.exists(address)) dev_mem[address] = u_partner.dev_actual[address];
          else dev_mem.delete(address);
        end
      end
    end
    foreach (u_cpu.rd_out[i]) begin
      if (u_cpu.rd_out[i].target inside {D_MEM, D_CFG0, D_CFG1}) begin
        u_cpu.rd_out[i].exp_resp     = RESP_SLVERR;
        u_cpu.rd_out[i].allow_slverr = 0;
      end
    end
    foreach (u_cpu.wr_out[i]) begin
      if (u_cpu.wr_out[i].target inside {D_CFG0, D_CFG1}) begin
        u_cpu.wr_out[i].exp_resp     = RESP_SLVERR;
        u_cpu.wr_out[i].allow_slverr = 0;
      end
    end
    note($sformatf("link down: %0d queued TLPs and %0d DMA reads must never reach dl_tx", discarded, reads.size()));
  endfunction

  // Link down with TLPs of every kind queued behind exhausted credits (Design review, R5)
  task automatic test_linkdown();
    cpu_req       batch[$];
    cpu_req       queued[$];
    tlp           t;
    logic [31:0]  none[$];
    logic [127:0] data[$];
    logic [15:0]  strb[$];
    logic [31:0]  v;
    int           received[4];
    int           allocated[4];
    int           posted_before;
    int           np_before;
    int           cpl_before;
    int           tlps_before;
    int           reads_before;
    int           accepted;
    int           waited;
    longint       down_cycle;
    watchdog_cycles = tl_cycle + 40000;
    u_partner.init_hdr  = '{2, 2, 2};
    u_partner.init_data = '{32, 8, 64};
    restart(256);

    // Use up the header credits of every class, with the partner's returns held
    note("linkdown: header credits of every class used up");
    for (int c = 0; c < 3; c++) u_partner.hold_class[c] = 1;
    for (int i = 0; i < 2; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'h40 + 64'(16 * i), 1, 16'hFFFF, 4'h1));
      batch.push_back(mmio_read(MMIO32 + 64'h80 + 64'(16 * i), 1, 4'h2));
      void'(dma_read(host_alloc(64, 0, 1), 64));
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();
    quiesce("linkdown credits used");

    // Queue MMIO writes, a CPU read, a configuration write, completions and a UR completion
    note("linkdown: TLPs of every kind queued behind zero credits");
    tlps_before  = u_partner.tx_tlps;
    reads_before = u_mem.reads_done;
    accepted     = u_partner.rx_tlps_accepted;
    for (int i = 0; i < 3; i++) begin
      queued.push_back(mmio_write_random(MMIO32 + 64'h100 + 64'(16 * i), 1, 16'hFFFF, 4'h1));
    end
    queued.push_back(mmio_read(MMIO32 + 64'h200, 1, 4'h2));
    data.push_back(128'h5A5A_0F0F);
    strb.push_back(16'h000F);
    queued.push_back(u_cpu.post_write(ECAM_BASE + 64'h0010_0010, data, strb, 2, 4'h3));
    for (int i = 0; i < 2; i++) void'(dma_read(host_alloc(64, 0, 1), 64));
    t = make_np(FMT_3DW, TYPE_IO, 32'h0000_3000, free_tag(), none);
    expect_ur_completion(t);
    u_partner.send(t);
    unc_expect[UNC_UNSUPPORTED] = 1;
    for (int i = 0; i < 3; i++) u_cpu.wait_done(queued[i]);
    waited = 0;
    while ((u_mem.reads_done < reads_before + 2 || u_partner.rx_tlps_accepted < accepted + 3) && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end

    // Hold posted writes in the receive queue, more than the DMA master takes ahead, with a read behind them
    u_mem.stall_aw = 1;
    for (int i = 0; i < 8; i++) void'(dma_write(host_alloc(64, 0, 1), 64));
    t = dma_read(host_alloc(64, 0, 1), 64);
    while (u_partner.rx_tlps_accepted < accepted + 12 && waited < 8000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (100) @(posedge tl_clk);
    if (u_partner.tx_tlps != tlps_before) fail($sformatf("linkdown: %0d TLPs sent behind zero credits", u_partner.tx_tlps - tlps_before));
    wait_rxfc_steady("linkdown before the fall");
    for (int i = 0; i < 4; i++) received[i] = u_partner.rx_used[i];
    allocated = '{int'(dl_rxfc_ph), int'(dl_rxfc_pd), int'(dl_rxfc_nph), int'(dl_rxfc_npd)};
    note($sformatf("linkdown: dl_rxfc %0d/%0d/%0d/%0d with %0d/%0d/%0d/%0d received", allocated[0], allocated[1],
                   allocated[2], allocated[3], received[0], received[1], received[2], received[3]));
    if (((allocated[0] - received[0]) & 8'hFF) >= RX_PH_CAP) fail("linkdown: no posted write is held in the receive queue");

    // Take the link down for 600 cycles
    note("linkdown: link down for 600 cycles");
    u_partner.auto_link = 0;
    u_partner.link_down();
    while (dl_link_up) @(posedge tl_clk);
    down_cycle = tl_cycle;
    on_link_down();
    repeat (16) @(posedge fab_clk);
    link_unsure = 0;

    // Received counts restart at 0: capacity less what is still held
    // The read behind the posted writes is dropped at the fall, so its header is no longer held.
    wait_rxfc_steady("linkdown after the fall");
    check_rxfc("linkdown after the fall", allocated[0] - received[0], allocated[1] - received[1],
               allocated[2] - received[2] + 1, allocated[3] - received[3]);

    // Requests that need the link end with SLVERR, own registers answer
    batch.push_back(mmio_write_random(MMIO32 + 64'h300, 1, 16'hFFFF, 4'h1));
    batch.push_back(mmio_read(MMIO32 + 64'h300, 2, 4'h2));
    batch.push_back(u_cpu.post_read(ECAM_BASE + 64'h0010_0000, 0, 2, 4'h3));
    batch.push_back(u_cpu.post_read(ECAM_BASE + 64'h0000_0000, 0, 2, 4'h3));
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    batch.delete();
    for (int i = 3; i < queued.size(); i++) begin
      u_cpu.wait_done(queued[i]);
      if (queued[i].resp != RESP_SLVERR) begin
        fail($sformatf("linkdown: queued %s %0d ended with %0d, expected SLVERR", queued[i].is_write ? "write" : "read",
                       queued[i].num, queued[i].resp));
      end
    end
    pcr_rd(PCR_STATUS, v);
    if (v[0] != 1'b0 || v[3] != 1'b0) fail($sformatf("linkdown: PCR_STATUS %h with the link down", v));

    // TLPs accepted before the fall still reach the fabric, and their credits come back
    // The read behind the writes was dropped at the fall, so it never reaches m_axi.
    u_mem.stall_aw = 0;
    waited = 0;
    while ((pend.size() > 0 || !u_mem.idle() || dl_rxfc_nph != 8'(RX_NPH_CAP)) && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    wait_rxfc_steady("linkdown drained");
    check_rxfc("linkdown drained", RX_PH_CAP, RX_PD_CAP, RX_NPH_CAP, RX_NPD_CAP);
    if (reads.exists(t.tag()) && reads[t.tag()].ar_seen) fail("linkdown: a DMA read waiting behind posted writes at the fall was issued on m_axi");
    while (tl_cycle < down_cycle + 600) @(posedge tl_clk);

    // Retrain with new InitFC values, returns still held
    note("linkdown: link up with new InitFC values 3/2/2 headers");
    u_partner.init_hdr  = '{3, 2, 2};
    u_partner.init_data = '{48, 8, 32};
    u_partner.start_link();
    wait_link_usable();
    check_rxfc("linkdown at the rise", RX_PH_CAP, RX_PD_CAP, RX_NPH_CAP, RX_NPD_CAP);

    // Exactly the new limits go out, counted from 0
    // Queue reads, then completions, then writes, so that each class waits only on its own credits: a
    // completion may pass a blocked read and a write may pass both, but not the other way round.
    posted_before = u_partner.posted_seen;
    np_before     = u_partner.np_seen;
    cpl_before    = u_partner.cpl_seen;
    for (int i = 0; i < 4; i++) begin
      batch.push_back(mmio_read(MMIO32 + 64'h500 + 64'(16 * i), 1, 4'(5 + i)));
    end
    repeat (200) @(posedge tl_clk);
    for (int i = 0; i < 4; i++) void'(dma_read(host_alloc(64, 0, 1), 64));
    repeat (200) @(posedge tl_clk);
    for (int i = 0; i < 6; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'h400 + 64'(16 * i), 1, 16'hFFFF, 4'h4));
    end
    repeat (400) @(posedge tl_clk);
    if (u_partner.posted_seen - posted_before != 3 || u_partner.np_seen - np_before != 2
        || u_partner.cpl_seen - cpl_before != 2) begin
      fail($sformatf("linkdown: %0d posted, %0d non-posted and %0d completion TLPs sent against 3/2/2 header credits",
                     u_partner.posted_seen - posted_before, u_partner.np_seen - np_before, u_partner.cpl_seen - cpl_before));
    end else begin
      note("linkdown: 3 posted, 2 non-posted and 2 completion TLPs sent against 3/2/2 header credits");
    end

    // Return the credits and drain; nothing queued before the fall may appear
    for (int c = 0; c < 3; c++) begin
      u_partner.hold_class[c] = 0;
      u_partner.release_held(c, u_partner.held_hdr[c], u_partner.held_data[c]);
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    start_traffic(4);
    quiesce("linkdown after");
    check_aer("linkdown");
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
    linkdown_reads_outstanding();
    linkdown_read_held();
    linkdown_read_behind_write();
    linkdown_short_fall(0);
    linkdown_short_fall(2);
    linkdown_short_fall(4);
  endtask

  // Two CPU reads waiting for their completions when dl_link_up falls, the second queued behind the first
  task automatic linkdown_reads_outstanding();
    cpu_req held[$];
    cpu_req later[$];
    longint fall_cycle;
    longint took;
    int     waited;
    note("linkdown: two CPU reads outstanding when the link goes down");

    // Hold the partner's completions, so that both reads keep their tags
    u_partner.cpl_hold = 1;
    for (int i = 0; i < 2; i++) begin
      held.push_back(mmio_read(MMIO32 + 64'h600 + 64'(16 * i), 1, 4'(9 + i)));
    end
    waited = 0;
    while (u_partner.np_tags.num() < 2 && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (20) @(posedge fab_clk);
    if (u_partner.np_tags.num() != 2 || held[0].done || held[1].done) begin
      fail($sformatf("linkdown: %0d CPU reads on the link before the fall, %0d ended, expected 2 and none",
                     u_partner.np_tags.num(), int'(held[0].done) + int'(held[1].done)));
    end

    // Take the link down, and time each read from the fall
    u_partner.auto_link = 0;
    u_partner.link_down();
    @(negedge dl_link_up);
    fall_cycle = fab_cycle;
    on_link_down();
    u_partner.cpl_hold = 0;
    foreach (held[i]) begin
      u_cpu.wait_done(held[i], 2000);
      took = held[i].done_cycle - fall_cycle;
      if (held[i].lost) begin
        fail($sformatf("linkdown: CPU read %0d outstanding at the fall never ended", i));
      end else if (held[i].resp != RESP_SLVERR) begin
        fail($sformatf("linkdown: CPU read %0d outstanding at the fall got %0d, expected SLVERR", i, held[i].resp));
      end else if (took > 64) begin
        fail($sformatf("linkdown: CPU read %0d outstanding at the fall ended %0d fab_clk cycles after it, more than 64", i, took));
      end else begin
        note($sformatf("linkdown: CPU read %0d outstanding at the fall ended with SLVERR after %0d fab_clk cycles", i, took));
      end
    end
    link_unsure = 0;

    // Retrain, and check that reads complete again
    repeat (520) @(posedge tl_clk);
    u_partner.auto_link = 1;
    u_partner.start_link();
    wait_link_usable();
    for (int i = 0; i < 4; i++) begin
      later.push_back(mmio_read(MMIO32 + 64'h640 + 64'(32 * i), 2, 4'(9 + i % 2)));
    end
    foreach (later[i]) begin
      u_cpu.wait_done(later[i], 2000);
      if (later[i].resp != RESP_OKAY) fail($sformatf("linkdown: CPU read %0d after retraining got %0d, expected OKAY", i, later[i].resp));
    end
    quiesce("linkdown reads after retraining");
    check_aer("linkdown reads");
    discarded_tlps.delete();
  endtask

  // DMA reads whose R data is held on m_axi through link-down, retraining and link-up
  task automatic linkdown_read_held();
    tlp          held[$];
    tlp          later[$];
    logic [63:0] a;
    int          cpl_before;
    int          bursts_before;
    int          waited;
    note("linkdown: DMA read data held on m_axi through link-down and retraining");

    // Hold a 512-byte read after 20 of its 32 beats, so its first completion leaves and its second is half built
    a = host_alloc(512, 0, 0);
    u_mem.r_hold_lo    = a;
    u_mem.r_hold_hi    = a + 64'd512;
    u_mem.r_hold_after = 20;
    bursts_before = u_mem.reads_done;
    held.push_back(dma_read(a, 512));

    // Queue four reads behind it: two wait as completion contexts, one before its AR and one in the receive queue
    held.push_back(dma_read(host_alloc(64, 0, 0), 64));
    held.push_back(dma_read(host_alloc(16, 0, 0), 16));
    held.push_back(dma_read(host_alloc(16, 0, 0), 16));
    held.push_back(dma_read(host_alloc(64, 0, 0), 64));
    waited = 0;
    while (!(u_mem.r_holding && reads.exists(held[0].tag()) && reads[held[0].tag()].completions == 1
             && reads.exists(held[2].tag()) && reads[held[2].tag()].ar_seen && reads.exists(held[4].tag()))
           && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail("linkdown: the held read never stopped with one completion sent and the next reads issued");
      return;
    end
    repeat (50) @(posedge fab_clk);
    if (reads[held[3].tag()].ar_seen || reads[held[4].tag()].ar_seen) begin
      fail("linkdown: the last two reads behind the held one were issued before the link went down");
    end
    cpl_before = u_partner.cpl_seen;

    // Take the link down with the R data still held
    u_partner.auto_link = 0;
    u_partner.link_down();
    @(negedge dl_link_up);
    on_link_down();
    repeat (16) @(posedge fab_clk);
    link_unsure = 0;

    // Retrain, then release the R data well after the link is back
    repeat (600) @(posedge tl_clk);
    u_partner.auto_link = 1;
    u_partner.start_link();
    wait_link_usable();
    repeat (100) @(posedge tl_clk);
    note("linkdown: link up again, releasing the held R data");
    u_mem.r_hold_after = -1;
    u_mem.r_hold_lo    = '0;
    u_mem.r_hold_hi    = '0;

    // The issued reads finish on m_axi, the others are never issued, and nothing for them reaches dl_tx
    waited = 0;
    while ((u_mem.reads_done < bursts_before + 3 || !u_mem.idle()) && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (400) @(posedge tl_clk);
    if (u_mem.reads_done != bursts_before + 3 || !u_mem.idle()) begin
      fail($sformatf("linkdown: %0d read bursts finished on m_axi after the release, expected the 3 issued before the fall",
                     u_mem.reads_done - bursts_before));
    end
    for (int i = 3; i < 5; i++) begin
      if (reads.exists(held[i].tag()) && reads[held[i].tag()].ar_seen) begin
        fail($sformatf("linkdown: read %0d, not yet issued when the link went down, was issued on m_axi", i));
      end
    end
    if (u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("linkdown: %0d completions sent after the link came back for reads received before it went down",
                     u_partner.cpl_seen - cpl_before));
    end else begin
      note("linkdown: held R data taken on m_axi, no completion for the old reads on dl_tx");
    end
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();

    // Later reads complete with their own data
    later.push_back(dma_read(host_alloc(508, 4, 0), 508));
    for (int i = 0; i < 3; i++) later.push_back(dma_read(host_alloc(256, 0, 1), 256));
    quiesce("linkdown held read after");
    foreach (later[i]) begin
      if (reads.exists(later[i].tag())) fail($sformatf("linkdown: read %0d after the held reads never completed", i));
    end
    check_aer("linkdown held read");
  endtask

  // Take the link down for 600 cycles, check the non-posted credits after the fall, and bring it up again
  // Every read on the link side is dropped at the fall, so nothing non-posted is left in the receive queue.
  task automatic link_down_and_up(string where);
    longint fall_cycle;
    u_partner.auto_link = 0;
    u_partner.link_down();
    while (dl_link_up) @(posedge tl_clk);
    fall_cycle = tl_cycle;
    on_link_down();
    repeat (16) @(posedge fab_clk);
    link_unsure = 0;
    wait_rxfc_steady(where);
    if (dl_rxfc_nph !== 8'(RX_NPH_CAP) || dl_rxfc_npd !== 12'(RX_NPD_CAP)) begin
      fail($sformatf("%s: dl_rxfc_nph/npd %0d/%0d after the fall, expected %0d/%0d with no read held", where,
                     dl_rxfc_nph, dl_rxfc_npd, RX_NPH_CAP, RX_NPD_CAP));
    end else begin
      note($sformatf("%s: dl_rxfc_nph/npd %0d/%0d after the fall", where, dl_rxfc_nph, dl_rxfc_npd));
    end
    while (tl_cycle < fall_cycle + 600) @(posedge tl_clk);
    u_partner.auto_link = 1;
    u_partner.start_link();
    wait_link_usable();
  endtask

  // Wait until the partner has sent every queued TLP and the DMA master has written the given bursts
  task automatic wait_rx_taken(string where, int bursts);
    int waited;
    waited = 0;
    while ((u_partner.send_q.size() > 0 || u_partner.cur_busy || u_mem.bursts_done < bursts) && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (waited >= 4000) begin
      fail($sformatf("%s: %0d TLPs still to send and %0d of %0d write bursts done after %0d cycles", where,
                     u_partner.send_q.size(), u_mem.bursts_done, bursts, waited));
    end
    repeat (100) @(posedge fab_clk);
  endtask

  // DMA reads waiting behind a posted write whose B is held, through two link-downs in a row
  // The link is up again before the write's response each time, and neither read may ever be answered.
  // A read with 2 of its 8 R beats returned and a read with only its AR issued run out on m_axi.
  task automatic linkdown_read_behind_write();
    tlp          partial;
    tlp          issued;
    tlp          writes[$];
    tlp          waiting[$];
    tlp          later[$];
    logic [63:0] a;
    int          bursts_before;
    int          reads_before;
    int          cpl_before;
    int          waited;
    string       where;
    where = "linkdown behind a write";
    watchdog_cycles = tl_cycle + 20000;
    note($sformatf("%s: DMA reads waiting behind a write with its B held, through two link-downs", where));

    // Hold a 128-byte read after 2 of its 8 R beats, with a second read issued behind it
    a = host_alloc(128, 0, 0);
    u_mem.r_hold_lo    = a;
    u_mem.r_hold_hi    = a + 64'd128;
    u_mem.r_hold_after = 2;
    reads_before  = u_mem.reads_done;
    bursts_before = u_mem.bursts_done;
    partial = dma_read(a, 128);
    issued  = dma_read(host_alloc(64, 0, 0), 64);

    // Hold every B, and send a write with a read behind it
    u_mem.hold_b = 1;
    writes.push_back(dma_write(host_alloc(64, 0, 1), 64));
    waiting.push_back(dma_read(host_alloc(64, 0, 1), 64));
    wait_rx_taken({where, ", first write"}, bursts_before + 1);
    if (!u_mem.r_holding || !reads.exists(partial.tag()) || !reads[partial.tag()].ar_seen
        || !reads.exists(issued.tag()) || !reads[issued.tag()].ar_seen) begin
      fail($sformatf("%s: R of the partial read held %0d, expected it held with both reads issued before the fall",
                     where, u_mem.r_holding));
    end
    cpl_before = u_partner.cpl_seen;

    // Take the link down with the write's B held
    note($sformatf("%s: first link-down", where));
    link_down_and_up({where, ", first fall"});

    // Send a second write and read once the link is up, both behind the first write's B
    writes.push_back(dma_write(host_alloc(64, 0, 1), 64));
    waiting.push_back(dma_read(host_alloc(64, 0, 1), 64));
    wait_rx_taken({where, ", second write"}, bursts_before + 2);

    // Take the link down again with both B held
    note($sformatf("%s: second link-down", where));
    link_down_and_up({where, ", second fall"});

    // Read both writes' bytes after the rise, then release B and R
    later.push_back(dma_read(writes[0].addr(), 64));
    later.push_back(dma_read(writes[1].addr(), 64));
    repeat (200) @(posedge tl_clk);
    note($sformatf("%s: link up again, releasing B and the held R beats", where));
    u_mem.hold_b       = 0;
    u_mem.r_hold_after = -1;
    u_mem.r_hold_lo    = '0;
    u_mem.r_hold_hi    = '0;

    // Wait for both writes to retire and the later reads to complete, then give any stray completion time
    waited = 0;
    while ((pend.size() > 0 || !u_mem.idle() || reads.exists(later[0].tag()) || reads.exists(later[1].tag()))
           && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (400) @(posedge tl_clk);
    if (pend.size() > 0) fail($sformatf("%s: %0d posted writes without their responses", where, pend.size()));

    // Check that only the partial, issued and later reads reached m_axi, and only the later ones dl_tx
    foreach (waiting[i]) begin
      if (!reads.exists(waiting[i].tag())) begin
        fail($sformatf("%s: read %0d waiting at a fall was answered", where, i));
      end else if (reads[waiting[i].tag()].ar_seen) begin
        fail($sformatf("%s: read %0d waiting at a fall was issued on m_axi", where, i));
      end
    end
    if (u_mem.reads_done - reads_before != 4) begin
      fail($sformatf("%s: %0d read bursts on m_axi, expected 4 (partial, issued and two later reads)", where,
                     u_mem.reads_done - reads_before));
    end
    if (u_partner.cpl_seen - cpl_before != 2) begin
      fail($sformatf("%s: %0d completions on dl_tx after the first fall, expected 2 for the later reads", where,
                     u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: no completion for the dropped reads, the later reads returned the written data", where));
    end
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();
    quiesce({where, " after"});
    check_aer(where);
  endtask

  // A DMA read waiting behind a posted write whose B is held, through a link-down of a few cycles
  // The partner sends its three InitFC values while the link is down, so the shortest fall lasts 4 cycles.
  task automatic linkdown_short_fall(int init_delay);
    tlp     posted;
    tlp     waiting;
    int     bursts_before;
    int     reads_before;
    int     cpl_before;
    int     waited;
    longint fall_cycle;
    string  where;
    where = $sformatf("linkdown %0d-cycle fall", init_delay + 4);
    watchdog_cycles = tl_cycle + 12000;

    // Hold every B, and send a write with a read behind it
    reads_before  = u_mem.reads_done;
    bursts_before = u_mem.bursts_done;
    u_mem.hold_b  = 1;
    posted  = dma_write(host_alloc(64, 0, 1), 64);
    waiting = dma_read(host_alloc(64, 0, 1), 64);
    wait_rx_taken({where, ", write"}, bursts_before + 1);
    cpl_before = u_partner.cpl_seen;

    // Take the link down and start InitFC at once
    // The credit check waits 16 cycles after the rise, because dl_rxfc_* follow the restart of the received
    // counts a few cycles late and a fall this short can end first.
    u_partner.init_delay = init_delay;
    link_unsure   = 1;
    rxfc_settling = 1;
    u_partner.start_link();
    u_partner.link_down();
    while (dl_link_up) @(posedge tl_clk);
    fall_cycle = tl_cycle;
    on_link_down();
    while (!dl_link_up) @(posedge tl_clk);
    note($sformatf("%s: dl_link_up low for %0d tl_clk cycles with the write's B held", where, tl_cycle - fall_cycle));
    u_partner.init_delay = 8;
    repeat (16) @(posedge tl_clk);
    rxfc_settling = 0;
    wait_link_usable();

    // Keep B held a while after the rise, then release it
    repeat (300) @(posedge tl_clk);
    if (reads.exists(waiting.tag()) && reads[waiting.tag()].ar_seen) begin
      fail($sformatf("%s: waiting read issued on m_axi before the write's B", where));
    end
    u_mem.hold_b = 0;
    waited = 0;
    while ((pend.size() > 0 || !u_mem.idle()) && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (400) @(posedge tl_clk);
    if (pend.size() > 0) fail($sformatf("%s: %0d posted writes without their responses", where, pend.size()));

    // Check that the read never reached m_axi or dl_tx
    if (!reads.exists(waiting.tag())) begin
      fail($sformatf("%s: read waiting at the fall was answered", where));
    end else if (reads[waiting.tag()].ar_seen) begin
      fail($sformatf("%s: read waiting at the fall was issued on m_axi", where));
    end
    if (u_mem.reads_done != reads_before || u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("%s: %0d read bursts on m_axi and %0d completions on dl_tx after the fall, expected none", where,
                     u_mem.reads_done - reads_before, u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: no AR and no completion for the read dropped at the fall", where));
    end
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();
    quiesce({where, " after"});
    check_aer(where);
  endtask

  // A link-side reset with the posted head index at 9, then the new posted header limit used exactly
  // A held DMA write burst keeps the reset handshake open long after the engine leaves reset, and the transmit
  // queue ends keep their old head indices until the handshake resets them. The engine must not count those
  // as picks still waiting to start.
  task automatic tl_reset_stale_heads();
    cpu_req      batch[$];
    logic [31:0] v;
    int          waited;
    string       where;
    where = "resets stale head index";
    watchdog_cycles = tl_cycle + 20000;
    u_partner.init_hdr  = '{27, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
    restart(256);

    // Send nine posted TLPs behind a held dl_tx, so that both posted heads are used and the low bits of the
    // posted head index are 1 at the reset
    note($sformatf("%s: nine MMIO writes, then tl_rst_n with the link going down", where));
    u_partner.tx_ready_pct = 0;
    for (int i = 0; i < 9; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'hE00 + 64'(16 * i), 1, 16'hFFFF, 4'h1));
    end
    repeat (200) @(posedge tl_clk);
    u_partner.tx_ready_pct = 100;
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    quiesce({where, " before"});

    // Hold W of a DMA write after two beats, so that the reset handshake lasts well beyond the engine's reset
    u_mem.w_limit = u_mem.w_count + 2;
    void'(dma_write(host_alloc(256, 0, 1), 256));
    waited = 0;
    while (u_mem.w_count < u_mem.w_limit && waited < 2000) begin
      @(posedge fab_clk);
      waited++;
    end

    // Reset the link side, release W, then bring the link up with 27 posted header credits
    u_partner.auto_link  = 1;
    u_partner.init_delay = 8;
    stray_ok = 1;
    pulse_tl_reset(5, 0.3);
    repeat (40) @(posedge tl_clk);
    u_mem.w_limit = -1;
    waited = 0;
    do begin
      pcr_rd(PCR_STATUS, v);
      waited++;
    end while (!v[3] && waited < 200);
    wait_link_usable();
    while (!u_mem.idle()) @(posedge fab_clk);
    stray_ok = 0;
    check_posted_credit(where);
    u_partner.init_hdr = '{32, 32, 0};
  endtask

  // Every writable register field returns to its reset value on fab_rst_n
  // Each register is written with the complement of its reset value and read back, then the fabric side is
  // reset and every register is read before anything is written again. RW1C status bits are not set here.
  task automatic cfg_reset_values();
    logic [11:0] offsets [18];
    logic        is_pcr [18];
    logic [31:0] reset_values [18];
    logic [31:0] written [18];
    logic [31:0] masks [18];
    logic [31:0] v;
    string       where;
    where = "resets register values";
    watchdog_cycles = tl_cycle + 20000;
    restart(256);
    offsets      = '{12'h004, 12'h00C, 12'h018, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h03C, 12'h048, 12'h050,
                     12'h05C, 12'h070, 12'h108, 12'h10C, 12'h114, 12'h12C, PCR_ECC_INJECT, PCR_CPL_TIMEOUT};
    is_pcr       = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
    reset_values = '{32'h0010_0000, 32'h0001_0000, 32'h0000_0000, 32'h0000_0000, 32'h0001_0001, 32'h0000_0000,
                     32'h0000_0000, 32'h0000_0000, 32'h0000_2810, 32'h0000_0000, 32'h0000_0000, 32'h0000_0004,
                     32'h0040_0000, 32'h0046_0000, 32'h0000_4000, 32'h0000_0000, 32'h0000_0000, 32'h0000_03E8};
    written      = '{32'h0010_0546, 32'h0001_00FF, 32'h00FF_FFFF, 32'hFFF0_FFF0, 32'hFFF1_FFF1, 32'hFFFF_FFFF,
                     32'hFFFF_FFFF, 32'h0043_00FF, 32'h0000_51EF, 32'h0000_00D8, 32'h0000_000F, 32'h0000_000B,
                     32'h0017_5000, 32'h0011_5000, 32'h0000_0000, 32'h0000_0007, 32'h7FFF_0107, 32'h0000_FC17};
    masks        = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                     32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                     32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};

    // Write the complement of each reset value, leaving the arm bit of PCR_ECC_INJECT at 0
    note($sformatf("%s: %0d registers written with the complement of their reset values", where, $size(offsets)));
    foreach (offsets[i]) begin
      if (is_pcr[i]) pcr_wr(offsets[i], ~reset_values[i] & 32'h7FFF_FFFF);
      else cfg_wr(offsets[i], ~reset_values[i]);
    end
    foreach (offsets[i]) begin
      if (is_pcr[i]) pcr_rd(offsets[i], v);
      else cfg_rd(offsets[i], v);
      if ((v & masks[i]) != written[i]) begin
        fail($sformatf("%s: %s %h reads %h after the write, expected %h", where, is_pcr[i] ? "PCR" : "configuration",
                       offsets[i], v & masks[i], written[i]));
      end
    end

    // Reset the fabric side, then read every register before any write
    pulse_fab_reset(6, 0.4);
    foreach (offsets[i]) begin
      if (is_pcr[i]) pcr_rd(offsets[i], v);
      else cfg_rd(offsets[i], v);
      if ((v & masks[i]) != reset_values[i]) begin
        fail($sformatf("%s: %s %h reads %h after fab_rst_n, expected its reset value %h", where,
                       is_pcr[i] ? "PCR" : "configuration", offsets[i], v & masks[i], reset_values[i]));
      end
    end
    for (int off = 0; off < 12'h74; off += 4) begin
      cfg_rd(12'(off), v);
    end
    for (int off = 12'h100; off < 12'h138; off += 4) begin
      cfg_rd(12'(off), v);
    end
    note($sformatf("%s: every register read its reset value after fab_rst_n", where));

    // Program the port again and prove that traffic is exact
    repeat (20) @(posedge fab_clk);
    setup_port(256, 0);
    quiesce_after_reset(where);
  endtask

  // A CPU read, a DMA read completion and a UR completion held for credit while 200 MMIO writes pass them
  // The posted entry count moves on by more than half its range while they wait, and each must still leave
  // once its credit comes back.
  task automatic ordering_held_heads();
    cpu_req      read;
    cpu_req      first;
    cpu_req      writes[$];
    tlp          t;
    logic [31:0] none[$];
    int          np_before;
    int          cpl_before;
    int          posted_before;
    int          waited;
    string       where;
    where = "ordering held heads";
    watchdog_cycles = tl_cycle + 30000;
    u_partner.init_hdr  = '{32, 1, 1};
    u_partner.init_data = '{1024, 64, 64};
    restart(256);
    pcr_wr(PCR_CPL_TIMEOUT, 32'd8);

    // Spend the one non-posted and the one completion header credit, with the returns held
    note($sformatf("%s: non-posted and completion credits spent and held", where));
    u_partner.hold_class[FC_NP]  = 1;
    u_partner.hold_class[FC_CPL] = 1;
    cpl_before = u_partner.cpl_seen;
    first = mmio_read(MMIO32 + 64'hF00, 1, 4'h6);
    void'(dma_read(host_alloc(16, 0, 1), 16));
    u_cpu.wait_done(first);
    waited = 0;
    while (u_partner.cpl_seen == cpl_before && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end

    // Queue a CPU read, a DMA read completion and a UR completion behind the spent credits
    np_before  = u_partner.np_seen;
    cpl_before = u_partner.cpl_seen;
    read = mmio_read(MMIO32 + 64'hF10, 1, 4'h7);
    void'(dma_read(host_alloc(16, 0, 1), 16));
    t = make_np(FMT_3DW, TYPE_IO, 32'h0000_3000, free_tag(), none);
    expect_ur_completion(t);
    u_partner.send(t);
    unc_expect[UNC_UNSUPPORTED] = 1;
    repeat (300) @(posedge tl_clk);

    // Pass them with 200 single-beat MMIO writes
    note($sformatf("%s: 200 MMIO writes pass the held read and completions", where));
    posted_before = u_partner.posted_seen;
    for (int i = 0; i < 200; i++) begin
      writes.push_back(mmio_write_random(MMIO32 + 64'h1_0000 + 64'(16 * i), 1, 16'h000F, 4'h1));
    end
    foreach (writes[i]) u_cpu.wait_done(writes[i]);
    waited = 0;
    while (u_partner.posted_seen - posted_before < 200 && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (u_partner.posted_seen - posted_before != 200 || u_partner.np_seen != np_before
        || u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("%s: %0d MWr, %0d MRd and %0d completions sent, expected 200 and none held for credit", where,
                     u_partner.posted_seen - posted_before, u_partner.np_seen - np_before,
                     u_partner.cpl_seen - cpl_before));
    end

    // Give the credits back, and expect the read and both completions within 100 cycles
    for (int c = FC_NP; c <= FC_CPL; c++) begin
      u_partner.hold_class[c] = 0;
      u_partner.release_held(c, u_partner.held_hdr[c], u_partner.held_data[c]);
    end
    waited = 0;
    while ((u_partner.np_seen == np_before || u_partner.cpl_seen < cpl_before + 2) && waited < 100) begin
      @(posedge tl_clk);
      waited++;
    end
    if (u_partner.np_seen == np_before || u_partner.cpl_seen < cpl_before + 2) begin
      fail($sformatf("%s: %0d MRd and %0d completions sent 100 cycles after the credits came back, expected 1 and 2",
                     where, u_partner.np_seen - np_before, u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: read and both completions sent %0d cycles after the credits came back", where, waited));
    end
    u_cpu.wait_done(read, 12000);
    quiesce(where, 4000);
    pcr_wr(PCR_CPL_TIMEOUT, 32'd1000);
    check_aer(where);
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
  endtask

  // Two DMA read completions held for credit while MMIO writes pass them
  // Exactly 112 MMIO entries may pass the second of two waiting completions, after which the writes wait
  // until the completions have left.
  task automatic ordering_posted_hold();
    cpu_req writes[$];
    int     cpl_before;
    int     posted_before;
    int     sent;
    int     waited;
    string  where;
    where = "ordering posted hold";
    watchdog_cycles = tl_cycle + 30000;
    u_partner.init_hdr  = '{32, 32, 1};
    u_partner.init_data = '{1024, 64, 64};
    restart(256);

    // Spend the one completion header credit, with the return held, and queue two completions behind it
    note($sformatf("%s: two DMA read completions held by spent completion credit, then 120 MMIO writes", where));
    u_partner.hold_class[FC_CPL] = 1;
    cpl_before = u_partner.cpl_seen;
    void'(dma_read(host_alloc(16, 0, 1), 16));
    waited = 0;
    while (u_partner.cpl_seen == cpl_before && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    cpl_before = u_partner.cpl_seen;
    for (int i = 0; i < 2; i++) begin
      void'(dma_read(host_alloc(16, 0, 1), 16));
    end
    repeat (300) @(posedge tl_clk);

    // Pass them with 120 single-beat MMIO writes, of which 112 may leave
    posted_before = u_partner.posted_seen;
    for (int i = 0; i < 120; i++) begin
      writes.push_back(mmio_write_random(MMIO32 + 64'h2_0000 + 64'(16 * i), 1, 16'h000F, 4'h1));
    end
    waited = 0;
    sent   = -1;
    while ((waited < 4 || sent != u_partner.posted_seen - posted_before) && waited < 40) begin
      sent = u_partner.posted_seen - posted_before;
      repeat (100) @(posedge tl_clk);
      waited++;
    end
    if (sent != 112 || u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("%s: %0d MWr and %0d completions sent with two completions held, expected 112 and none", where,
                     sent, u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: 112 MWr passed the held completions, the rest wait", where));
    end

    // Give the credit back: both completions leave, then the rest of the writes
    u_partner.hold_class[FC_CPL] = 0;
    u_partner.release_held(FC_CPL, u_partner.held_hdr[FC_CPL], u_partner.held_data[FC_CPL]);
    foreach (writes[i]) u_cpu.wait_done(writes[i], 4000);
    quiesce(where, 4000);
    if (u_partner.posted_seen - posted_before != 120 || u_partner.cpl_seen - cpl_before != 2) begin
      fail($sformatf("%s: %0d MWr and %0d completions sent in all, expected 120 and 2", where,
                     u_partner.posted_seen - posted_before, u_partner.cpl_seen - cpl_before));
    end
    check_aer(where);
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
  endtask

  // Wait until MMIO writes stop leaving on dl_tx, or until count of them have left, and return how many left
  task automatic wait_posted_sent(int base, int count, output int sent);
    int still;
    still = 0;
    sent  = u_partner.posted_seen - base;
    while (sent < count && still < 4) begin
      repeat (100) @(posedge tl_clk);
      still = (u_partner.posted_seen - base == sent) ? still + 1 : 0;
      sent  = u_partner.posted_seen - base;
    end
  endtask

  // Two CPU reads held for non-posted credit while 300 MMIO writes pass them
  // Every write must leave while the reads wait, and the reads must follow once credit comes back.
  task automatic ordering_posted_pass_np();
    cpu_req answered[$];
    cpu_req reads_held[$];
    cpu_req writes[$];
    int     np_before;
    int     posted_before;
    int     sent;
    string  where;
    where = "ordering posted pass np";
    watchdog_cycles = tl_cycle + 40000;
    u_partner.init_hdr  = '{64, 4, 0};
    u_partner.init_data = '{1024, 64, 0};
    restart(256);

    // Spend the four non-posted header credits on answered reads, with the returns held
    note($sformatf("%s: four answered reads spend the non-posted credit, two more wait, then 300 MMIO writes", where));
    u_partner.hold_class[FC_NP] = 1;
    for (int i = 0; i < 4; i++) begin
      answered.push_back(mmio_read(MMIO32 + 64'hF00 + 64'(16 * i), 1, 4'h6));
    end
    foreach (answered[i]) u_cpu.wait_done(answered[i]);
    np_before = u_partner.np_seen;
    for (int i = 0; i < 2; i++) begin
      reads_held.push_back(mmio_read(MMIO32 + 64'hF40 + 64'(16 * i), 1, 4'(7 + i)));
    end
    repeat (300) @(posedge tl_clk);

    // Pass them with 300 single-beat MMIO writes
    posted_before = u_partner.posted_seen;
    for (int i = 0; i < 300; i++) begin
      writes.push_back(mmio_write_random(MMIO32 + 64'h3_0000 + 64'(16 * i), 1, 16'h00FF, 4'h1));
    end
    wait_posted_sent(posted_before, 300, sent);
    if (sent != 300 || u_partner.np_seen != np_before) begin
      fail($sformatf("%s: %0d MWr and %0d MRd sent with two reads held, expected 300 and none", where, sent,
                     u_partner.np_seen - np_before));
    end else begin
      note($sformatf("%s: 300 MWr passed the held reads", where));
    end

    // Give the credit back: both reads leave and return their data
    u_partner.hold_class[FC_NP] = 0;
    u_partner.release_held(FC_NP, u_partner.held_hdr[FC_NP], u_partner.held_data[FC_NP]);
    foreach (writes[i]) u_cpu.wait_done(writes[i], 4000);
    foreach (reads_held[i]) begin
      u_cpu.wait_done(reads_held[i], 4000);
      if (reads_held[i].resp != RESP_OKAY) begin
        fail($sformatf("%s: held read %0d got %0d, expected OKAY", where, i, reads_held[i].resp));
      end
    end
    quiesce(where, 4000);
    if (u_partner.posted_seen - posted_before != 300 || u_partner.np_seen - np_before != 2) begin
      fail($sformatf("%s: %0d MWr and %0d MRd sent in all, expected 300 and 2", where,
                     u_partner.posted_seen - posted_before, u_partner.np_seen - np_before));
    end else begin
      note($sformatf("%s: both reads left once credit came back", where));
    end
    check_aer(where);
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
  endtask

  // CPU reads queued between MMIO writes while the writes pass them, more than 256 entries in all
  // One read per completion queue beat waits, each queued after the writes before it have left and passed by
  // 130 writes or more. Then posted credit stops with two writes queued, the first read leaves and one more
  // read is queued behind those writes. With non-posted credit back, the held reads must leave and the last
  // one must wait until the writes have left. Above two beats, reads wait behind the two heads as well. The
  // first write after each read has sparse strobes, so that its entry ends with the second posted head.
  task automatic ordering_reads_between_writes();
    cpu_req answered[$];
    cpu_req reads[$];
    cpu_req writes[$];
    int     np_before;
    int     posted_before;
    int     expected;
    int     sent;
    string  where;
    where = "ordering reads between writes";
    watchdog_cycles = tl_cycle + 40000;
    u_partner.init_hdr  = '{8, 2, 0};
    u_partner.init_data = '{1024, 64, 0};
    restart(256);

    // Spend the two non-posted header credits on answered reads, with the returns held
    note($sformatf("%s: %0d reads, each followed by 130 or more MMIO writes", where, CPU_QUEUE_DEPTH));
    u_partner.hold_class[FC_NP] = 1;
    for (int i = 0; i < 2; i++) begin
      answered.push_back(mmio_read(MMIO32 + 64'hF00 + 64'(16 * i), 1, 4'h6));
    end
    foreach (answered[i]) u_cpu.wait_done(answered[i]);
    np_before     = u_partner.np_seen;
    posted_before = u_partner.posted_seen;
    expected      = 0;

    // Queue each read after the writes before it have their responses and have left
    for (int step = 0; step < CPU_QUEUE_DEPTH; step++) begin
      reads.push_back(mmio_read(MMIO32 + 64'hF40 + 64'(16 * step), 1, 4'(7 + step)));
      repeat (100) @(posedge tl_clk);
      for (int i = 0; i < 130 + 10 * step; i++) begin
        writes.push_back(mmio_write_random(MMIO32 + 64'h4_0000 + 64'(16 * writes.size()), 1,
                                           (i == 0) ? 16'hF00F : 16'h00FF, 4'h1));
        expected += (i == 0) ? 2 : 1;
      end
      wait_posted_sent(posted_before, expected, sent);
    end
    if (sent != expected || u_partner.np_seen != np_before) begin
      fail($sformatf("%s: %0d MWr and %0d MRd sent with the reads held, expected %0d and none", where, sent,
                     u_partner.np_seen - np_before, expected));
    end

    // Stop posted credit with two writes queued
    note($sformatf("%s: posted credit held with two writes queued, the first read leaves, one more read queued", where));
    repeat (100) @(posedge tl_clk);
    u_partner.hold_class[FC_P] = 1;
    posted_before = u_partner.posted_seen;
    for (int i = 0; i < 10; i++) begin
      writes.push_back(mmio_write_random(MMIO32 + 64'h5_0000 + 64'(16 * i), 1, 16'h000F, 4'h1));
    end
    foreach (writes[i]) u_cpu.wait_done(writes[i], 4000);
    wait_posted_sent(posted_before, 10, sent);
    if (sent != 8) begin
      fail($sformatf("%s: %0d of 10 MWr sent with 8 posted credits, expected 8", where, sent));
    end

    // Let the first read leave, then queue one more
    u_partner.release_held(FC_NP, 1, 0);
    u_cpu.wait_done(reads[0], 4000);
    np_before = u_partner.np_seen;
    reads.push_back(mmio_read(MMIO32 + 64'hFF0, 1, 4'hF));
    repeat (300) @(posedge tl_clk);

    // Give non-posted credit back for every read: only the reads before the queued writes may leave
    u_partner.hold_class[FC_NP] = 0;
    u_partner.release_held(FC_NP, CPU_QUEUE_DEPTH, 0);
    repeat (300) @(posedge tl_clk);
    if (u_partner.np_seen - np_before != CPU_QUEUE_DEPTH - 1 || u_partner.posted_seen - posted_before != 8) begin
      fail($sformatf("%s: %0d MRd and %0d MWr sent with two writes queued ahead of the last read, expected %0d and 8",
                     where, u_partner.np_seen - np_before, u_partner.posted_seen - posted_before,
                     CPU_QUEUE_DEPTH - 1));
    end else begin
      note($sformatf("%s: the held reads left and the last waits behind the queued writes", where));
    end

    // Give posted credit back: the two writes leave, then the last read
    u_partner.hold_class[FC_P] = 0;
    u_partner.release_held(FC_P, u_partner.held_hdr[FC_P], u_partner.held_data[FC_P]);
    foreach (reads[i]) begin
      u_cpu.wait_done(reads[i], 4000);
      if (reads[i].resp != RESP_OKAY) fail($sformatf("%s: read %0d got %0d, expected OKAY", where, i, reads[i].resp));
    end
    quiesce(where, 4000);
    if (u_partner.np_seen - np_before != CPU_QUEUE_DEPTH || u_partner.posted_seen - posted_before != 10) begin
      fail($sformatf("%s: %0d MRd and %0d MWr sent in all, expected %0d and 10", where,
                     u_partner.np_seen - np_before, u_partner.posted_seen - posted_before, CPU_QUEUE_DEPTH));
    end
    check_aer(where);
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
  endtask

  // TLPs of every class committed behind a held dl_tx when dl_link_up falls
  // dl_tx_ready drops after the first beat of a two-beat MWr, so that its last beat waits on dl_tx while the
  // next TLP has started behind it and the other classes have picks waiting. Only the held MWr may finish.
  // With short set, the link is down for 30 cycles and dl_tx_ready rises after the link is up again.
  task automatic linkdown_committed(bit short_fall);
    cpu_req batch[$];
    tlp     t;
    logic [31:0] none[$];
    longint fall_cycle;
    int     waited;
    string  where;
    where = short_fall ? "linkdown committed, 30-cycle fall" : "linkdown committed, long fall";
    watchdog_cycles = tl_cycle + 12000;
    note($sformatf("%s: TLPs of every class committed behind a held dl_tx", where));

    // Hold dl_tx and start a two-beat MWr
    u_partner.tx_ready_pct = 0;
    batch.push_back(mmio_write_random(MMIO32 + 64'h2000, 1, 16'hFFFF, 4'h1));
    waited = 0;
    while (!(dl_tx_valid && dl_tx_sop) && waited < 2000) begin
      @(negedge tl_clk);
      waited++;
    end

    // Queue four one-beat MWr, two CPU reads, two DMA reads and two unsupported requests behind it
    for (int i = 0; i < 4; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'h2010 + 64'(16 * i), 1, 16'h000F, 4'h1));
    end
    for (int i = 0; i < 2; i++) begin
      batch.push_back(mmio_read(MMIO32 + 64'h2100 + 64'(16 * i), 1, 4'(2 + i)));
      void'(dma_read(host_alloc(4, 0, 1), 4));
      t = make_np(FMT_3DW, TYPE_IO, 32'h0000_3000, free_tag(), none);
      expect_ur_completion(t);
      u_partner.send(t);
    end
    unc_expect[UNC_UNSUPPORTED] = 1;
    repeat (300) @(posedge tl_clk);

    // Let the first beat go, so that the last beat waits on dl_tx
    while (!(dl_tx_valid && dl_tx_sop)) @(negedge tl_clk);
    u_partner.tx_ready_pct = 100;
    @(negedge tl_clk);
    u_partner.tx_ready_pct = 0;
    repeat (4) @(negedge tl_clk);

    // Take the link down
    u_partner.auto_link = 0;
    link_unsure = 1;
    if (short_fall) begin
      u_partner.init_delay = 26;
      rxfc_settling = 1;
      u_partner.start_link();
    end
    u_partner.link_down();
    while (dl_link_up) @(posedge tl_clk);
    fall_cycle = tl_cycle;
    on_link_down();

    // Release dl_tx 31 cycles after the fall, or after the rise of a short fall
    if (short_fall) begin
      while (!dl_link_up) @(posedge tl_clk);
      note($sformatf("%s: dl_link_up low for %0d tl_clk cycles", where, tl_cycle - fall_cycle));
      u_partner.init_delay = 8;
      repeat (16) @(posedge tl_clk);
      rxfc_settling = 0;
      u_partner.tx_ready_pct = 100;
      wait_link_usable();
    end else begin
      repeat (31) @(posedge tl_clk);
      u_partner.tx_ready_pct = 100;
      repeat (16) @(posedge fab_clk);
      link_unsure = 0;
      while (tl_cycle < fall_cycle + 600) @(posedge tl_clk);
      u_partner.auto_link = 1;
      u_partner.start_link();
      wait_link_usable();
    end
    u_partner.auto_link = 1;

    // Nothing queued before the fall may leave later, and new traffic runs
    foreach (batch[i]) u_cpu.wait_done(batch[i], 4000);
    repeat (400) @(posedge tl_clk);
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();
    start_traffic(4);
    quiesce({where, " after"});
    check_aer(where);
  endtask

  // Take the link down for a few cycles and wait until it is usable again
  // InitFC gives the default limits, or a header limit of hdr_limit for every type when it is set.
  task automatic short_link_down(string where, int init_delay, int hdr_limit = 0);
    longint fall_cycle;
    u_partner.auto_link  = 0;
    u_partner.init_hdr   = '{32, 32, 0};
    u_partner.init_data  = '{1024, 64, 0};
    if (hdr_limit > 0) begin
      u_partner.init_hdr  = '{hdr_limit, hdr_limit, hdr_limit};
      u_partner.init_data = '{1024, 64, 64};
    end
    u_partner.init_delay = init_delay;
    link_unsure   = 1;
    rxfc_settling = 1;
    u_partner.start_link();
    u_partner.link_down();
    while (dl_link_up) @(posedge tl_clk);
    fall_cycle = tl_cycle;
    on_link_down();
    for (int c = FC_P; c <= FC_CPL; c++) u_partner.hold_class[c] = 0;
    while (!dl_link_up) @(posedge tl_clk);
    note($sformatf("%s: dl_link_up low for %0d tl_clk cycles", where, tl_cycle - fall_cycle));
    u_partner.init_delay = 8;
    u_partner.auto_link  = 1;
    repeat (16) @(posedge tl_clk);
    rxfc_settling = 0;
    wait_link_usable();
  endtask

  // Six DMA read completions queued behind a completion credit held at 0, then a link-down of about 20 cycles
  // The engine discards only a few of them while the link is down, and none of the rest may be sent after the
  // rise against the new credits.
  task automatic linkdown_queued_completions();
    tlp    first;
    int    reads_before;
    int    cpl_before;
    int    waited;
    string where;
    where = "linkdown queued completions";
    watchdog_cycles = tl_cycle + 12000;
    u_partner.init_hdr  = '{32, 32, 1};
    u_partner.init_data = '{1024, 64, 64};
    restart(128);

    // Spend the one completion header credit, with its return held
    u_partner.hold_class[FC_CPL] = 1;
    cpl_before = u_partner.cpl_seen;
    first = dma_read(host_alloc(16, 0, 1), 16);
    waited = 0;
    while (u_partner.cpl_seen == cpl_before && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    if (reads.exists(first.tag())) reads.delete(first.tag());

    // Queue three 256-byte reads, two completions each, and wait until all their data is back
    note($sformatf("%s: three 256-byte DMA reads queued behind a completion credit of 0", where));
    reads_before = u_mem.reads_done;
    for (int i = 0; i < 3; i++) begin
      void'(dma_read(host_alloc(256, 0, 1), 256));
    end
    waited = 0;
    while (u_mem.reads_done < reads_before + 3 && waited < 4000) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (200) @(posedge tl_clk);
    cpl_before = u_partner.cpl_seen;

    // Take the link down for about 20 cycles, with completion credit given at the rise
    short_link_down(where, 16);
    repeat (400) @(posedge tl_clk);
    if (u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("%s: %0d completions sent after the rise for reads received before the fall, expected none",
                     where, u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: no completion sent after the rise", where));
    end

    // New traffic runs
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();
    start_traffic(2);
    quiesce({where, " after"});
    check_aer(where);
  endtask

  // MMIO writes, CPU reads and UR completions queued behind credits held at 0, then a link-down of 6 cycles
  // Every one of them was queued for the link before the fall and must be discarded, although the engine
  // reaches only a few of them before the rise. The new link gives one header credit of each type, so a
  // discard that spent credit would stop the traffic after it.
  task automatic linkdown_queued_requests();
    cpu_req      first;
    cpu_req      batch[$];
    tlp          t;
    logic [31:0] none[$];
    int          posted_before;
    int          np_before;
    int          cpl_before;
    int          waited;
    string       where;
    where = "linkdown queued requests";
    watchdog_cycles = tl_cycle + 12000;
    u_partner.init_hdr  = '{1, 1, 1};
    u_partner.init_data = '{1024, 64, 64};
    restart(256);

    // Spend one credit of each type, with the returns held
    for (int c = FC_P; c <= FC_CPL; c++) u_partner.hold_class[c] = 1;
    cpl_before = u_partner.cpl_seen;
    batch.push_back(mmio_write_random(MMIO32 + 64'h3000, 1, 16'h000F, 4'h1));
    first = mmio_read(MMIO32 + 64'h3100, 1, 4'h2);
    void'(dma_read(host_alloc(16, 0, 1), 16));
    u_cpu.wait_done(batch[0]);
    u_cpu.wait_done(first);
    waited = 0;
    while (u_partner.cpl_seen == cpl_before && waited < 2000) begin
      @(posedge tl_clk);
      waited++;
    end
    foreach (reads[i]) reads.delete(i);

    // Queue five MMIO writes, three CPU reads and two unsupported requests behind the spent credits
    note($sformatf("%s: MMIO writes, CPU reads and UR completions queued behind credits of 0", where));
    posted_before = u_partner.posted_seen;
    np_before     = u_partner.np_seen;
    cpl_before    = u_partner.cpl_seen;
    for (int i = 0; i < 5; i++) begin
      batch.push_back(mmio_write_random(MMIO32 + 64'h3010 + 64'(16 * i), 1, 16'h000F, 4'h1));
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    for (int i = 0; i < 3; i++) begin
      batch.push_back(mmio_read(MMIO32 + 64'h3200 + 64'(16 * i), 1, 4'(3 + i)));
    end
    for (int i = 0; i < 2; i++) begin
      t = make_np(FMT_3DW, TYPE_IO, 32'h0000_3000, free_tag(), none);
      expect_ur_completion(t);
      u_partner.send(t);
    end
    unc_expect[UNC_UNSUPPORTED] = 1;
    repeat (300) @(posedge tl_clk);

    // Take the link down for 6 cycles, with one header credit of each type given at the rise
    short_link_down(where, 2, 1);
    foreach (batch[i]) u_cpu.wait_done(batch[i], 4000);
    repeat (400) @(posedge tl_clk);
    if (u_partner.posted_seen != posted_before || u_partner.np_seen != np_before
        || u_partner.cpl_seen != cpl_before) begin
      fail($sformatf("%s: %0d MWr, %0d MRd and %0d completions sent after the rise, expected none", where,
                     u_partner.posted_seen - posted_before, u_partner.np_seen - np_before,
                     u_partner.cpl_seen - cpl_before));
    end else begin
      note($sformatf("%s: nothing queued before the fall sent after the rise", where));
    end

    // New traffic runs on the one credit of each type
    foreach (reads[i]) if (reads[i].discarded) reads.delete(i);
    discarded_tlps.delete();
    start_traffic(2);
    quiesce({where, " after"});
    check_aer(where);
    u_partner.init_hdr  = '{32, 32, 0};
    u_partner.init_data = '{1024, 64, 0};
  endtask

  // Random mix of every kind of traffic under random backpressure
  bit intx_level [4];

  task automatic test_mixed();
    cpu_req batch[$];
    void'($urandom(seed));
    watchdog_cycles = 50000;
    u_partner.init_hdr[FC_P]   = 8 + $urandom_range(24);
    u_partner.init_hdr[FC_NP]  = 4 + $urandom_range(28);
    u_partner.init_hdr[FC_CPL] = ($urandom_range(1) != 0) ? 0 : 8;
    u_partner.init_data[FC_P]   = 64 + $urandom_range(512);
    u_partner.init_data[FC_NP]  = 16 + $urandom_range(48);
    u_partner.init_data[FC_CPL] = 128;
    u_partner.drain_delay  = $urandom_range(40);
    u_partner.tx_ready_pct = 50 + $urandom_range(50);
    u_partner.rx_gap_pct   = $urandom_range(30);
    u_partner.cpl_delay    = 4 + $urandom_range(60);
    u_mem.b_delay      = $urandom_range(40);
    u_mem.r_delay      = $urandom_range(40);
    u_mem.aw_ready_pct = 50 + $urandom_range(50);
    u_mem.w_ready_pct  = 50 + $urandom_range(50);
    u_mem.ar_ready_pct = 50 + $urandom_range(50);
    u_mem.r_gap_pct    = $urandom_range(30);
    u_cpu.gap_pct      = $urandom_range(30);
    u_cpu.bready_pct   = 60 + $urandom_range(40);
    u_cpu.rready_pct   = 60 + $urandom_range(40);
    bring_up(($urandom_range(1) != 0) ? 256 : 128, $urandom_range(1));
    for (int i = 0; i < 120; i++) begin
      int size;
      int offset;
      int choice;
      choice = $urandom_range(5);
      offset = $urandom_range(15);
      size   = 1 + $urandom_range(mps_bytes() - 1 - offset % 4);
      case (choice)
        0, 1: void'(dma_write(host_alloc(size, offset, $urandom_range(1)), size));
        2:    void'(dma_read(host_alloc(size * 2, $urandom_range(127), $urandom_range(1)), size * 2));
        3:    batch.push_back(mmio_write_random(MMIO32 + 64'h1_0000 + 64'(64 * i), 1 + $urandom_range(3), 16'(16'hFFFF << $urandom_range(15)), 4'($urandom)));
        4: begin
          logic [63:0] address;
          int          beats;

          // Trim the burst at the end of its 4 KB page
          address = MMIO64 + 64'h2_0000 + 64'(64 * $urandom_range(200));
          beats   = 1 + $urandom_range(7);
          if (beats > (4096 - int'(address[11:0])) / 16) beats = (4096 - int'(address[11:0])) / 16;
          batch.push_back(mmio_read(address, beats, 4'($urandom)));
        end
        default: begin
          int line;
          line = $urandom_range(3);
          intx_level[line] = !intx_level[line];
          void'(send_intx(line, intx_level[line]));
        end
      endcase
      if (i % 16 == 15) begin
        while (u_partner.send_q.size() > 16) @(posedge tl_clk);
      end
    end
    foreach (batch[i]) u_cpu.wait_done(batch[i]);
    quiesce("mixed", 60000);
    for (int line = 0; line < 4; line++) begin
      if (intx_level[line]) void'(send_intx(line, 0));
    end
    quiesce("mixed interrupts off");
    check_aer("mixed");
  endtask

  // Stop at the +watchdog limit
  longint run_limit = 0;

  always @(posedge tl_clk) begin
    if (run_limit > 0 && tl_cycle >= run_limit) begin
      fail($sformatf("watchdog: stopped at the +watchdog limit of %0d cycles", run_limit));
      end_run();
    end
  end

  // Run the selected test
  // Keep one initial block per test, because a single block holding every test compiles to one coroutine that
  // takes gcc over 20 minutes. Start each block at a clock edge, since a delay at its head breaks a --trace build.
  initial begin
    @(posedge tl_clk);
    void'($value$plusargs("watchdog=%d", run_limit));
    note($sformatf("test %s, seed %0d, tl_clk %0.4f ns, fab_clk %0.4f ns", test_name, seed, tl_period, fab_period));
    if (!(test_name inside {"workload", "latency", "cpu", "dma", "ordering", "credits", "errors", "ecc",
                            "lockstep", "resets", "linkdown", "mixed", "poison", "reset_burst", "reset_phase"})) begin
      fail($sformatf("no test named %s", test_name));
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "latency") begin
      test_latency();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "cpu") begin
      test_cpu();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "dma") begin
      test_dma();
      dma_address_bits();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "ordering") begin
      test_ordering();
      ordering_held_heads();
      ordering_posted_hold();
      ordering_posted_pass_np();
      ordering_reads_between_writes();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "credits") begin
      test_credits();
      test_rx_overflow();
      test_np_data_credits();
      test_ur_behind_mmio();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "errors") begin
      test_errors();
      cpl_oversize_cases();
      cpl_stale_after_read();
      cpl_unexpected_between(0);
      cpl_unexpected_between(1);
      cpl_before_request();
      cpl_timeout_window();
      cpl_foreign_requester();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "ecc") begin
      test_ecc();
      test_dev_status_masked();
      test_ecc_columns();
      test_ecc_flop_columns();
      test_poison();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "lockstep") begin
      test_lockstep();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "resets") begin
      test_resets();
      test_reset_burst();
      test_reset_phase();
      test_reset_held_tags();
      tl_reset_stale_heads();
      cfg_reset_values();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "linkdown") begin
      test_linkdown();
      linkdown_intx();
      linkdown_reads_behind_held_ar();
      linkdown_committed(0);
      linkdown_committed(1);
      linkdown_queued_completions();
      linkdown_queued_requests();
      linkdown_cpl_before_fall();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "mixed") begin
      test_mixed();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "poison") begin
      test_poison();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "reset_burst") begin
      test_reset_burst();
      end_run();
    end
  end

  initial begin
    @(posedge tl_clk);
    if (test_name == "reset_phase") begin
      test_reset_phase();
      end_run();
    end
  end

endmodule
