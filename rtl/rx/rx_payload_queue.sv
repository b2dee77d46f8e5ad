// Receive posted payload queue
module rx_payload_queue (
  input  logic         clk_rx,
  input  logic         clk_tl_free,
  input  logic         clk_fab,
  input  logic         tl_q_rst_n,
  input  logic         fab_q_rst_n,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic         row_last,
  input  logic         tlp_end,
  input  logic         tlp_keep_rows,
  output logic         row_full,

  input  logic         inj_arm,
  input  logic         inj_double,
  input  logic [7:0]   inj_first,
  input  logic [7:0]   inj_second,

  output logic [11:0]  occ_pd,
  output logic         busy,

  input  logic         job_valid,
  input  logic         job_dbe,
  input  logic         job_has_data,
  input  logic [4:0]   job_rows,
  output logic         job_space,

  output logic         rxp_row_valid,
  input  logic         rxp_row_ready,
  output logic [127:0] rxp_row_data,
  output logic         rxp_row_last,
  output logic         rxp_row_dbe,

  output logic         ecc_single,
  output logic         ecc_double
);

  // Link-side row pointers: writing, reserved, committed and published
  logic [7:0] wr_row;
  logic [7:0] row_mark;
  logic [7:0] row_commit;
  logic [7:0] row_pub;
  logic [7:0] rd_row_tl;
  logic [7:0] rd_row_seen;
  logic [7:0] wr_row_next;
  logic [7:0] row_mark_next;

  // Space and occupancy use the registered read pointer to keep the Gray decode off the checker paths
  assign row_full = (wr_row[7] != rd_row_seen[7]) & (wr_row[6:0] == rd_row_seen[6:0]);

  assign wr_row_next   = row_valid ? wr_row + 8'd1 : wr_row;
  assign row_mark_next = tlp_keep_rows ? wr_row_next : row_mark;

  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      wr_row      <= '0;
      row_mark    <= '0;
      row_commit  <= '0;
      row_pub     <= '0;
      rd_row_seen <= '0;
      occ_pd      <= '0;
    end else begin
      wr_row      <= (tlp_end & ~tlp_keep_rows) ? row_mark : wr_row_next;
      row_mark    <= row_mark_next;
      row_commit  <= row_mark;
      rd_row_seen <= rd_row_tl;
      occ_pd      <= {4'd0, row_mark - rd_row_seen};
      // Publish one row per cycle so the Gray count moves by one step
      if (row_pub != row_commit) begin
        row_pub <= row_pub + 8'd1;
      end
    end
  end

  // Register the row for the RAM stage
  logic         s3_wen;
  logic [6:0]   s3_addr;
  logic [127:0] s3_data;
  logic         s3_last;

  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      s3_wen <= 1'b0;
    end else begin
      s3_wen <= row_valid;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (row_valid) begin
      s3_addr <= wr_row[6:0];
      s3_data <= row_data;
      s3_last <= row_last;
    end
  end

  // Apply an armed error injection to the next row written
  // The register reaches data columns 0 and 1 here, so only their two flips are kept.
  logic [255:0] inj_columns;
  logic [1:0]   inj_flip;

  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first, inj_second, inj_double);

  always_ff @(posedge clk_rx) begin
    if (!tl_q_rst_n) begin
      inj_flip <= 2'b00;
    end else if (inj_arm) begin
      inj_flip <= inj_columns[1:0];
    end else if (s3_wen) begin
      inj_flip <= 2'b00;
    end
  end

  // Encode over the data and its end-of-TLP tag
  logic [8:0]   s3_check;
  logic [191:0] ram_wdata;

  natron_ecc_enc #(
    .DATA_W  (129),
    .CHECK_W (9)
  ) u_enc (
    .data  ({s3_last, s3_data}),
    .check (s3_check)
  );

  assign ram_wdata = {54'd0, s3_last, s3_check, s3_data ^ {126'd0, inj_flip}};

  // Payload RAM, three macros side by side
  logic         ram_ren;
  logic [6:0]   ram_raddr;
  logic [191:0] ram_rdata;

  for (genvar i = 0; i < 3; i++) begin : g_ram
    natron_ram_128x64 u_ram (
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
  logic [7:0] wr_row_fab;
  logic [7:0] rd_row;

  natron_gray_sync #(.WIDTH(8)) u_pub_sync (
    .src_clk   (clk_tl_free),
    .src_rst_n (tl_q_rst_n),
    .src_count (row_pub),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_q_rst_n),
    .dst_count (wr_row_fab)
  );

  natron_gray_sync #(.WIDTH(8)) u_rd_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_q_rst_n),
    .src_count (rd_row),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_q_rst_n),
    .dst_count (rd_row_tl)
  );

  assign busy = s3_wen
              | (row_commit != row_mark)
              | (row_pub != row_commit)
              | (rd_row_tl != rd_row_seen);

  // Fabric side: header jobs in order
  logic [6:0] job_entry [4];
  logic [1:0] job_wr;
  logic [1:0] job_rd;
  logic [2:0] job_count;
  logic       job_avail;
  logic       job_pop;
  logic       head_dbe;
  logic       head_has_data;
  logic [4:0] head_rows;

  assign job_avail     = (job_count != 3'd0);
  assign head_dbe      = job_entry[job_rd][6];
  assign head_has_data = job_entry[job_rd][5];
  assign head_rows     = job_entry[job_rd][4:0];

  always_ff @(posedge clk_fab) begin
    if (job_valid) begin
      job_entry[job_wr] <= {job_dbe, job_has_data, job_rows};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      job_wr    <= '0;
      job_rd    <= '0;
      job_count <= '0;
      job_space <= 1'b0;
    end else begin
      job_wr    <= job_wr + {1'b0, job_valid};
      job_rd    <= job_rd + {1'b0, job_pop};
      job_count <= job_count + {2'd0, job_valid} - {2'd0, job_pop};
      job_space <= (job_count + {2'd0, job_valid} - {2'd0, job_pop}) < 3'd3;
    end
  end

  // Fabric side: row reads run ahead into a four-entry buffer
  logic         cur_valid;
  logic         cur_dbe;
  logic [4:0]   cur_left;
  logic         inflight;
  logic         inflight_skip;
  logic         inflight_last;
  logic         raw_valid;
  logic         raw_skip;
  logic         raw_last;
  logic [137:0] raw_word;
  logic [2:0]   out_count;
  logic [2:0]   reserved;
  logic         rows_avail;
  logic         issue;
  logic         finish;
  logic [128:0] dec_data;
  logic         dec_single;
  logic         dec_double;

  // Rows of a header with a double-bit error are read one at a time until the tag, which is
  // registered after decode to keep the corrector off the job pointer paths
  logic skip_check;
  logic skip_last;

  assign issue      = cur_valid & rows_avail
                    & (cur_dbe ? ~inflight & ~raw_valid & ~skip_check : (reserved != 3'd4));
  assign finish     = (issue & ~cur_dbe & (cur_left == 5'd1))
                    | (skip_check & skip_last);
  assign job_pop    = job_avail & (~cur_valid | finish);

  assign ram_ren   = issue;
  assign ram_raddr = rd_row[6:0];

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      rd_row        <= '0;
      cur_valid     <= 1'b0;
      cur_dbe       <= 1'b0;
      cur_left      <= '0;
      inflight      <= 1'b0;
      inflight_skip <= 1'b0;
      inflight_last <= 1'b0;
      raw_valid     <= 1'b0;
      raw_skip      <= 1'b0;
      raw_last      <= 1'b0;
      skip_check    <= 1'b0;
      skip_last     <= 1'b0;
      rows_avail    <= 1'b0;
    end else begin
      // Compare against the pointer after this cycle's read
      rows_avail    <= issue ? (wr_row_fab != rd_row + 8'd1) : (wr_row_fab != rd_row);
      inflight      <= issue;
      inflight_skip <= cur_dbe;
      inflight_last <= (cur_left == 5'd1);
      raw_valid     <= inflight;
      raw_skip      <= inflight_skip;
      raw_last      <= inflight_last;
      skip_check    <= raw_valid & raw_skip;
      skip_last     <= dec_data[128];
      if (issue) begin
        rd_row <= rd_row + 8'd1;
      end
      if (job_pop) begin
        cur_valid <= head_has_data;
        cur_dbe   <= head_dbe;
        cur_left  <= head_rows;
      end else if (finish) begin
        cur_valid <= 1'b0;
      end else if (issue & ~cur_dbe) begin
        cur_left <= cur_left - 5'd1;
      end
    end
  end

  // Register the RAM word, then correct the row and its tag
  always_ff @(posedge clk_fab) begin
    if (inflight) begin
      raw_word <= ram_rdata[137:0];
    end
  end

  natron_ecc_dec #(
    .DATA_W  (129),
    .CHECK_W (9)
  ) u_dec (
    .data       ({raw_word[137], raw_word[127:0]}),
    .check      (raw_word[136:128]),
    .data_out   (dec_data),
    .single_err (dec_single),
    .double_err (dec_double)
  );

  // Output buffer
  logic [129:0] out_entry [4];
  logic [1:0]   out_wr;
  logic [1:0]   out_rd;
  logic         out_push;
  logic         out_pop;

  assign out_push = raw_valid & ~raw_skip;
  assign out_pop  = rxp_row_valid & rxp_row_ready;

  always_ff @(posedge clk_fab) begin
    if (out_push) begin
      out_entry[out_wr] <= {dec_double, raw_last, dec_data[127:0]};
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_q_rst_n) begin
      out_wr     <= '0;
      out_rd     <= '0;
      out_count  <= '0;
      reserved   <= '0;
      ecc_single <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      if (out_push) begin
        out_wr <= out_wr + 2'd1;
      end
      if (out_pop) begin
        out_rd <= out_rd + 2'd1;
      end
      out_count  <= out_count + {2'd0, out_push} - {2'd0, out_pop};
      // Count buffer entries taken by rows read but not yet handed over
      reserved   <= reserved + {2'd0, issue & ~cur_dbe} - {2'd0, out_pop};
      ecc_single <= raw_valid & dec_single;
      ecc_double <= raw_valid & dec_double;
    end
  end

  assign rxp_row_valid = (out_count != 3'd0);
  assign rxp_row_data  = out_entry[out_rd][127:0];
  assign rxp_row_last  = out_entry[out_rd][128];
  assign rxp_row_dbe   = out_entry[out_rd][129];

endmodule
