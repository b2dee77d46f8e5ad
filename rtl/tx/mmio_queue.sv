// MMIO write queue
module mmio_queue #(
  parameter int DEPTH = 4
) (
  // Fabric write end
  input  logic          clk_fab,
  input  logic          fab_end_rst_n,
  input  logic          wr_valid,
  output logic          wr_ready,
  input  logic [63:0]   wr_addr,
  input  logic [15:0]   wr_be,
  input  logic [127:0]  wr_data,
  input  logic [7:0]    wr_np_mark,
  input  logic          inj_arm,
  input  logic          inj_double,
  input  logic [7:0]    inj_first,
  input  logic [7:0]    inj_second,

  // Link read end
  input  logic          clk_tx,
  input  logic          clk_tl_free,
  input  logic          tl_end_rst_n,
  input  logic          link_lost,
  output logic          ent_valid,
  input  logic          ent_pop,
  output logic [63:0]   ent_addr,
  output logic [15:0]   ent_be,
  output logic [127:0]  ent_data,
  output logic [7:0]    ent_np_mark,
  output logic          ent_double,
  output logic          ent_stale,
  output logic [7:0]    visible_count,
  output logic          pending,
  output logic          single_err,
  output logic          double_err
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int PTR_W   = INDEX_W + 1;
  localparam int WORD_W  = 216;

  logic [WORD_W-1:0] entry_word  [DEPTH];
  logic [8:0]        entry_check [DEPTH];

  logic [PTR_W-1:0]  wr_ptr;
  logic [PTR_W-1:0]  rd_ptr_fab;
  logic [PTR_W-1:0]  rd_ptr;
  logic [PTR_W-1:0]  wr_ptr_tl;
  logic [WORD_W-1:0] wr_word;
  logic [8:0]        wr_check;
  logic              wr_fire;
  logic              inj_pending;
  logic              inj_pending_double;
  logic [255:0]      inj_columns;
  logic [WORD_W+8:0] inj_mask;

  // Encode the whole entry with one code
  assign wr_word = {wr_np_mark, wr_addr, wr_be, wr_data};

  natron_ecc_enc #(
    .DATA_W  (WORD_W),
    .CHECK_W (9)
  ) u_enc (
    .data  (wr_word),
    .check (wr_check)
  );

  assign wr_ready = ((wr_ptr - rd_ptr_fab) != PTR_W'(DEPTH)) & fab_end_rst_n;
  assign wr_fire  = wr_valid & wr_ready;
  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first, inj_second, inj_pending_double);
  assign inj_mask    = inj_columns[WORD_W+8:0] & {(WORD_W+9){inj_pending}};

  // Hold one armed injection until the next write
  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      inj_pending        <= 1'b0;
      inj_pending_double <= 1'b0;
    end else if (inj_arm) begin
      inj_pending        <= 1'b1;
      inj_pending_double <= inj_double;
    end else if (wr_fire) begin
      inj_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      wr_ptr <= '0;
    end else if (wr_fire) begin
      wr_ptr <= wr_ptr + 1'b1;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (wr_fire) begin
      entry_word[wr_ptr[INDEX_W-1:0]]  <= wr_word ^ inj_mask[WORD_W-1:0];
      entry_check[wr_ptr[INDEX_W-1:0]] <= wr_check ^ inj_mask[WORD_W+8:WORD_W];
    end
  end

  // Pointer crossings
  natron_gray_sync #(
    .WIDTH (PTR_W)
  ) u_wr_ptr_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_end_rst_n),
    .src_count (wr_ptr),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_end_rst_n),
    .dst_count (wr_ptr_tl)
  );

  natron_gray_sync #(
    .WIDTH (PTR_W)
  ) u_rd_ptr_sync (
    .src_clk   (clk_tx),
    .src_rst_n (tl_end_rst_n),
    .src_count (rd_ptr),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_end_rst_n),
    .dst_count (rd_ptr_fab)
  );

  // Read through a raw register and a corrected register
  logic              raw_valid;
  logic [WORD_W-1:0] raw_word;
  logic [8:0]        raw_check;
  logic              raw_advance;
  logic              raw_load;
  logic              available;
  logic [7:0]        read_count;
  logic [WORD_W-1:0] fixed_word;
  logic              fixed_single;
  logic              fixed_double;

  assign available   = (wr_ptr_tl != rd_ptr);
  assign raw_advance = raw_valid & (~ent_valid | ent_pop);
  assign raw_load    = available & (~raw_valid | raw_advance);

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      rd_ptr     <= '0;
      read_count <= '0;
      raw_valid  <= 1'b0;
    end else begin
      if (raw_load) begin
        rd_ptr     <= rd_ptr + 1'b1;
        read_count <= read_count + 1'b1;
      end
      if (raw_load) begin
        raw_valid <= 1'b1;
      end else if (raw_advance) begin
        raw_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (raw_load) begin
      raw_word  <= entry_word[rd_ptr[INDEX_W-1:0]];
      raw_check <= entry_check[rd_ptr[INDEX_W-1:0]];
    end
  end

  natron_ecc_dec #(
    .DATA_W  (WORD_W),
    .CHECK_W (9)
  ) u_dec (
    .data       (raw_word),
    .check      (raw_check),
    .data_out   (fixed_word),
    .single_err (fixed_single),
    .double_err (fixed_double)
  );

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      ent_valid  <= 1'b0;
      single_err <= 1'b0;
      double_err <= 1'b0;
    end else begin
      if (raw_advance) begin
        ent_valid <= 1'b1;
      end else if (ent_pop) begin
        ent_valid <= 1'b0;
      end
      single_err <= raw_advance & fixed_single;
      double_err <= raw_advance & fixed_double;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (raw_advance) begin
      {ent_np_mark, ent_addr, ent_be, ent_data} <= fixed_word;
      ent_double                   <= fixed_double;
    end
  end

  // Mark the entries queued before the link was lost, up to the write pointer seen while it is lost
  logic [PTR_W-1:0] stale_end;
  logic             stale_open;
  logic             raw_stale;
  logic             read_stale;

  assign read_stale = link_lost | (stale_open & (rd_ptr != stale_end));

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
      stale_end <= wr_ptr_tl;
    end
    if (raw_load) begin
      raw_stale <= read_stale;
    end else begin
      raw_stale <= raw_stale | link_lost;
    end
    if (raw_advance) begin
      ent_stale <= raw_stale | link_lost;
    end else begin
      ent_stale <= ent_stale | link_lost;
    end
  end

  // Writes seen on the link side, for stamping UR completions
  // Take the pointer difference at pointer width, so that it stays right once the write pointer has wrapped.
  logic [PTR_W-1:0] unread;

  assign unread        = wr_ptr_tl - rd_ptr;
  assign visible_count = read_count + 8'(unread);

  assign pending = raw_load | raw_advance | single_err | double_err;

endmodule
