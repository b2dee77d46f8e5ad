// Reset X-propagation testbench
`timescale 1ns/1ps

module xprop_tb;

  logic tl_clk;
  logic tl_rst_n;
  logic fab_clk;
  logic fab_rst_n;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic dl_rx_valid;
  logic dl_rx_ready;
  logic [127:0] dl_rx_data;
  logic dl_rx_sop;
  logic dl_rx_eop;
  logic [3:0] dl_rx_keep;
  logic dl_tx_valid;
  logic dl_tx_ready;
  logic [127:0] dl_tx_data;
  logic dl_tx_sop;
  logic dl_tx_eop;
  logic [3:0] dl_tx_keep;
  logic dl_fc_valid;
  logic [1:0] dl_fc_type;
  logic [7:0] dl_fc_hdr;
  logic [11:0] dl_fc_data;
  logic dl_link_up;
  logic [7:0] dl_rxfc_ph;
  logic [11:0] dl_rxfc_pd;
  logic [7:0] dl_rxfc_nph;
  logic [11:0] dl_rxfc_npd;
  logic [3:0] s_axi_awid;
  logic [63:0] s_axi_awaddr;
  logic [7:0] s_axi_awlen;
  logic [2:0] s_axi_awsize;
  logic [1:0] s_axi_awburst;
  logic s_axi_awlock;
  logic [3:0] s_axi_awcache;
  logic [2:0] s_axi_awprot;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0] s_axi_wstrb;
  logic s_axi_wlast;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [3:0] s_axi_bid;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [3:0] s_axi_arid;
  logic [63:0] s_axi_araddr;
  logic [7:0] s_axi_arlen;
  logic [2:0] s_axi_arsize;
  logic [1:0] s_axi_arburst;
  logic s_axi_arlock;
  logic [3:0] s_axi_arcache;
  logic [2:0] s_axi_arprot;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [3:0] s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rlast;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [3:0] m_axi_awid;
  logic [63:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awlock;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [63:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arlock;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [3:0] irq_intx;
  logic irq_err;

  localparam real TL_PERIOD = 4.0;
  localparam real FAB_PERIOD = 5.9;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  natron_tl dut (.*);

  // Run both clocks from time 0
  initial begin
    tl_clk = 1'b0;
    forever #(TL_PERIOD / 2) tl_clk = ~tl_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // Hold every input idle, with the link up and every ready high
  initial begin
    {scan_clk, scan_mode, scan_en, scan_in} = '0;
    {dl_rx_valid, dl_rx_data, dl_rx_sop, dl_rx_eop, dl_rx_keep} = '0;
    dl_tx_ready = 1'b1;
    {dl_fc_valid, dl_fc_type, dl_fc_hdr, dl_fc_data} = '0;
    dl_link_up = 1'b1;
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
     s_axi_awprot, s_axi_awvalid} = '0;
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_wvalid} = '0;
    s_axi_bready = 1'b1;
    {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache,
     s_axi_arprot, s_axi_arvalid} = '0;
    s_axi_rready = 1'b1;
    {m_axi_awready, m_axi_wready, m_axi_arready} = '1;
    {m_axi_bid, m_axi_bresp, m_axi_bvalid} = '0;
    {m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid} = '0;
  end

  // Assert each reset for four cycles of its own clock
  initial begin
    tl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge tl_clk);
    tl_rst_n = 1'b1;
  end

  initial begin
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fab_clk);
    fab_rst_n = 1'b1;
  end

  // Output groups
  localparam int GROUPS = 7;
  string group_name [GROUPS] = '{"dl_rx", "dl_tx", "dl_rxfc", "s_axi", "m_axi", "irq", "scan_out"};
  int failures [GROUPS];
  int checks [GROUPS];
  string first_failure [GROUPS];

  function automatic void judge(int group, logic unknown, string what);
    checks[group]++;
    if (unknown) begin
      if (failures[group] == 0) begin
        first_failure[group] = $sformatf("%s unknown at %0t", what, $time);
      end
      failures[group]++;
    end
  endfunction

  task automatic sample();
    judge(0, $isunknown(dl_rx_ready), "dl_rx_ready");

    judge(1, $isunknown({dl_tx_valid, dl_tx_sop, dl_tx_eop, dl_tx_keep}),
          $sformatf("dl_tx valid/sop/eop/keep %b/%b/%b/%b", dl_tx_valid, dl_tx_sop, dl_tx_eop, dl_tx_keep));

    judge(2, $isunknown({dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd}),
          $sformatf("dl_rxfc ph/pd/nph/npd %h/%h/%h/%h", dl_rxfc_ph, dl_rxfc_pd, dl_rxfc_nph, dl_rxfc_npd));

    judge(3, $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                         s_axi_rresp, s_axi_rlast}),
          $sformatf("s_axi awready/wready/bvalid/bresp/arready/rvalid/rresp/rlast %b/%b/%b/%b/%b/%b/%b/%b",
                    s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                    s_axi_rresp, s_axi_rlast));

    // Address-channel fields are data, known only while their valid is high
    judge(4, $isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready}),
          $sformatf("m_axi awvalid/wvalid/wlast/bready/arvalid/rready %b/%b/%b/%b/%b/%b", m_axi_awvalid,
                    m_axi_wvalid, m_axi_wlast, m_axi_bready, m_axi_arvalid, m_axi_rready));
    if (m_axi_awvalid === 1'b1) begin
      judge(4, $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                           m_axi_awcache, m_axi_awprot}), "m_axi aw fields with awvalid high");
    end
    if (m_axi_arvalid === 1'b1) begin
      judge(4, $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                           m_axi_arcache, m_axi_arprot}), "m_axi ar fields with arvalid high");
    end

    judge(5, $isunknown({irq_intx, irq_err}), $sformatf("irq_intx/irq_err %b/%b", irq_intx, irq_err));

    judge(6, $isunknown(scan_out), $sformatf("scan_out %b", scan_out));
  endtask

  // Check the outputs on both clocks from eight cycles after the later release
  bit checking;

  always @(negedge tl_clk) if (checking) sample();
  always @(negedge fab_clk) if (checking) sample();

  initial begin
    int failed;
    $display("== reset X check: both resets for %0d cycles, checks from %0d cycles after release for %0d tl_clk cycles",
             RESET_CYCLES, SETTLE_CYCLES, CHECK_CYCLES);
    wait (tl_rst_n === 1'b1 && fab_rst_n === 1'b1);
    $display("both resets released at %0t", $time);
    fork
      repeat (SETTLE_CYCLES) @(posedge tl_clk);
      repeat (SETTLE_CYCLES) @(posedge fab_clk);
    join
    checking = 1'b1;
    $display("checking from %0t", $time);
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge tl_clk);
      if (cycle % 100 == 0) $display("cycle %0d of %0d", cycle, CHECK_CYCLES);
    end
    checking = 1'b0;

    // Report each group
    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (checks[group] == 0) begin
        $display("FAIL %s: never sampled", group_name[group]);
        failed++;
      end else if (failures[group] != 0) begin
        $display("FAIL %s: %0d of %0d samples unknown, first %s", group_name[group], failures[group],
                 checks[group], first_failure[group]);
        failed++;
      end else begin
        $display("PASS %s: %0d samples known", group_name[group], checks[group]);
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d output groups went unknown after reset", failed, GROUPS);
    end
    $finish;
  end

endmodule
