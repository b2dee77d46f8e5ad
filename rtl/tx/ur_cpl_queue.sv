// Unsupported-request completion queue
module ur_cpl_queue (
  // Receive region write end
  input  logic         clk_rx,
  input  logic         rx_clk_en,
  input  logic         tl_end_rst_n,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [95:0]  wr_hdr,
  input  logic [7:0]   wr_stamp,
  input  logic [2:0]   inj_queue,
  input  logic         inj_double,
  input  logic [7:0]   inj_first,
  input  logic [7:0]   inj_second,
  input  logic         inj_toggle,

  // Transmit region read end
  input  logic         clk_tx,
  input  logic         link_lost,
  output logic         ent_valid,
  input  logic         ent_pop,
  output logic [95:0]  ent_hdr,
  output logic [7:0]   ent_stamp,
  output logic         ent_stale,
  output logic         pending,
  output logic         empty,
  output logic         single_err,
  output logic         double_err
);

  localparam int WORD_W = 104;

  logic [WORD_W-1:0] entry_word  [2];
  logic [8:0]        entry_check [2];

  logic [1:0]        wr_ptr;
  logic [1:0]        rd_ptr;
  logic [WORD_W-1:0] wr_word;
  logic [8:0]        wr_check;
  logic              wr_fire;
  logic              toggle_seen;
  logic              inj_pending;
  logic              inj_pending_double;
  logic [7:0]        inj_first_q;
  logic [7:0]        inj_second_q;
  logic [255:0]      inj_columns;
  logic [WORD_W+8:0] inj_mask;

  assign wr_word = {wr_stamp, wr_hdr};

  natron_ecc_enc #(
    .DATA_W  (WORD_W),
    .CHECK_W (9)
  ) u_enc (
    .data  (wr_word),
    .check (wr_check)
  );

  // The read pointer is in the transmit region on the same root clock
  assign wr_ready = ((wr_ptr - rd_ptr) != 2'd2) & rx_clk_en & tl_end_rst_n;
  assign wr_fire  = wr_valid & wr_ready;
  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first_q, inj_second_q, inj_pending_double);
  assign inj_mask    = inj_columns[WORD_W+8:0] & {(WORD_W+9){inj_pending}};

  // Arm on a change of the injection toggle for this queue
  always_ff @(posedge clk_rx) begin
    if (!tl_end_rst_n) begin
      toggle_seen        <= 1'b0;
      inj_pending        <= 1'b0;
      inj_pending_double <= 1'b0;
    end else begin
      toggle_seen <= inj_toggle;
      if ((inj_toggle != toggle_seen) && (inj_queue == natron_pkg::ECCQ_UR_CPL)) begin
        inj_pending        <= 1'b1;
        inj_pending_double <= inj_double;
      end else if (wr_fire) begin
        inj_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if ((inj_toggle != toggle_seen) && (inj_queue == natron_pkg::ECCQ_UR_CPL)) begin
      inj_first_q  <= inj_first;
      inj_second_q <= inj_second;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!tl_end_rst_n) begin
      wr_ptr <= '0;
    end else if (wr_fire) begin
      wr_ptr <= wr_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk_rx) begin
    if (wr_fire) begin
      entry_word[wr_ptr[0]]  <= wr_word ^ inj_mask[WORD_W-1:0];
      entry_check[wr_ptr[0]] <= wr_check ^ inj_mask[WORD_W+8:WORD_W];
    end
  end

  // Correct on the way into the output register
  logic              available;
  logic              load;
  logic [WORD_W-1:0] fixed_word;
  logic              fixed_single;
  logic              fixed_double;

  assign available = (wr_ptr != rd_ptr);
  assign load      = available & (~ent_valid | ent_pop);

  natron_ecc_dec #(
    .DATA_W  (WORD_W),
    .CHECK_W (9)
  ) u_dec (
    .data       (entry_word[rd_ptr[0]]),
    .check      (entry_check[rd_ptr[0]]),
    .data_out   (fixed_word),
    .single_err (fixed_single),
    .double_err (fixed_double)
  );

  // Drop an entry with a double-bit error
  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      rd_ptr     <= '0;
      ent_valid  <= 1'b0;
      single_err <= 1'b0;
      double_err <= 1'b0;
    end else begin
      if (load) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      if (load) begin
        ent_valid <= ~fixed_double;
      end else if (ent_pop) begin
        ent_valid <= 1'b0;
      end
      single_err <= load & fixed_single;
      double_err <= load & fixed_double;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (load) begin
      {ent_stamp, ent_hdr} <= fixed_word;
    end
  end

  // Mark the entries queued before the link was lost, up to the write pointer seen while it is lost
  logic [1:0] stale_end;
  logic       stale_open;

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      stale_open <= 1'b0;
    end else if (link_lost) begin
      stale_open <= 1'b1;
    end else if (rd_ptr == stale_end) begin
      stale_open <= 1'b0;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (link_lost) begin
      stale_end <= wr_ptr;
    end
    if (load) begin
      ent_stale <= link_lost | (stale_open & (rd_ptr != stale_end));
    end else begin
      ent_stale <= ent_stale | link_lost;
    end
  end

  assign pending = load | single_err | double_err;
  assign empty   = ~available & ~ent_valid;

endmodule
