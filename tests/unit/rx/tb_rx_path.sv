// Receive path unit testbench
`timescale 1ps/1ps
module tb_rx_path;

  import natron_pkg::*;

  // Clocks at 850 MHz and 1 GHz
  logic tl_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #588 tl_clk = ~tl_clk;
  always #500 fab_clk = ~fab_clk;

  // Resets through the same synchronizers and handshakes as the top
  logic tl_rst_pin = 1'b1;
  logic fab_rst_pin = 1'b1;
  logic tl_rst_sync_n;
  logic fab_rst_sync_n;
  logic tl_logic_rst_n;
  logic tl_own_rst_n;
  logic fab_logic_rst_n;
  logic fab_own_rst_n;
  logic fab_rst_tl_n;
  logic fab_rst_tl_seen;
  logic tl_rst_fab_n;
  logic tl_rst_fab_seen;

  natron_rst_sync u_tl_sync  (.clk(tl_clk),  .arst_n(tl_rst_pin),  .scan_mode(1'b0), .rst_n(tl_rst_sync_n));
  natron_rst_sync u_fab_sync (.clk(fab_clk), .arst_n(fab_rst_pin), .scan_mode(1'b0), .rst_n(fab_rst_sync_n));

  // Neither far domain defers its reset here, because there is no transmit path and no AXI master
  natron_rst_bridge u_tl_rst_bridge (
    .src_clk         (tl_clk),
    .src_rst_n       (tl_rst_sync_n),
    .scan_mode       (1'b0),
    .src_logic_rst_n (tl_logic_rst_n),
    .src_end_rst_n   (tl_own_rst_n),
    .dst_clk         (fab_clk),
    .dst_busy        (1'b0),
    .dst_hold        (tl_rst_fab_seen),
    .dst_rst_n       (tl_rst_fab_n)
  );

  natron_rst_bridge u_fab_rst_bridge (
    .src_clk         (fab_clk),
    .src_rst_n       (fab_rst_sync_n),
    .scan_mode       (1'b0),
    .src_logic_rst_n (fab_logic_rst_n),
    .src_end_rst_n   (fab_own_rst_n),
    .dst_clk         (tl_clk),
    .dst_busy        (1'b0),
    .dst_hold        (fab_rst_tl_seen),
    .dst_rst_n       (fab_rst_tl_n)
  );

  // Receive region gate: enable flop on the free clock, then a latch-based gate
  logic clk_rx;
  logic rx_clk_en = 1'b1;
  logic rx_wake;
  logic gate_open = 1'b1;
  logic tl_region_rst_n;

  assign tl_region_rst_n = tl_logic_rst_n & ~fab_rst_tl_seen & fab_rst_tl_n;

  always @(posedge tl_clk) begin
    rx_clk_en <= rx_wake | ~tl_region_rst_n;
  end

  always @(tl_clk or rx_clk_en) begin
    if (!tl_clk) gate_open = rx_clk_en;
  end

  assign clk_rx = tl_clk & gate_open;

  logic         dl_rx_valid = 1'b0;
  logic         dl_rx_ready;
  logic [127:0] dl_rx_data = '0;
  logic         dl_rx_sop = 1'b0;
  logic         dl_rx_eop = 1'b0;
  logic [3:0]   dl_rx_keep = '0;
  logic         cfg_mps_256 = 1'b1;
  logic         cfg_bme = 1'b1;
  logic [2:0]   inj_queue = '0;
  logic         inj_double = 1'b0;
  logic         inj_toggle = 1'b0;
  logic [7:0]   rx_cr_ph;
  logic [11:0]  rx_cr_pd;
  logic [7:0]   rx_cr_nph;
  logic [11:0]  rx_cr_npd;
  logic [7:0]   rx_occ_ph;
  logic [11:0]  rx_occ_pd;
  logic [7:0]   rx_occ_nph;
  logic [11:0]  rx_occ_npd;
  logic         np_pend_valid;
  logic [7:0]   np_pend_seq;
  logic [7:0]   np_pend_tag;
  logic         np_pend_ordered;
  logic [7:0]   rel_np_count = '0;
  logic [7:0]   rel_np_end;
  logic         cplq_wr_valid;
  logic         cplq_wr_ready = 1'b0;
  logic [127:0] cplq_wr_data;
  logic [7:0]   cplq_wr_tag;
  logic [2:0]   cplq_wr_status;
  logic         cplq_wr_poisoned;
  logic         cplq_wr_first;
  logic         cplq_wr_last;
  logic [3:0]   cplq_wr_dw_count;
  logic [7:0]   cplq_wr_posted_tag;
  logic         cplq_wr_ordered;
  logic         urq_wr_valid;
  logic         urq_wr_ready = 1'b0;
  logic [95:0]  urq_wr_hdr;
  logic         rxp_hdr_valid;
  logic         rxp_hdr_ready = 1'b0;
  logic [127:0] rxp_hdr;
  logic         rxp_hdr_dbe;
  logic         rxp_row_valid;
  logic         rxp_row_ready = 1'b0;
  logic [127:0] rxp_row_data;
  logic         rxp_row_last;
  logic         rxp_row_dbe;
  logic         rxnp_hdr_valid;
  logic         rxnp_hdr_ready = 1'b0;
  logic [127:0] rxnp_hdr;
  logic         rxnp_hdr_dbe;
  logic [7:0]   events_tl;
  logic [3:0]   events_fab;

  rx_path u_dut (
    .clk_rx (clk_rx), .clk_tl_free (tl_clk), .clk_fab (fab_clk),
    .tl_rst_n (tl_logic_rst_n), .tl_own_rst_n (tl_own_rst_n), .fab_own_rst_n (fab_own_rst_n),
    .fab_rst_tl_n (fab_rst_tl_n), .tl_rst_fab_n (tl_rst_fab_n),
    .tl_arst_n (tl_rst_pin), .rx_clk_en (rx_clk_en), .rx_wake (rx_wake),
    .dl_rx_valid (dl_rx_valid), .dl_rx_ready (dl_rx_ready), .dl_rx_data (dl_rx_data),
    .dl_rx_sop (dl_rx_sop), .dl_rx_eop (dl_rx_eop), .dl_rx_keep (dl_rx_keep),
    .link_up (1'b1), .cfg_mps_256 (cfg_mps_256), .cfg_bme (cfg_bme),
    .inj_queue (inj_queue), .inj_double (inj_double), .inj_toggle (inj_toggle),
    .rx_cr_ph (rx_cr_ph), .rx_cr_pd (rx_cr_pd), .rx_cr_nph (rx_cr_nph), .rx_cr_npd (rx_cr_npd),
    .rx_occ_ph (rx_occ_ph), .rx_occ_pd (rx_occ_pd), .rx_occ_nph (rx_occ_nph), .rx_occ_npd (rx_occ_npd),
    .np_pend_valid (np_pend_valid), .np_pend_seq (np_pend_seq), .np_pend_tag (np_pend_tag),
    .np_pend_ordered (np_pend_ordered), .rel_np_count (rel_np_end),
    .cplq_wr_valid (cplq_wr_valid), .cplq_wr_ready (cplq_wr_ready), .cplq_wr_data (cplq_wr_data),
    .cplq_wr_tag (cplq_wr_tag), .cplq_wr_status (cplq_wr_status), .cplq_wr_poisoned (cplq_wr_poisoned),
    .cplq_wr_first (cplq_wr_first), .cplq_wr_last (cplq_wr_last), .cplq_wr_dw_count (cplq_wr_dw_count),
    .cplq_wr_posted_tag (cplq_wr_posted_tag), .cplq_wr_ordered (cplq_wr_ordered),
    .urq_wr_valid (urq_wr_valid), .urq_wr_ready (urq_wr_ready), .urq_wr_hdr (urq_wr_hdr),
    .rxp_hdr_valid (rxp_hdr_valid), .rxp_hdr_ready (rxp_hdr_ready), .rxp_hdr (rxp_hdr), .rxp_hdr_dbe (rxp_hdr_dbe),
    .rxp_row_valid (rxp_row_valid), .rxp_row_ready (rxp_row_ready), .rxp_row_data (rxp_row_data),
    .rxp_row_last (rxp_row_last), .rxp_row_dbe (rxp_row_dbe),
    .rxnp_hdr_valid (rxnp_hdr_valid), .rxnp_hdr_ready (rxnp_hdr_ready), .rxnp_hdr (rxnp_hdr),
    .rxnp_hdr_dbe (rxnp_hdr_dbe),
    .events_tl (events_tl), .events_fab (events_fab)
  );

  // Expected streams
  logic [127:0] exp_p_hdr [$];
  logic         exp_p_dbe [$];
  logic [127:0] exp_row [$];
  logic [3:0]   exp_row_mask [$];
  logic         exp_row_last [$];
  logic         exp_row_dbe [$];
  logic [127:0] exp_np_hdr [$];
  logic [7:0]   exp_np_tag [$];
  logic [95:0]  exp_ur [$];
  logic [127:0] exp_cpl_data [$];
  logic [3:0]   exp_cpl_dw [$];
  logic [3:0]   exp_cpl_flags [$];
  logic [7:0]   exp_cpl_ptag [$];

  int errors = 0;
  int ev_count [8];
  int ev_expect [8];
  int ecc_single_count = 0;
  int ecc_double_count = 0;
  int cr_ph = 0;
  int cr_pd = 0;
  int cr_nph = 0;
  int cr_npd = 0;
  int posted_count = 0;
  int ready_percent = 100;
  int gap_percent = 0;
  bit ignore_credits = 1'b0;

  logic [31:0] payload [$];

  function automatic logic [31:0] make_dw0(logic [2:0] fmt, logic [4:0] kind, logic td, logic ep,
                                           logic [1:0] attr, logic [9:0] length);
    return {fmt, kind, 1'b0, 3'd2, 4'd0, td, ep, attr, 2'd0, length};
  endfunction

  function automatic int len_dw(logic [9:0] length);
    return (length == 10'd0) ? 1024 : int'(length);
  endfunction

  // Drive one TLP, header then payload and digest
  task automatic send_tlp(logic [31:0] h0, logic [31:0] h1, logic [31:0] h2, logic [31:0] h3,
                          int hdw, int npl, bit td, bit cut);
    logic [31:0] dws [$];
    int          beats;
    dws.push_back(h0);
    dws.push_back(h1);
    dws.push_back(h2);
    if (hdw == 4) dws.push_back(h3);
    for (int i = 0; i < npl; i++) dws.push_back(payload[i]);
    if (td) dws.push_back(32'hD16E5700);
    beats = (dws.size() + 3) / 4;
    // Respect the advertised credits like a link partner
    while (!ignore_credits && (8'(rx_cr_ph + 8'd32 - rx_occ_ph - 8'(cr_ph)) >= 8'd128
           || 12'(rx_cr_pd + 12'd128 - rx_occ_pd - 12'(cr_pd)) >= 12'd2048
           || 8'(rx_cr_nph + 8'd32 - rx_occ_nph - 8'(cr_nph)) >= 8'd128
           || 12'(rx_cr_npd + 12'd2 - rx_occ_npd - 12'(cr_npd)) >= 12'd2048)) begin
      @(negedge tl_clk);
    end
    for (int b = 0; b < beats; b++) begin
      while ($urandom_range(99) < gap_percent) begin
        @(negedge tl_clk);
        dl_rx_valid = 1'b0;
      end
      @(negedge tl_clk);
      dl_rx_valid = 1'b1;
      dl_rx_sop   = (b == 0);
      dl_rx_eop   = (b == beats - 1) & ~cut;
      dl_rx_keep  = 4'b0000;
      dl_rx_data  = {$urandom, $urandom, $urandom, $urandom};
      for (int d = 0; d < 4; d++) begin
        if (4 * b + d < dws.size()) begin
          dl_rx_data[32*d +: 32] = dws[4*b + d];
          dl_rx_keep[d] = 1'b1;
        end
      end
      if (~dl_rx_eop) dl_rx_keep = 4'b1111;
      while (!dl_rx_ready) @(negedge tl_clk);
      @(posedge tl_clk);
    end
    #1;
    dl_rx_valid = 1'b0;
  endtask

  task automatic fill_payload(int n);
    payload.delete();
    for (int i = 0; i < n; i++) payload.push_back($urandom);
  endtask

  // Expect the rows of a stored write
  task automatic expect_rows(int n, bit dbe);
    int rows = (n + 3) / 4;
    for (int r = 0; r < rows; r++) begin
      logic [127:0] row = '0;
      logic [3:0]   mask = '0;
      for (int d = 0; d < 4; d++) begin
        if (4 * r + d < n) begin
          row[32*d +: 32] = payload[4*r + d];
          mask[d] = 1'b1;
        end
      end
      exp_row.push_back(row);
      exp_row_mask.push_back(mask);
      exp_row_last.push_back(r == rows - 1);
      exp_row_dbe.push_back(dbe);
    end
  endtask

  // Memory write, 3DW or 4DW
  task automatic mwr(int hdw, int length, int npl, bit td, bit ep, logic [3:0] fbe, logic [3:0] lbe,
                     logic [11:0] addr_low, bit good);
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    logic [31:0] h3;
    h0 = make_dw0((hdw == 4) ? 3'b011 : 3'b010, 5'b00000, td, ep, 2'b00, length[9:0]);
    h1 = {16'h0100, 8'h00, lbe, fbe};
    h2 = (hdw == 4) ? 32'h0000_0001 : {20'h80000, addr_low};
    h3 = {20'h12345, addr_low};
    fill_payload(npl);
    cr_ph += 1;
    cr_pd += (len_dw(length[9:0]) + 3) / 4;
    if (good && !ep) begin
      exp_p_hdr.push_back({(hdw == 4) ? h3 : 32'd0, h2, h1, h0});
      exp_p_dbe.push_back(1'b0);
      expect_rows(length, 1'b0);
      posted_count++;
    end else if (good && ep) begin
      ev_expect[EV_POISONED]++;
    end else begin
      ev_expect[EV_MALFORMED]++;
    end
    send_tlp(h0, h1, h2, h3, hdw, npl, td, 1'b0);
  endtask

  // Memory read from the device
  task automatic mrd(int hdw, int length, bit ro, bit bme, bit good);
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    logic [31:0] h3;
    h0 = make_dw0((hdw == 4) ? 3'b001 : 3'b000, 5'b00000, 1'b0, 1'b0, {ro, 1'b0}, length[9:0]);
    h1 = {16'h0200, 8'($urandom), (length == 1) ? 4'h0 : 4'hF, 4'hF};
    h2 = (hdw == 4) ? 32'h0000_0002 : (good ? 32'h4000_0000 : 32'h4000_0FF0);
    h3 = 32'h0000_0100;
    if (cfg_bme != bme) begin
      repeat (8) @(posedge tl_clk);
      cfg_bme = bme;
    end
    cr_nph += 1;
    if (!good) begin
      ev_expect[EV_MALFORMED]++;
    end else if (bme) begin
      exp_np_hdr.push_back({(hdw == 4) ? h3 : 32'd0, h2, h1, h0});
      exp_np_tag.push_back(8'(posted_count));
    end else begin
      exp_ur.push_back({h1[31:16], h1[15:8], 8'd0, 16'd0, 3'b001, 1'b0, 12'd4,
                        3'b000, 5'b01010, 1'b0, h0[22:20], 1'b0, h0[18], 4'd0, h0[13:12], 12'd0});
      ev_expect[EV_UNSUPPORTED]++;
    end
    send_tlp(h0, h1, h2, h3, hdw, 0, 1'b0, 1'b0);
  endtask

  // Configuration or I/O request, always unsupported
  task automatic cfg_request(logic [4:0] kind, bit with_data);
    logic [31:0] h0;
    logic [31:0] h1;
    h0 = make_dw0(with_data ? 3'b010 : 3'b000, kind, 1'b0, 1'b0, 2'b00, 10'd1);
    h1 = {16'h0300, 8'($urandom), 4'h0, 4'hF};
    fill_payload(with_data ? 1 : 0);
    cr_nph += 1;
    cr_npd += with_data ? 1 : 0;
    exp_ur.push_back({h1[31:16], h1[15:8], 8'd0, 16'd0, 3'b001, 1'b0, 12'd4,
                      3'b000, 5'b01010, 1'b0, h0[22:20], 1'b0, h0[18], 4'd0, h0[13:12], 12'd0});
    ev_expect[EV_UNSUPPORTED]++;
    send_tlp(h0, h1, 32'h0100_0000, 32'd0, 3, with_data ? 1 : 0, 1'b0, 1'b0);
  endtask

  // Completion for a CPU read
  task automatic cpl(int length, bit with_data, int npl, bit good, bit ep = 1'b0);
    logic [31:0] h0;
    logic [31:0] h1;
    logic [31:0] h2;
    int          rows;
    h0 = make_dw0(with_data ? 3'b010 : 3'b000, 5'b01010, 1'b0, ep, 2'b00, length[9:0]);
    h1 = {16'h0100, with_data ? 3'b000 : 3'b001, 1'b0, 12'd64};
    if (good && ep) ev_expect[EV_POISONED]++;
    h2 = {16'h0000, 8'($urandom), 8'h00};
    fill_payload(npl);
    rows = with_data ? (length + 3) / 4 : 0;
    if (good) begin
      if (rows == 0) begin
        exp_cpl_data.push_back('0);
        exp_cpl_dw.push_back(4'd0);
        exp_cpl_flags.push_back(4'b1100);
        exp_cpl_ptag.push_back(8'(posted_count));
      end
      for (int r = 0; r < rows; r++) begin
        logic [127:0] row = '0;
        int           n = 0;
        for (int d = 0; d < 4; d++) begin
          if (4 * r + d < length) begin
            row[32*d +: 32] = payload[4*r + d];
            n++;
          end
        end
        exp_cpl_data.push_back(row);
        exp_cpl_dw.push_back(4'(n));
        exp_cpl_flags.push_back({r == 0, r == rows - 1, ep, 1'b0});
        exp_cpl_ptag.push_back(8'(posted_count));
      end
    end else begin
      // A completion found short at its end closes with one poisoned write
      exp_cpl_data.push_back('0);
      exp_cpl_dw.push_back(4'(((length - 1) % 4) + 1));
      exp_cpl_flags.push_back(4'b1111);
      exp_cpl_ptag.push_back(8'(posted_count));
      ev_expect[EV_MALFORMED]++;
    end
    send_tlp(h0, h1, h2, 32'd0, 3, npl, 1'b0, 1'b0);
  endtask

  // Message, stored, discarded or unsupported
  task automatic message(logic [7:0] code, bit with_data);
    logic [31:0] h0;
    logic [31:0] h1;
    h0 = make_dw0(with_data ? 3'b011 : 3'b001, 5'b10100, 1'b0, 1'b0, 2'b00, with_data ? 10'd1 : 10'd0);
    h1 = {16'h0100, 8'h00, code};
    fill_payload(with_data ? 1 : 0);
    cr_ph += 1;
    cr_pd += with_data ? 1 : 0;
    if (!with_data && (code[7:3] == 5'b00100 || code == 8'h30 || code == 8'h31 || code == 8'h33)) begin
      exp_p_hdr.push_back({32'h0, 32'h0, h1, h0});
      exp_p_dbe.push_back(1'b0);
      posted_count++;
    end else if (code != 8'h7F) begin
      ev_expect[EV_UNSUPPORTED]++;
    end
    send_tlp(h0, h1, 32'h0, 32'h0, 4, with_data ? 1 : 0, 1'b0, 1'b0);
  endtask

  // Inject one error into a receive queue
  task automatic inject(logic [2:0] queue, bit double);
    repeat (10) @(negedge tl_clk);
    inj_queue  = queue;
    inj_double = double;
    inj_toggle = ~inj_toggle;
    repeat (4) @(negedge tl_clk);
  endtask

  // Fabric consumer of posted headers and rows
  always @(negedge fab_clk) begin
    rxp_hdr_ready <= ($urandom_range(99) < ready_percent);
    rxp_row_ready <= ($urandom_range(99) < ready_percent);
    rxnp_hdr_ready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge fab_clk) begin
    if (fab_own_rst_n & tl_rst_fab_n) begin
      if (rxp_hdr_valid & rxp_hdr_ready) begin
        if (exp_p_hdr.size() == 0) begin
          $display("ERROR posted header not expected %h", rxp_hdr);
          errors++;
        end else begin
          logic [127:0] want;
          logic         want_dbe;
          want = exp_p_hdr.pop_front();
          want_dbe = exp_p_dbe.pop_front();
          if (rxp_hdr_dbe !== want_dbe || (!want_dbe && rxp_hdr !== want)) begin
            $display("ERROR posted header %h dbe %b, expected %h dbe %b", rxp_hdr, rxp_hdr_dbe, want, want_dbe);
            errors++;
          end
        end
      end
      if (rxp_row_valid & rxp_row_ready) begin
        if (exp_row.size() == 0) begin
          $display("ERROR row not expected %h", rxp_row_data);
          errors++;
        end else begin
          logic [127:0] want;
          logic [3:0]   mask;
          logic         last;
          logic         dbe;
          logic         bad;
          want = exp_row.pop_front();
          mask = exp_row_mask.pop_front();
          last = exp_row_last.pop_front();
          dbe  = exp_row_dbe.pop_front();
          bad  = (rxp_row_last !== last) || (rxp_row_dbe !== dbe);
          for (int d = 0; d < 4; d++) begin
            if (mask[d] && !dbe && rxp_row_data[32*d +: 32] !== want[32*d +: 32]) bad = 1'b1;
          end
          if (bad) begin
            $display("ERROR row %h last %b dbe %b, expected %h last %b dbe %b mask %b",
                     rxp_row_data, rxp_row_last, rxp_row_dbe, want, last, dbe, mask);
            errors++;
          end
        end
      end
      if (rxnp_hdr_valid & rxnp_hdr_ready) begin
        if (exp_np_hdr.size() == 0) begin
          $display("ERROR non-posted header not expected %h", rxnp_hdr);
          errors++;
        end else begin
          logic [127:0] want;
          want = exp_np_hdr.pop_front();
          if (rxnp_hdr !== want || rxnp_hdr_dbe !== 1'b0) begin
            $display("ERROR non-posted header %h, expected %h", rxnp_hdr, want);
            errors++;
          end
        end
      end
      if (events_fab[0]) ecc_single_count++;
      if (events_fab[1]) ecc_double_count++;
    end
  end

  // No control output is unknown once both resets are released
  always @(posedge tl_clk) begin
    if (tl_logic_rst_n && fab_rst_tl_n && $isunknown({dl_rx_ready, rx_wake, np_pend_valid, cplq_wr_valid,
                                                        urq_wr_valid, events_tl, rx_cr_ph, rx_cr_pd, rx_cr_nph,
                                                        rx_cr_npd, rx_occ_ph, rx_occ_pd, rx_occ_nph, rx_occ_npd})) begin
      $display("ERROR unknown control output on the link side at %0t", $time);
      errors++;
    end
  end

  always @(posedge fab_clk) begin
    if (fab_own_rst_n && tl_rst_fab_n && $isunknown({rxp_hdr_valid, rxp_row_valid, rxnp_hdr_valid, events_fab})) begin
      $display("ERROR unknown control output on the fabric side at %0t", $time);
      errors++;
    end
  end

  // Allocated credits never step back, so totals and occupancy move together
  logic [7:0]  alloc_ph_prev;
  logic [11:0] alloc_pd_prev;
  logic [7:0]  alloc_nph_prev;
  logic        alloc_seen = 1'b0;

  always @(posedge tl_clk) begin
    if (tl_logic_rst_n && fab_rst_tl_n) begin
      if (alloc_seen && (8'(rx_cr_ph + 8'd32 - rx_occ_ph - alloc_ph_prev) >= 8'd128
                         || 12'(rx_cr_pd + 12'd128 - rx_occ_pd - alloc_pd_prev) >= 12'd2048
                         || 8'(rx_cr_nph + 8'd32 - rx_occ_nph - alloc_nph_prev) >= 8'd128)) begin
        $display("ERROR allocated credits stepped back at %0t", $time);
        errors++;
      end
      alloc_ph_prev  <= rx_cr_ph + 8'd32 - rx_occ_ph;
      alloc_pd_prev  <= rx_cr_pd + 12'd128 - rx_occ_pd;
      alloc_nph_prev <= rx_cr_nph + 8'd32 - rx_occ_nph;
      alloc_seen     <= 1'b1;
    end else begin
      alloc_seen <= 1'b0;
    end
  end

  // Count row handshakes once the consumer starts, and gated cycles
  int row_cycles = 0;
  int row_count = 0;
  int gated_cycles = 0;
  bit measure_rows = 1'b0;

  always @(posedge fab_clk) begin
    if (measure_rows && row_count < 112) begin
      row_cycles++;
      if (rxp_row_valid & rxp_row_ready) row_count++;
    end
  end

  always @(posedge tl_clk) begin
    if (tl_logic_rst_n && !rx_clk_en) gated_cycles++;
  end

  // Completion and UR queues on the link side
  // Both queues take nothing while their end is in reset, like the real ones
  always @(negedge tl_clk) begin
    cplq_wr_ready <= ($urandom_range(99) < ready_percent) & tl_own_rst_n & fab_rst_tl_n;
    urq_wr_ready  <= ($urandom_range(99) < ready_percent) & tl_own_rst_n & fab_rst_tl_n;
  end

  always @(posedge tl_clk) begin
    if (cplq_wr_valid & cplq_wr_ready) begin
      if (exp_cpl_data.size() == 0) begin
        $display("ERROR completion write not expected");
        errors++;
      end else begin
        logic [127:0] want;
        logic [3:0]   dw;
        logic [3:0]   flags;
        logic [7:0]   ptag;
        logic         bad;
        want  = exp_cpl_data.pop_front();
        dw    = exp_cpl_dw.pop_front();
        flags = exp_cpl_flags.pop_front();
        ptag  = exp_cpl_ptag.pop_front();
        bad   = (cplq_wr_dw_count !== dw) || ({cplq_wr_first, cplq_wr_last} !== flags[3:2])
             || (cplq_wr_poisoned !== flags[1]) || (cplq_wr_posted_tag !== ptag);
        for (int d = 0; d < 4; d++) begin
          if (!flags[0] && d < dw && cplq_wr_data[32*d +: 32] !== want[32*d +: 32]) bad = 1'b1;
        end
        if (bad) begin
          $display("ERROR completion %h dw %0d first %b last %b poison %b ptag %0d, expected %h dw %0d flags %b ptag %0d",
                   cplq_wr_data, cplq_wr_dw_count, cplq_wr_first, cplq_wr_last, cplq_wr_poisoned,
                   cplq_wr_posted_tag, want, dw, flags, ptag);
          errors++;
        end
      end
    end
    if (urq_wr_valid & urq_wr_ready) begin
      if (exp_ur.size() == 0) begin
        $display("ERROR UR header not expected %h", urq_wr_hdr);
        errors++;
      end else begin
        logic [95:0] want;
        want = exp_ur.pop_front();
        if (urq_wr_hdr !== want) begin
          $display("ERROR UR header %h, expected %h", urq_wr_hdr, want);
          errors++;
        end
      end
    end
    if (tl_logic_rst_n) begin
      for (int i = 0; i < 8; i++) begin
        if (events_tl[i] & rx_clk_en) ev_count[i]++;
      end
    end
  end

  // Engine stand-in: release each head after a random delay
  always @(posedge tl_clk) begin
    if (!tl_rst_sync_n) begin
      rel_np_count <= '0;
    end else if (np_pend_valid && np_pend_seq == rel_np_count && $urandom_range(3) == 0) begin
      if (exp_np_tag.size() == 0 || np_pend_tag !== exp_np_tag[0]) begin
        $display("ERROR released head tag %0d unexpected", np_pend_tag);
        errors++;
      end else begin
        void'(exp_np_tag.pop_front());
      end
      rel_np_count <= rel_np_count + 8'd1;
    end
  end

  // Hold the release count that the queue end sees until that end is reset
  // The stand-in restarts from 0 with the synchronized reset, which a queue end still holding its sequence
  // numbers would take as releases.
  logic       rel_hold = 1'b0;
  logic [7:0] rel_np_held = '0;

  always @(posedge tl_clk) begin
    rel_hold <= ~tl_logic_rst_n & tl_own_rst_n;
    if (!rel_hold) rel_np_held <= rel_np_count;
  end

  assign rel_np_end = rel_hold ? rel_np_held : rel_np_count;

  // Measure the streaming rate of 256-byte writes
  task automatic stream_writes(int count, int hdw);
    longint start;
    longint stop;
    int     cycles;
    start = $time;
    for (int i = 0; i < count; i++) begin
      mwr(hdw, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h004, 1'b1);
    end
    stop = $time;
    cycles = int'((stop - start) / 1176);
    $display("stream of %0d writes (%0dDW header): %0d cycles, %0d.%02d per write", count, hdw, cycles,
             cycles / count, (cycles * 100 / count) % 100);
    if (cycles > 17 * count + 4) begin
      $display("ERROR write stream slower than 17 cycles per write");
      errors++;
    end
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((exp_p_hdr.size() != 0 || exp_row.size() != 0 || exp_np_hdr.size() != 0 || exp_ur.size() != 0
            || exp_cpl_data.size() != 0) && waited < limit) begin
      @(posedge tl_clk);
      waited++;
    end
    repeat (40) @(posedge tl_clk);
  endtask

  task automatic check_counts(string step);
    if (rx_cr_ph !== 8'(cr_ph) || rx_cr_pd !== 12'(cr_pd) || rx_cr_nph !== 8'(cr_nph) || rx_cr_npd !== 12'(cr_npd)) begin
      $display("ERROR %s: credits %0d %0d %0d %0d, expected %0d %0d %0d %0d", step, rx_cr_ph, rx_cr_pd,
               rx_cr_nph, rx_cr_npd, cr_ph & 255, cr_pd & 4095, cr_nph & 255, cr_npd & 4095);
      errors++;
    end
    if (rx_occ_ph !== 0 || rx_occ_pd !== 0 || rx_occ_nph !== 0 || rx_occ_npd !== 0) begin
      $display("ERROR %s: occupancy %0d %0d %0d %0d after drain", step, rx_occ_ph, rx_occ_pd, rx_occ_nph, rx_occ_npd);
      errors++;
    end
    if (exp_p_hdr.size() + exp_row.size() + exp_np_hdr.size() + exp_ur.size() + exp_cpl_data.size() != 0) begin
      $display("ERROR %s: missing outputs p %0d rows %0d np %0d ur %0d cpl %0d", step, exp_p_hdr.size(),
               exp_row.size(), exp_np_hdr.size(), exp_ur.size(), exp_cpl_data.size());
      errors++;
    end
    for (int i = 0; i < 8; i++) begin
      if (ev_count[i] != ev_expect[i]) begin
        $display("ERROR %s: event %0d seen %0d times, expected %0d", step, i, ev_count[i], ev_expect[i]);
        errors++;
      end
    end
    $display("%s: done, %0d errors so far", step, errors);
  endtask

  initial begin
    // Assert both resets with an edge so the synchronizers clear at once
    #1;
    tl_rst_pin  = 1'b0;
    fab_rst_pin = 1'b0;
    repeat (6) @(posedge tl_clk);
    tl_rst_pin  = 1'b1;
    fab_rst_pin = 1'b1;
    repeat (10) @(posedge tl_clk);

    // Stream full-size writes at full rate
    stream_writes(64, 3);
    stream_writes(32, 4);
    drain(4000);
    check_counts("write stream");

    // Drain a full payload queue and count the row bubbles
    ready_percent = 0;
    for (int i = 0; i < 7; i++) mwr(3, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    repeat (60) @(posedge tl_clk);
    row_cycles = 0;
    row_count = 0;
    ready_percent = 100;
    measure_rows = 1'b1;
    while (row_count < 112 && row_cycles < 1000) @(posedge fab_clk);
    measure_rows = 1'b0;
    $display("drained 112 rows in %0d fabric cycles", row_cycles);
    if (row_cycles > 112 + 12) begin
      $display("ERROR row stream has bubbles");
      errors++;
    end
    drain(4000);
    check_counts("row stream");
    if (gated_cycles == 0) begin
      $display("ERROR receive region never gated");
      errors++;
    end

    // Writes of every length, with gaps, stalls and digests
    ready_percent = 60;
    gap_percent = 20;
    for (int length = 1; length <= 64; length++) begin
      mwr(3, length, length, length[1], 1'b0, 4'hF, (length == 1) ? 4'h0 : 4'hF, 12'h000, 1'b1);
      mwr(4, length, length, length[0], 1'b0, 4'hF, (length == 1) ? 4'h0 : 4'hF, 12'h000, 1'b1);
    end
    drain(20000);
    check_counts("write lengths");

    // Reads, UR requests, messages and completions
    for (int i = 0; i < 40; i++) begin
      mrd(3, 16, i[0], 1'b1, 1'b1);
      mwr(3, 2, 2, 1'b0, 1'b0, 4'hF, 4'hF, 12'h010, 1'b1);
      mrd(4, 1, 1'b0, 1'b1, 1'b1);
    end
    mrd(3, 4, 1'b0, 1'b0, 1'b1);
    repeat (8) @(posedge tl_clk);
    cfg_bme = 1'b1;
    cfg_request(5'b00100, 1'b0);
    cfg_request(5'b00101, 1'b1);
    cfg_request(5'b00010, 1'b1);
    message(8'h20, 1'b0);
    message(8'h24, 1'b0);
    message(8'h31, 1'b0);
    message(8'h7F, 1'b1);
    message(8'h18, 1'b0);
    for (int length = 1; length <= 16; length++) begin
      cpl(length, 1'b1, length, 1'b1);
    end
    cpl(1, 1'b0, 0, 1'b1);
    cpl(6, 1'b1, 6, 1'b1, 1'b1);
    // Bus Master Enable off turns writes away as unsupported
    cfg_bme = 1'b0;
    repeat (4) @(posedge tl_clk);
    fill_payload(4);
    cr_ph += 1;
    cr_pd += 1;
    ev_expect[EV_UNSUPPORTED]++;
    send_tlp(make_dw0(3'b010, 5'b00000, 1'b0, 1'b0, 2'b00, 10'd4), 32'h0100_00FF, 32'h3000, 32'h0, 3, 4, 1'b0, 1'b0);
    repeat (8) @(posedge tl_clk);
    cfg_bme = 1'b1;
    drain(20000);
    check_counts("requests and completions");

    // Malformed and poisoned TLPs
    mwr(3, 8, 7, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b0);
    mwr(4, 8, 9, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b0);
    mwr(3, 2, 2, 1'b0, 1'b0, 4'hF, 4'h0, 12'h000, 1'b0);
    mwr(3, 1, 1, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b0);
    mwr(3, 8, 8, 1'b0, 1'b0, 4'hF, 4'hF, 12'hFF8, 1'b0);
    mwr(3, 8, 8, 1'b0, 1'b1, 4'hF, 4'hF, 12'h000, 1'b1);
    cfg_mps_256 = 1'b0;
    mwr(3, 33, 33, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b0);
    cfg_mps_256 = 1'b1;
    mrd(3, 8, 1'b0, 1'b1, 1'b0);
    cpl(4, 1'b1, 3, 1'b0);
    // Drop the last eop so the next sop truncates the write
    fill_payload(8);
    cr_ph += 1;
    cr_pd += 2;
    ev_expect[EV_MALFORMED]++;
    send_tlp(make_dw0(3'b010, 5'b00000, 1'b0, 1'b0, 2'b00, 10'd8), 32'h0100_00FF, 32'h1000, 32'h0, 3, 8, 1'b0, 1'b1);
    mwr(3, 4, 4, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    drain(20000);
    check_counts("malformed");

    // Corrected and uncorrectable errors in both queues
    ready_percent = 100;
    gap_percent = 0;
    inject(ECCQ_RX_PAYLOAD, 1'b0);
    mwr(3, 16, 16, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    inject(ECCQ_RX_HEADER, 1'b0);
    mwr(4, 8, 8, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    drain(4000);
    if (ecc_single_count != 2) begin
      $display("ERROR corrected errors seen %0d, expected 2", ecc_single_count);
      errors++;
    end
    inject(ECCQ_RX_HEADER, 1'b1);
    mwr(3, 12, 12, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    exp_p_dbe[exp_p_dbe.size() - 1] = 1'b1;
    for (int r = 0; r < 3; r++) begin
      void'(exp_row.pop_back());
      void'(exp_row_mask.pop_back());
      void'(exp_row_last.pop_back());
      void'(exp_row_dbe.pop_back());
    end
    mwr(3, 8, 8, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    inject(ECCQ_RX_PAYLOAD, 1'b1);
    mwr(4, 8, 8, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    exp_row_dbe[exp_row_dbe.size() - 2] = 1'b1;
    drain(4000);
    if (ecc_double_count != 2) begin
      $display("ERROR double errors seen %0d, expected 2", ecc_double_count);
      errors++;
    end
    check_counts("ecc");

    // Fabric reset with traffic queued: drops return credits
    ready_percent = 0;
    for (int i = 0; i < 6; i++) mwr(3, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    for (int i = 0; i < 4; i++) mrd(3, 8, 1'b0, 1'b1, 1'b1);
    repeat (60) @(posedge tl_clk);
    @(negedge fab_clk);
    fab_rst_pin = 1'b0;
    exp_p_hdr.delete();
    exp_p_dbe.delete();
    exp_row.delete();
    exp_row_mask.delete();
    exp_row_last.delete();
    exp_row_dbe.delete();
    exp_np_hdr.delete();
    exp_np_tag.delete();
    posted_count = 0;
    // Writes during the reset are taken and dropped
    for (int i = 0; i < 3; i++) begin
      fill_payload(16);
      cr_ph += 1;
      cr_pd += 4;
      send_tlp(make_dw0(3'b010, 5'b00000, 1'b0, 1'b0, 2'b00, 10'd16), 32'h0100_00FF, 32'h2000, 32'h0, 3, 16, 1'b0, 1'b0);
    end
    // An unsupported request and a completion during the reset are dropped without a stall
    cfg_request(5'b00100, 1'b0);
    void'(exp_ur.pop_back());
    fill_payload(4);
    send_tlp(make_dw0(3'b010, 5'b01010, 1'b0, 1'b0, 2'b00, 10'd4), 32'h0100_0010, 32'h0000_0500, 32'h0, 3, 4, 1'b0, 1'b0);
    repeat (8) @(negedge fab_clk);
    fab_rst_pin = 1'b1;
    ready_percent = 100;
    repeat (20) @(posedge tl_clk);
    mwr(3, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    mrd(3, 8, 1'b0, 1'b1, 1'b1);
    drain(4000);
    check_counts("fabric reset");

    // A partner that overruns its credits loses the TLPs that do not fit. The fabric side holds one
    // prefetched header and four rows beyond the RAM, so 33 headers and 132 rows fit.
    ready_percent = 0;
    ignore_credits = 1'b1;
    for (int i = 0; i < 8; i++) mwr(3, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    mwr(4, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b0);
    ev_expect[EV_MALFORMED]--;
    ev_expect[EV_RX_OVERFLOW]++;
    for (int i = 0; i < 25; i++) message(8'h20, 1'b0);
    message(8'h20, 1'b0);
    exp_p_hdr.pop_back();
    exp_p_dbe.pop_back();
    posted_count--;
    ev_expect[EV_RX_OVERFLOW]++;
    ignore_credits = 1'b0;
    repeat (40) @(posedge tl_clk);
    ready_percent = 100;
    drain(4000);
    check_counts("credit overrun");

    // Link-side reset with traffic queued clears both ends and the totals
    ready_percent = 0;
    for (int i = 0; i < 4; i++) mwr(4, 32, 32, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    mrd(3, 8, 1'b1, 1'b1, 1'b1);
    repeat (40) @(posedge tl_clk);
    @(negedge tl_clk);
    tl_rst_pin = 1'b0;
    exp_p_hdr.delete();
    exp_p_dbe.delete();
    exp_row.delete();
    exp_row_mask.delete();
    exp_row_last.delete();
    exp_row_dbe.delete();
    exp_np_hdr.delete();
    exp_np_tag.delete();
    posted_count = 0;
    cr_ph = 0;
    cr_pd = 0;
    cr_nph = 0;
    cr_npd = 0;
    repeat (6) @(negedge tl_clk);
    tl_rst_pin = 1'b1;
    ready_percent = 100;
    mwr(3, 64, 64, 1'b0, 1'b0, 4'hF, 4'hF, 12'h000, 1'b1);
    mrd(4, 8, 1'b0, 1'b1, 1'b1);
    message(8'h33, 1'b0);
    drain(4000);
    check_counts("link reset");

    $display("finished at %0t ps", $time);
    if (errors == 0) begin
      $display("PASS rx_path unit test");
    end else begin
      $display("FAIL rx_path unit test, %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
