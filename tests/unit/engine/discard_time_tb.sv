// Link-down discard time with full transmit queues
module discard_time_tb #(
  parameter int DEPTH = 4
);
  import natron_pkg::*;

  // Clocks and resets
  logic tl_clk  = 1'b0;
  logic fab_clk = 1'b0;
  logic tl_rst_n  = 1'b0;
  logic fab_rst_n = 1'b0;
  logic fab_rst_tl_n = 1'b0;
  logic tl_rst_fab_n = 1'b0;
  longint cycle = 0;

  always #588 tl_clk = ~tl_clk;
  always #500 fab_clk = ~fab_clk;

  always @(posedge tl_clk) begin
    cycle <= cycle + 1;
    fab_rst_tl_n <= fab_rst_n;
  end

  always @(posedge fab_clk) begin
    tl_rst_fab_n <= tl_rst_n;
  end

  // Regional gates as the top builds them
  logic oce_p_wake;
  logic oce_s_wake;
  logic tx_wake;
  logic tx_commit_wake;
  logic oce_p_clk_en;
  logic oce_s_clk_en;
  logic tx_clk_en;
  logic p_open;
  logic s_open;
  logic tx_open;
  logic clk_oce_p;
  logic clk_oce_s;
  logic clk_tx;

  always @(posedge tl_clk) begin
    oce_p_clk_en <= oce_p_wake | ~(tl_rst_n & fab_rst_tl_n);
    oce_s_clk_en <= oce_s_wake | ~(tl_rst_n & fab_rst_tl_n);
    tx_clk_en    <= tx_wake | tx_commit_wake | ~(tl_rst_n & fab_rst_tl_n);
  end

  always_latch begin
    if (!tl_clk) begin
      p_open  = oce_p_clk_en;
      s_open  = oce_s_clk_en;
      tx_open = tx_clk_en;
    end
  end

  assign clk_oce_p = tl_clk & p_open;
  assign clk_oce_s = tl_clk & s_open;
  assign clk_tx    = tl_clk & tx_open;

  // Link partner side
  logic        dl_fc_valid = 1'b0;
  logic [1:0]  dl_fc_type = '0;
  logic [7:0]  dl_fc_hdr = '0;
  logic [11:0] dl_fc_data = '0;
  logic        dl_link_up = 1'b0;
  logic        dl_tx_valid;
  logic        dl_tx_ready = 1'b1;
  logic [127:0] dl_tx_data;
  logic        dl_tx_sop;
  logic        dl_tx_eop;
  logic [3:0]  dl_tx_keep;
  logic [7:0]  dl_rxfc_ph;
  logic [11:0] dl_rxfc_pd;
  logic [7:0]  dl_rxfc_nph;
  logic [11:0] dl_rxfc_npd;

  // Engine and transmit path
  tx_head_t [7:0] tx_heads;
  logic [31:0]    tx_head_seq;
  logic [1:0][7:0] tx_posted_marks;
  logic           commit_valid;
  logic [1:0]     commit_class;
  logic           commit_discard;
  logic           tx_tlp_open;
  logic           link_up;
  logic           lockstep_err;
  logic [7:0]     engine_events;

  engine u_engine (
    .clk_oce_p           (clk_oce_p),
    .clk_oce_s           (clk_oce_s),
    .clk_tl_free         (tl_clk),
    .tl_rst_n            (tl_rst_n),
    .fab_rst_tl_n        (fab_rst_tl_n),
    .tl_arst_n           (tl_rst_n),
    .oce_p_clk_en        (oce_p_clk_en),
    .oce_s_clk_en        (oce_s_clk_en),
    .oce_p_wake          (oce_p_wake),
    .oce_s_wake          (oce_s_wake),
    .dl_fc_valid         (dl_fc_valid),
    .dl_fc_type          (dl_fc_type),
    .dl_fc_hdr           (dl_fc_hdr),
    .dl_fc_data          (dl_fc_data),
    .dl_link_up          (dl_link_up),
    .dl_rxfc_ph          (dl_rxfc_ph),
    .dl_rxfc_pd          (dl_rxfc_pd),
    .dl_rxfc_nph         (dl_rxfc_nph),
    .dl_rxfc_npd         (dl_rxfc_npd),
    .tx_heads            (tx_heads),
    .tx_head_seq         (tx_head_seq),
    .tx_posted_marks     (tx_posted_marks),
    .commit_valid        (commit_valid),
    .commit_class        (commit_class),
    .commit_discard      (commit_discard),
    .tx_commit_wake      (tx_commit_wake),
    .rx_np_pend_valid    (1'b0),
    .rx_np_pend_seq      (8'd0),
    .rx_np_pend_tag      (8'd0),
    .rx_np_pend_ordered  (1'b0),
    .rx_cpl_pend_valid   (1'b0),
    .rx_cpl_pend_seq     (8'd0),
    .rx_cpl_pend_tag     (8'd0),
    .rx_cpl_pend_ordered (1'b0),
    .rel_np_count        (),
    .rel_cpl_count       (),
    .posted_retired      (8'd0),
    .rx_cr_ph            (8'd0),
    .rx_cr_pd            (12'd0),
    .rx_cr_nph           (8'd0),
    .rx_cr_npd           (12'd0),
    .rx_occ_ph           (8'd0),
    .rx_occ_pd           (12'd0),
    .rx_occ_nph          (8'd0),
    .rx_occ_npd          (12'd0),
    .inj_toggle          (1'b0),
    .link_up             (link_up),
    .lockstep_err        (lockstep_err),
    .events              (engine_events)
  );

  logic           urq_wr_valid = 1'b0;
  logic           urq_wr_ready;
  logic [95:0]    urq_wr_hdr = '0;
  logic           mmio_valid = 1'b0;
  logic           mmio_ready;
  logic [63:0]    mmio_addr = '0;
  logic [15:0]    mmio_be = '0;
  logic [127:0]   mmio_data = '0;
  logic           npreq_valid = 1'b0;
  logic           npreq_ready;
  logic [63:0]    npreq_addr = '0;
  logic [7:0]     npreq_tag = '0;
  logic           dcpl_req_valid = 1'b0;
  logic           dcpl_req_ready;
  logic [7:0]     dcpl_tag = '0;
  logic [11:0]    dcpl_addr = '0;
  logic [9:0]     dcpl_len_dw = '0;
  logic           dcpl_data_valid = 1'b0;
  logic           dcpl_data_ready;
  logic [127:0]   dcpl_data = '0;
  logic           dcpl_data_last = 1'b0;
  logic [2:0]     completion_attr = 3'd0;
  logic [7:0]     tx_events_tl;
  logic [3:0]     tx_events_fab;

  tx_path #(.CPU_QUEUE_DEPTH(DEPTH)) u_tx_path (
    .clk_tx            (clk_tx),
    .clk_rx            (tl_clk),
    .clk_tl_free       (tl_clk),
    .clk_fab           (fab_clk),
    .tl_rst_n          (tl_rst_n),
    .tl_own_rst_n      (tl_rst_n),
    .fab_own_rst_n     (fab_rst_n),
    .fab_rst_tl_n      (fab_rst_tl_n),
    .tl_rst_fab_n      (tl_rst_fab_n),
    .tl_arst_n         (tl_rst_n),
    .tx_clk_en         (tx_clk_en),
    .rx_clk_en         (1'b1),
    .tx_wake           (tx_wake),
    .dl_tx_valid       (dl_tx_valid),
    .dl_tx_ready       (dl_tx_ready),
    .dl_tx_data        (dl_tx_data),
    .dl_tx_sop         (dl_tx_sop),
    .dl_tx_eop         (dl_tx_eop),
    .dl_tx_keep        (dl_tx_keep),
    .tx_heads          (tx_heads),
    .tx_head_seq       (tx_head_seq),
    .tx_posted_marks   (tx_posted_marks),
    .commit_valid      (commit_valid),
    .commit_class      (commit_class),
    .commit_discard    (commit_discard),
    .link_up           (link_up),
    .tx_start_hold     (~fab_rst_tl_n),
    .tx_tlp_open       (tx_tlp_open),
    .urq_wr_valid      (urq_wr_valid),
    .urq_wr_ready      (urq_wr_ready),
    .urq_wr_hdr        (urq_wr_hdr),
    .mmio_valid        (mmio_valid),
    .mmio_ready        (mmio_ready),
    .mmio_addr         (mmio_addr),
    .mmio_be           (mmio_be),
    .mmio_data         (mmio_data),
    .npreq_valid       (npreq_valid),
    .npreq_ready       (npreq_ready),
    .npreq_kind        (3'd0),
    .npreq_addr        (npreq_addr),
    .npreq_len_dw      (10'd1),
    .npreq_first_be    (4'hF),
    .npreq_last_be     (4'h0),
    .npreq_tag         (npreq_tag),
    .npreq_data        (32'd0),
    .dcpl_req_valid    (dcpl_req_valid),
    .dcpl_req_ready    (dcpl_req_ready),
    .dcpl_requester_id (16'h0100),
    .dcpl_tag          (dcpl_tag),
    .dcpl_tc           (3'd0),
    .dcpl_attr         (completion_attr),
    .dcpl_addr         (dcpl_addr),
    .dcpl_len_dw       (dcpl_len_dw),
    .dcpl_first_be     (4'hF),
    .dcpl_last_be      (4'hF),
    .dcpl_data_valid   (dcpl_data_valid),
    .dcpl_data_ready   (dcpl_data_ready),
    .dcpl_data         (dcpl_data),
    .dcpl_data_last    (dcpl_data_last),
    .dcpl_data_err     (1'b0),
    .cfg_mps_256       (1'b1),
    .cfg_rcb_128       (1'b0),
    .inj_queue         (3'd0),
    .inj_double        (1'b0),
    .inj_fab           (1'b0),
    .inj_toggle_tl     (1'b0),
    .events_tl         (tx_events_tl),
    .events_fab        (tx_events_fab)
  );

  // Count TLPs sent and discarded
  int     sent = 0;
  int     discarded = 0;
  longint down_at = -1;
  longint last_discard_at = -1;
  int     failures = 0;

  always @(posedge tl_clk) begin
    if (dl_tx_valid && dl_tx_ready && dl_tx_sop) begin
      sent++;
      if (down_at >= 0 && cycle > down_at + 4) begin
        $error("TLP started %0d cycles after the link fell", cycle - down_at);
        failures++;
      end
    end
    // Count every TLP that the framer drops, including a pick that waited across the fall
    if (u_tx_path.u_framer.start && u_tx_path.u_framer.start_discard) begin
      discarded++;
    end
    if (commit_valid && commit_discard) begin
      last_discard_at = cycle;
    end
    if (lockstep_err) begin
      $error("lockstep error");
      failures++;
    end
  end

  // Fill the queues from the fabric side until each is full
  bit filling = 1'b1;
  bit completion_open = 1'b0;
  int queued [4] = '{0, 0, 0, 0};
  int completion_dw = 16;
  int request_limit = 8;

  // Offer each transfer until it is taken or the fill ends
  // Ready is sampled at the falling edge, where it holds its value for the next rising edge.
  task automatic fill_mmio();
    int index;
    index = 0;
    while (filling) begin
      @(negedge fab_clk);
      mmio_valid = 1'b1;
      mmio_addr  = 64'h0000_0004_0000_0000 + 64'(16 * index);
      mmio_be    = 16'h0F0F;
      mmio_data  = {4{32'(index)}};
      if (mmio_ready) begin
        @(posedge fab_clk);
        #1;
        queued[0] += 2;
        index++;
      end
    end
    mmio_valid = 1'b0;
  endtask

  task automatic fill_requests();
    int tag;
    tag = 0;
    while (filling && tag < request_limit) begin
      @(negedge fab_clk);
      npreq_valid = 1'b1;
      npreq_addr  = 64'h0000_0004_0001_0000 + 64'(64 * tag);
      npreq_tag   = 8'(tag);
      if (npreq_ready) begin
        @(posedge fab_clk);
        #1;
        queued[1]++;
        tag++;
      end
    end
    npreq_valid = 1'b0;
  endtask

  task automatic fill_completions();
    int index;
    index = 0;
    while (filling) begin
      @(negedge fab_clk);
      dcpl_req_valid = 1'b1;
      dcpl_tag       = 8'(index);
      dcpl_addr      = 12'h000;
      dcpl_len_dw    = 10'(completion_dw);
      if (dcpl_req_ready) begin
        int lines;
        @(posedge fab_clk);
        #1 dcpl_req_valid = 1'b0;
        completion_open = 1'b1;

        // Finish the data of an accepted request even when the fill has ended
        lines = (completion_dw + 3) / 4;
        for (int i = 0; i < lines; i++) begin
          @(negedge fab_clk);
          dcpl_data_valid = 1'b1;
          dcpl_data       = {4{32'(i)}};
          dcpl_data_last  = (i == lines - 1);
          while (!dcpl_data_ready) @(negedge fab_clk);
          @(posedge fab_clk);
          #1 dcpl_data_valid = 1'b0;
        end
        queued[2]++;
        index++;
        completion_open = 1'b0;
      end
    end
    dcpl_req_valid = 1'b0;
  endtask

  task automatic fill_ur();
    while (filling) begin
      @(negedge tl_clk);
      urq_wr_valid = 1'b1;
      urq_wr_hdr   = {16'h0200, 8'(queued[3]), 8'h00, 16'h0000, 3'b001, 13'd4, 32'h0A00_0000};
      if (urq_wr_ready) begin
        @(posedge tl_clk);
        #1 queued[3]++;
      end
    end
    urq_wr_valid = 1'b0;
  endtask

  task automatic send_fc(input int t, input int hdr, input int data);
    @(negedge tl_clk);
    dl_fc_valid = 1'b1;
    dl_fc_type  = 2'(t);
    dl_fc_hdr   = 8'(hdr);
    dl_fc_data  = 12'(data);
    @(negedge tl_clk);
    dl_fc_valid = 1'b0;
  endtask

  // Fill every queue behind one header credit per type, drop the link and time the discard
  // With stream set, completions are relaxed and have infinite credit, and one is on dl_tx when the link
  // falls.
  task automatic run(input string name, input int dw, input int requests, input bit stream = 1'b0);
    int total;
    int head_count;
    longint empty_at;
    $display("case: %s", name);
    completion_dw = dw;
    request_limit = requests;
    completion_attr = stream ? 3'b010 : 3'b000;
    wait (!completion_open);
    tl_rst_n  = 1'b0;
    fab_rst_n = 1'b0;
    dl_link_up = 1'b0;
    down_at   = -1;
    filling   = 1'b1;
    sent      = 0;
    discarded = 0;
    queued    = '{0, 0, 0, 0};
    repeat (8) @(posedge tl_clk);
    tl_rst_n  = 1'b1;
    fab_rst_n = 1'b1;
    repeat (10) @(posedge tl_clk);
    send_fc(0, 1, 0);
    send_fc(1, 1, 0);
    send_fc(2, stream ? 0 : 1, 0);
    dl_link_up = 1'b1;

    // The completion driver may still wait with data for payload rows when the fill ends
    fork
      fill_mmio();
      fill_requests();
      fill_completions();
      fill_ur();
    join_none
    repeat (3000) @(posedge tl_clk);
    filling = 1'b0;
    repeat (50) @(posedge tl_clk);
    total = queued[0] + queued[1] + queued[2] + queued[3];
    $display("  queued %0d MMIO TLPs, %0d requests, %0d completions of %0d DW, %0d UR completions; %0d sent",
             queued[0], queued[1], queued[2], dw, queued[3], sent);
    head_count = 0;
    for (int s = 0; s < 8; s++) begin
      head_count += int'(tx_heads[s].valid);
    end
    $display("  %0d of 8 heads valid, %0d rows in the payload queue", head_count,
             int'(u_tx_path.u_payload_queue.wr_ptr_tl - u_tx_path.u_payload_queue.rd_ptr)
             + int'(u_tx_path.u_payload_queue.stage_count));

    // Drop the link, in a completion's first beat when they stream
    @(negedge tl_clk);
    if (stream) begin
      while (!(dl_tx_valid && dl_tx_ready && dl_tx_sop)) @(negedge tl_clk);
    end
    dl_link_up = 1'b0;
    down_at    = cycle;
    empty_at   = -1;
    while (cycle < down_at + 4000) begin
      bit heads_left;
      @(posedge tl_clk);
      heads_left = 1'b0;
      for (int s = 0; s < 8; s++) begin
        heads_left |= tx_heads[s].valid;
      end
      total = queued[0] + queued[1] + queued[2] + queued[3];
      if (sent + discarded == total && !completion_open && !heads_left && !tx_tlp_open && !commit_valid) begin
        empty_at = cycle;
        break;
      end
    end
    if (empty_at < 0) begin
      $error("%s: %0d sent and %0d discarded of %0d", name, sent, discarded, total);
      failures++;
    end else begin
      $display("  %0d discarded, last discard committed %0d cycles after the fall, queues empty after %0d",
               discarded, last_discard_at - down_at, empty_at - down_at);
    end
  endtask

  // Stop a run that hangs
  always @(posedge tl_clk) begin
    if (cycle == 200000) begin
      $display("DISCARD FAIL: watchdog at cycle %0d, %0d sent, %0d discarded, %0d %0d %0d %0d queued", cycle, sent,
               discarded, queued[0], queued[1], queued[2], queued[3]);
      $finish;
    end
  end

  initial begin
    run("64-byte completions, 8 requests", 16, 8);
    run("256-byte completions, 8 requests", 64, 8);
    run("4-byte completions, 8 requests", 1, 8);
    run("64-byte completions, 32 requests", 16, 32);
    run("256-byte completions streaming, 8 requests", 64, 8, 1'b1);
    if (failures == 0) begin
      $display("DISCARD PASS");
    end else begin
      $display("DISCARD FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
