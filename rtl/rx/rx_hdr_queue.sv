// Receive header queue
module rx_hdr_queue (
  input  logic         clk_rx,
  input  logic         clk_tl_free,
  input  logic         clk_fab,
  input  logic         tl_q_rst_n,
  input  logic         fab_q_rst_n,
  input  logic         rx_clk_en,

  input  logic         wr_valid,
  input  logic         wr_np,
  input  logic [127:0] wr_data,
  input  logic         wr_has_data,
  input  logic [7:0]   wr_posted_tag,
  input  logic         wr_ordered,
  output logic         hp_full,
  output logic         np_full,

  input  logic         inj_arm,
  input  logic         inj_double,
  input  logic [7:0]   inj_first,
  input  logic [7:0]   inj_second,

  output logic [7:0]   occ_ph,
  output logic [7:0]   occ_nph,

  output logic         np_pend_valid,
  output logic [7:0]   np_pend_seq,
  output logic [7:0]   np_pend_tag,
  output logic         np_pend_ordered,
  input  logic [7:0]   rel_np_count,
  input  logic         rel_np_lost,
  input  logic         link_up_fab,

  output logic         busy,

  output logic         rxp_hdr_valid,
  input  logic         rxp_hdr_ready,
  output logic [127:0] rxp_hdr,
  output logic         rxp_hdr_dbe,
  output logic         rxp_hdr_lost,
  output logic         rxnp_hdr_valid,
  input  logic         rxnp_hdr_ready,
  output logic [127:0] rxnp_hdr,
  output logic         rxnp_hdr_dbe,
  output logic         rxnp_hdr_lost,

  output logic         job_valid,
  output logic         job_dbe,
  output logic         job_has_data,
  output logic [4:0]   job_rows,
  input  logic         job_space,

  output logic         ecc_single,
  output logic         ecc_double
);

  // Link-side pointers: reserved, written and published per region
  logic [5:0] hp_res;
  logic [5:0] hp_pub;
  logic [5:0] np_res;
  logic [5:0] np_wr;
  logic [5:0] np_pub;
  logic [7:0] np_seq;
  logic [5:0] hp_rd_tl;
  logic [5:0] np_rd_tl;
  logic [5:0] hp_rd_seen;
  logic [5:0] np_rd_seen;

  // Header check bits and per-entry tags, read across by the fabric side
  logic [8:0] hdr_check [64];
  logic       p_has_data [32];
  logic [7:0] np_tag [32];
  logic       np_ordered [32];
  logic       np_lost [32];

  // Space and occupancy use the registered read pointers to keep the Gray decode off the checker paths
  assign hp_full = (hp_res[5] != hp_rd_seen[5]) & (hp_res[4:0] == hp_rd_seen[4:0]);
  assign np_full = (np_res[5] != np_rd_seen[5]) & (np_res[4:0] == np_rd_seen[4:0]);

  // Register the write for the RAM stage
  logic         s3_wen;
  logic         s3_np;
  logic [5:0]   s3_addr;
  logic [127:0] s3_data;
  logic         s3_has_data;
  logic [7:0]   s3_tag;
  logic         s3_ordered;

  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      s3_wen <= 1'b0;
    end else begin
      s3_wen <= wr_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (wr_valid) begin
      s3_np       <= wr_np;
      s3_addr     <= wr_np ? {1'b1, np_res[4:0]} : {1'b0, hp_res[4:0]};
      s3_data     <= wr_data;
      s3_has_data <= wr_has_data;
      s3_tag      <= wr_posted_tag;
      s3_ordered  <= wr_ordered;
    end
  end

  // Reserve at the decision, publish after the RAM write
  logic [5:0] hp_res_next;
  logic [5:0] np_res_next;
  logic       np_publish;

  assign hp_res_next = (wr_valid & ~wr_np) ? hp_res + 6'd1 : hp_res;
  assign np_res_next = (wr_valid & wr_np) ? np_res + 6'd1 : np_res;
  assign np_publish  = (np_pub != np_wr) & (rel_np_count != np_seq);

  // The release index follows the engine's count through a reset of this end alone
  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      hp_res     <= '0;
      hp_pub     <= '0;
      np_res     <= '0;
      np_wr      <= '0;
      np_pub     <= '0;
      np_seq     <= rel_np_count;
      hp_rd_seen <= '0;
      np_rd_seen <= '0;
      occ_ph     <= '0;
      occ_nph    <= '0;
    end else begin
      hp_res     <= hp_res_next;
      np_res     <= np_res_next;
      if (s3_wen & ~s3_np) begin
        hp_pub <= hp_pub + 6'd1;
      end
      if (s3_wen & s3_np) begin
        np_wr <= np_wr + 6'd1;
      end
      hp_rd_seen <= hp_rd_tl;
      np_rd_seen <= np_rd_tl;
      occ_ph     <= {2'b00, hp_res - hp_rd_seen};
      occ_nph    <= {2'b00, np_res - np_rd_seen};
      if (np_publish) begin
        np_pub <= np_pub + 6'd1;
        np_seq <= np_seq + 8'd1;
      end
    end
  end

  // Keep with each published head whether the engine released it while the link was lost
  // The engine releases one head at a time and waits for its publication, so the committed flag belongs to it.
  always_ff @(posedge clk_rx) begin
    if (np_publish) begin
      np_lost[np_pub[4:0]] <= rel_np_lost;
    end
  end

  // Present the unpublished non-posted head to the engine
  logic np_pend_valid_q;

  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      np_pend_valid_q <= 1'b0;
      np_pend_seq     <= '0;
      np_pend_tag     <= '0;
      np_pend_ordered <= 1'b0;
    end else begin
      np_pend_valid_q <= (np_pub != np_wr);
      np_pend_seq     <= np_seq;
      np_pend_tag     <= np_tag[np_pub[4:0]];
      np_pend_ordered <= np_ordered[np_pub[4:0]];
    end
  end

  assign np_pend_valid = np_pend_valid_q & rx_clk_en;

  // Apply an armed error injection to the next header written
  // Only data columns 0 and 1 are flipped on the way into the RAM, the others stay reachable for the
  // check bits, which are held in flops.
  logic         inj_armed;
  logic         inj_two;
  logic [7:0]   inj_first_q;
  logic [7:0]   inj_second_q;
  logic [255:0] inj_columns;
  logic [136:0] inj_mask;
  logic [8:0]   s3_check;

  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      inj_armed <= 1'b0;
      inj_two   <= 1'b0;
    end else if (inj_arm) begin
      inj_armed <= 1'b1;
      inj_two   <= inj_double;
    end else if (s3_wen) begin
      inj_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (inj_arm) begin
      inj_first_q  <= inj_first;
      inj_second_q <= inj_second;
    end
  end

  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first_q, inj_second_q, inj_two);
  assign inj_mask    = inj_columns[136:0] & {137{inj_armed}};

  natron_ecc_enc #(
    .DATA_W  (128),
    .CHECK_W (9)
  ) u_enc (
    .data  (s3_data),
    .check (s3_check)
  );

  always_ff @(posedge clk_rx) begin
    if (s3_wen) begin
      hdr_check[s3_addr] <= s3_check ^ inj_mask[136:128];
      if (s3_np) begin
        np_tag[s3_addr[4:0]]     <= s3_tag;
        np_ordered[s3_addr[4:0]] <= s3_ordered;
      end else begin
        p_has_data[s3_addr[4:0]] <= s3_has_data;
      end
    end
  end

  // Header RAM, two macros side by side
  logic         ram_ren;
  logic [5:0]   ram_raddr;
  logic [127:0] ram_rdata;
  logic [127:0] ram_wdata;

  assign ram_wdata = s3_data ^ {126'd0, inj_mask[1:0]};

  for (genvar i = 0; i < 2; i++) begin : g_ram
    natron_ram_64x64 u_ram (
      .wclk  (clk_rx),
      .wen   (s3_wen),
      .waddr (s3_addr),
      .wdata (ram_wdata[64*i +: 64]),
      .rclk  (clk_fab),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata[64*i +: 64])
    );
  end

  // Pointer crossings
  logic [5:0] hp_wr_fab;
  logic [5:0] np_wr_fab;
  logic [5:0] hp_rd;
  logic [5:0] np_rd;

  natron_gray_sync #(.WIDTH(6)) u_hp_pub_sync (
    .src_clk   (clk_tl_free),
    .src_rst_n (tl_q_rst_n),
    .src_count (hp_pub),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_q_rst_n),
    .dst_count (hp_wr_fab)
  );

  natron_gray_sync #(.WIDTH(6)) u_np_pub_sync (
    .src_clk   (clk_tl_free),
    .src_rst_n (tl_q_rst_n),
    .src_count (np_pub),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_q_rst_n),
    .dst_count (np_wr_fab)
  );

  natron_gray_sync #(.WIDTH(6)) u_hp_rd_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_q_rst_n),
    .src_count (hp_rd),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_q_rst_n),
    .dst_count (hp_rd_tl)
  );

  natron_gray_sync #(.WIDTH(6)) u_np_rd_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_q_rst_n),
    .src_count (np_rd),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_q_rst_n),
    .dst_count (np_rd_tl)
  );

  assign busy = s3_wen
              | (np_pub != np_wr)
              | np_pend_valid_q
              | (hp_rd_tl != hp_rd_seen)
              | (np_rd_tl != np_rd_seen);

  // Fabric side: one read port shared by the two regions
  logic p_inflight;
  logic np_inflight;
  logic p_raw;
  logic np_raw;
  logic p_slot_valid;
  logic np_slot_valid;
  logic prefer_np;
  logic want_p;
  logic want_np;
  logic issue_p;
  logic issue_np;
  logic [5:0] rd_index;

  logic hp_avail;
  logic np_avail;

  assign want_p   = hp_avail & ~p_inflight & ~p_raw & ~p_slot_valid & job_space;
  assign want_np  = np_avail & ~np_inflight & ~np_raw & ~np_slot_valid;
  assign issue_np = want_np & (~want_p | prefer_np);
  assign issue_p  = want_p & ~issue_np;

  assign ram_ren   = issue_p | issue_np;
  assign ram_raddr = issue_np ? {1'b1, np_rd[4:0]} : {1'b0, hp_rd[4:0]};

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      hp_rd       <= '0;
      np_rd       <= '0;
      p_inflight  <= 1'b0;
      np_inflight <= 1'b0;
      p_raw       <= 1'b0;
      np_raw      <= 1'b0;
      prefer_np   <= 1'b0;
      rd_index    <= '0;
      hp_avail    <= 1'b0;
      np_avail    <= 1'b0;
    end else begin
      // Compare against the pointer after this cycle's read
      hp_avail    <= issue_p ? (hp_wr_fab != hp_rd + 6'd1) : (hp_wr_fab != hp_rd);
      np_avail    <= issue_np ? (np_wr_fab != np_rd + 6'd1) : (np_wr_fab != np_rd);
      p_inflight  <= issue_p;
      np_inflight <= issue_np;
      p_raw       <= p_inflight;
      np_raw      <= np_inflight;
      if (issue_p) begin
        hp_rd <= hp_rd + 6'd1;
      end
      if (issue_np) begin
        np_rd <= np_rd + 6'd1;
      end
      if (ram_ren) begin
        prefer_np <= issue_p;
        rd_index  <= ram_raddr;
      end
    end
  end

  // Register the RAM word with its check bits before correcting it
  logic [127:0] raw_data;
  logic [8:0]   raw_check;
  logic         raw_has_data;
  logic         raw_released_lost;

  always_ff @(posedge clk_fab) begin
    if (p_inflight | np_inflight) begin
      raw_data          <= ram_rdata;
      raw_check         <= hdr_check[rd_index];
      raw_has_data      <= p_has_data[rd_index[4:0]];
      raw_released_lost <= np_lost[rd_index[4:0]];
    end
  end

  // Drop every non-posted head that the fabric side holds while it sees the link down
  // np_drop_left counts the published heads not yet read, so a head held here across the whole link-down is
  // still dropped after the rise. Each stage after the read keeps its own mark.
  logic [5:0] np_drop_left;
  logic       np_issue_lost;
  logic       np_inflight_lost;
  logic       np_raw_lost;

  assign np_issue_lost = (np_drop_left != 6'd0) | ~link_up_fab;

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      np_drop_left     <= '0;
      np_inflight_lost <= 1'b0;
      np_raw_lost      <= 1'b0;
    end else begin
      if (!link_up_fab) begin
        np_drop_left <= np_wr_fab - np_rd - {5'd0, issue_np};
      end else if (issue_np && np_drop_left != 6'd0) begin
        np_drop_left <= np_drop_left - 6'd1;
      end
      np_inflight_lost <= issue_np & np_issue_lost;
      np_raw_lost      <= np_inflight_lost | ~link_up_fab;
    end
  end

  // Mark every posted head that the fabric side reads or holds while it sees the link down
  // The DMA master leaves the INTx messages among them unapplied. p_drop_left counts as np_drop_left does.
  logic [5:0] p_drop_left;
  logic       p_issue_lost;
  logic       p_inflight_lost;
  logic       p_raw_lost;

  assign p_issue_lost = (p_drop_left != 6'd0) | ~link_up_fab;

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      p_drop_left     <= '0;
      p_inflight_lost <= 1'b0;
      p_raw_lost      <= 1'b0;
    end else begin
      if (!link_up_fab) begin
        p_drop_left <= hp_wr_fab - hp_rd - {5'd0, issue_p};
      end else if (issue_p && p_drop_left != 6'd0) begin
        p_drop_left <= p_drop_left - 6'd1;
      end
      p_inflight_lost <= issue_p & p_issue_lost;
      p_raw_lost      <= p_inflight_lost | ~link_up_fab;
    end
  end

  // Correct the header
  logic [127:0] dec_data;
  logic         dec_single;
  logic         dec_double;
  logic [6:0]   dec_length;

  natron_ecc_dec #(
    .DATA_W  (128),
    .CHECK_W (9)
  ) u_dec (
    .data       (raw_data),
    .check      (raw_check),
    .data_out   (dec_data),
    .single_err (dec_single),
    .double_err (dec_double)
  );

  assign dec_length = dec_data[6:0];

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      p_slot_valid  <= 1'b0;
      np_slot_valid <= 1'b0;
      ecc_single    <= 1'b0;
      ecc_double    <= 1'b0;
    end else begin
      if (p_raw) begin
        p_slot_valid <= 1'b1;
      end else if (rxp_hdr_ready) begin
        p_slot_valid <= 1'b0;
      end
      if (np_raw) begin
        np_slot_valid <= 1'b1;
      end else if (rxnp_hdr_ready) begin
        np_slot_valid <= 1'b0;
      end
      ecc_single <= (p_raw | np_raw) & dec_single;
      ecc_double <= (p_raw | np_raw) & dec_double;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (p_raw) begin
      rxp_hdr     <= dec_data;
      rxp_hdr_dbe <= dec_double;
    end
    if (np_raw) begin
      rxnp_hdr     <= dec_data;
      rxnp_hdr_dbe <= dec_double;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (p_raw) begin
      rxp_hdr_lost <= p_raw_lost | ~link_up_fab;
    end else if (!link_up_fab) begin
      rxp_hdr_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (np_raw) begin
      rxnp_hdr_lost <= np_raw_lost | raw_released_lost | ~link_up_fab;
    end else if (!link_up_fab) begin
      rxnp_hdr_lost <= 1'b1;
    end
  end

  assign rxp_hdr_valid  = p_slot_valid;
  assign rxnp_hdr_valid = np_slot_valid;

  // Tell the row reader how many rows the header owns
  assign job_valid    = p_raw;
  assign job_dbe      = dec_double;
  assign job_has_data = raw_has_data;
  assign job_rows     = dec_length[6:2] + {4'd0, |dec_length[1:0]};

endmodule
