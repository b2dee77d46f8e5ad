// Scan flush testbench
`timescale 1ns/10ps

module scan_flush_tb;

`include "chains.svh"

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

  localparam int PERIOD = 10;
  localparam int MARGIN = 64;

  natron_tl dut (.*);

  // Hold the functional inputs idle
  initial begin
    {tl_clk, fab_clk, scan_clk} = '0;
    {tl_rst_n, fab_rst_n} = '1;
    {dl_rx_valid, dl_rx_data, dl_rx_sop, dl_rx_eop, dl_rx_keep} = '0;
    dl_tx_ready = 1'b0;
    {dl_fc_valid, dl_fc_type, dl_fc_hdr, dl_fc_data, dl_link_up} = '0;
    {s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst, s_axi_awlock, s_axi_awcache,
     s_axi_awprot, s_axi_awvalid} = '0;
    {s_axi_wdata, s_axi_wstrb, s_axi_wlast, s_axi_wvalid, s_axi_bready} = '0;
    {s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst, s_axi_arlock, s_axi_arcache,
     s_axi_arprot, s_axi_arvalid, s_axi_rready} = '0;
    {m_axi_awready, m_axi_wready, m_axi_bid, m_axi_bresp, m_axi_bvalid} = '0;
    {m_axi_arready, m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast, m_axi_rvalid} = '0;
  end

  function automatic logic flush_bit(int cycle);
    return cycle[1];
  endfunction

  int longest;
  int errors [8];
  int first_bad [8];
  logic seen [8];
  int shortest;
  int failed;

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    longest = 0;
    shortest = CHAIN_LENGTH[0];
    for (int chain = 0; chain < 8; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      shortest = CHAIN_LENGTH[chain] < shortest ? CHAIN_LENGTH[chain] : shortest;
      errors[chain] = 0;
      first_bad[chain] = -1;
    end
    $display("== scan flush of 8 chains, %0d shifts, chains of %0d to %0d flops", longest + MARGIN,
             shortest, longest);

    // Shift the flush pattern and compare after each chain's length
    for (int cycle = 0; cycle <= longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        logic expected;
        logic observed;
        observed = scan_out[chain];
        if (cycle < CHAIN_LENGTH[chain]) begin
          expected = 1'bx;
          if (observed !== 1'bx && errors[chain] == 0 && first_bad[chain] < 0) begin
            first_bad[chain] = cycle;
            seen[chain] = observed;
          end
        end else if (cycle < CHAIN_LENGTH[chain] + MARGIN) begin
          expected = flush_bit(cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          if (observed !== expected) begin
            if (errors[chain] == 0 && first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
              seen[chain] = observed;
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 1000 == 0) begin
        $display("shift %0d of %0d", cycle, longest + MARGIN);
      end
      if (cycle == longest + MARGIN) break;
      for (int chain = 0; chain < 8; chain++) begin
        scan_in[chain] = flush_bit(cycle);
      end
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
    end

    // Report each chain
    for (int chain = 0; chain < 8; chain++) begin
      if (first_bad[chain] < 0) begin
        $display("PASS chain %0d: %0d flops, pattern back after exactly %0d shifts%s", chain, CHAIN_LENGTH[chain],
                 CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? ", inverted" : "");
      end else begin
        $display("FAIL chain %0d: %0d flops expected, first wrong output %b after %0d shifts, %0d of %0d compared bits wrong",
                 chain, CHAIN_LENGTH[chain], seen[chain], first_bad[chain], errors[chain], MARGIN);
      end
    end
    failed = 0;
    for (int chain = 0; chain < 8; chain++) begin
      failed += first_bad[chain] >= 0;
    end
    if (failed != 0) begin
      $error("scan flush failed on %0d of 8 chains", failed);
    end
    $finish;
  end

endmodule
