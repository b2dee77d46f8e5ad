// Transmit completion payload queue
module tx_payload_queue (
  // Fabric write end
  input  logic          clk_fab,
  input  logic          fab_end_rst_n,
  input  logic          wr_valid,
  input  logic [127:0]  wr_data,
  input  logic          wr_eot,
  input  logic          wr_commit,
  input  logic          wr_rewind,
  output logic [7:0]    free_rows,
  input  logic          inj_arm,
  input  logic          inj_double,
  input  logic [7:0]    inj_first,
  input  logic [7:0]    inj_second,

  // Link read end
  input  logic          clk_tx,
  input  logic          clk_tl_free,
  input  logic          tl_end_rst_n,
  output logic          row_valid,
  input  logic          row_pop,
  output logic [127:0]  row_data,
  output logic          row_eot,
  output logic          row_double,
  output logic          row_staged,
  output logic          pending,
  output logic          single_err,
  output logic          double_err
);

  localparam int CODE_W = 129;

  // Rows are written ahead of the committed pointer until the completion is committed
  logic [7:0]   wr_ptr;
  logic [7:0]   wr_ptr_committed;
  logic [7:0]   wr_ptr_published;
  logic [7:0]   rd_ptr_fab;
  logic [8:0]   wr_check;
  logic [191:0] wr_word;
  logic         inj_pending;
  logic         inj_pending_double;
  logic [255:0] inj_columns;

  assign free_rows = 8'd128 - (wr_ptr - rd_ptr_fab);

  natron_ecc_enc #(
    .DATA_W  (CODE_W),
    .CHECK_W (9)
  ) u_enc (
    .data  ({wr_eot, wr_data}),
    .check (wr_check)
  );

  // The register reaches data columns 0 and 1 here, so only their two flips are kept
  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first, inj_second, inj_pending_double);
  assign wr_word     = {54'd0, wr_eot, wr_check, wr_data ^ {126'd0, inj_columns[1:0] & {2{inj_pending}}}};

  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      inj_pending        <= 1'b0;
      inj_pending_double <= 1'b0;
    end else if (inj_arm) begin
      inj_pending        <= 1'b1;
      inj_pending_double <= inj_double;
    end else if (wr_valid) begin
      inj_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      wr_ptr           <= '0;
      wr_ptr_committed <= '0;
    end else if (wr_rewind) begin
      wr_ptr <= wr_ptr_committed;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (wr_commit) begin
        wr_ptr_committed <= wr_ptr + {7'd0, wr_valid};
      end
    end
  end

  // Publish committed rows one per cycle
  // The published pointer crosses in Gray code, which is only safe when it steps by one.
  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      wr_ptr_published <= '0;
    end else if (wr_ptr_published != wr_ptr_committed) begin
      wr_ptr_published <= wr_ptr_published + 1'b1;
    end
  end

  // Payload RAM, three macros side by side
  logic         ram_ren;
  logic [6:0]   ram_raddr;
  logic [191:0] ram_rdata;

  for (genvar i = 0; i < 3; i++) begin : g_ram
    natron_ram_128x64 u_ram (
      .wclk  (clk_fab),
      .wen   (wr_valid),
      .waddr (wr_ptr[6:0]),
      .wdata (wr_word[64*i +: 64]),
      .rclk  (clk_tx),
      .ren   (ram_ren),
      .raddr (ram_raddr),
      .rdata (ram_rdata[64*i +: 64])
    );
  end

  // Pointer crossings
  logic [7:0] wr_ptr_tl;
  logic [7:0] rd_ptr;

  natron_gray_sync #(.WIDTH(8)) u_wr_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_end_rst_n),
    .src_count (wr_ptr_published),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_end_rst_n),
    .dst_count (wr_ptr_tl)
  );

  natron_gray_sync #(.WIDTH(8)) u_rd_sync (
    .src_clk   (clk_tx),
    .src_rst_n (tl_end_rst_n),
    .src_count (rd_ptr),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_end_rst_n),
    .dst_count (rd_ptr_fab)
  );

  // One 256-byte completion (16 rows) plus the 2 rows of the next one that are already being read
  // when it starts. This keeps back-to-back completions at one beat per cycle.
  localparam int STAGE_DEPTH = 18;

  // Read rows in order while the staging buffer has room for them
  logic       issue_valid;
  logic       raw_valid;
  logic [4:0] stage_count;
  logic [4:0] reserved;
  logic       issue;

  assign reserved  = stage_count + {4'd0, issue_valid} + {4'd0, raw_valid};
  assign issue     = (wr_ptr_tl != rd_ptr) & (reserved < 5'(STAGE_DEPTH));
  assign ram_ren   = issue;
  assign ram_raddr = rd_ptr[6:0];

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      rd_ptr      <= '0;
      issue_valid <= 1'b0;
      raw_valid   <= 1'b0;
    end else begin
      if (issue) begin
        rd_ptr <= rd_ptr + 1'b1;
      end
      issue_valid <= issue;
      raw_valid   <= issue_valid;
    end
  end

  // Register the macro output before correction
  logic [CODE_W-1:0] raw_word;
  logic [8:0]        raw_check;

  always_ff @(posedge clk_tx) begin
    if (issue_valid) begin
      raw_word  <= {ram_rdata[137], ram_rdata[127:0]};
      raw_check <= ram_rdata[136:128];
    end
  end

  logic [CODE_W-1:0] fixed_word;
  logic              fixed_single;
  logic              fixed_double;

  natron_ecc_dec #(
    .DATA_W  (CODE_W),
    .CHECK_W (9)
  ) u_dec (
    .data       (raw_word),
    .check      (raw_check),
    .data_out   (fixed_word),
    .single_err (fixed_single),
    .double_err (fixed_double)
  );

  // Staging buffer of corrected rows
  logic [CODE_W-1:0] stage_row [STAGE_DEPTH];
  logic              stage_double [STAGE_DEPTH];
  logic [4:0]        stage_wr_index;
  logic [4:0]        stage_rd_index;
  logic [4:0]        first_index;
  logic              at_first;
  logic [4:0]        eot_count;
  logic              wr_eot_row;
  logic              rd_eot_row;

  assign wr_eot_row = raw_valid & fixed_word[128];
  assign rd_eot_row = row_pop & row_eot;

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      stage_count    <= '0;
      eot_count      <= '0;
      stage_wr_index <= '0;
      stage_rd_index <= '0;
      at_first       <= 1'b1;
      single_err     <= 1'b0;
      double_err     <= 1'b0;
    end else begin
      if (raw_valid) begin
        stage_wr_index <= (stage_wr_index == 5'(STAGE_DEPTH - 1)) ? 5'd0 : stage_wr_index + 5'd1;
        at_first       <= fixed_word[128];
      end
      if (row_pop) begin
        stage_rd_index <= (stage_rd_index == 5'(STAGE_DEPTH - 1)) ? 5'd0 : stage_rd_index + 5'd1;
      end
      stage_count <= stage_count + {4'd0, raw_valid} - {4'd0, row_pop};
      eot_count   <= eot_count + {4'd0, wr_eot_row} - {4'd0, rd_eot_row};
      single_err  <= raw_valid & fixed_single;
      double_err  <= raw_valid & fixed_double;
    end
  end

  // Check that the staging indices stay inside the buffer, since equivalence takes reads beyond it as unknown
  // The checks start at the first reset, because a start from random values holds any index before it. Their
  // flag changes only in an assertion action, so synthesis drops it with the assertions.
  bit index_check_on;

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      assert (index_check_on) else index_check_on <= 1'b1;
    end else begin
      assert (!index_check_on || ((stage_wr_index < 5'(STAGE_DEPTH)) && (stage_rd_index < 5'(STAGE_DEPTH))))
        else $error("tx_payload_queue: a staging index left the buffer");
      assert (!index_check_on || !(raw_valid && fixed_double && !at_first) || (first_index < 5'(STAGE_DEPTH)))
        else $error("tx_payload_queue: a double-bit flag went to a row outside the buffer");
    end
  end

  // Keep the first row's place until the completion's last row is written
  always_ff @(posedge clk_tx) begin
    if (raw_valid && at_first) begin
      first_index <= stage_wr_index;
    end
  end

  // Fold every double-bit error into the flag of the completion's first row
  always_ff @(posedge clk_tx) begin
    if (raw_valid && fixed_double && !at_first) begin
      stage_double[first_index] <= 1'b1;
    end
    if (raw_valid) begin
      stage_row[stage_wr_index]    <= fixed_word;
      stage_double[stage_wr_index] <= fixed_double;
    end
  end

  // A full buffer also counts as staged, so that an end-of-TLP tag lost to a double-bit error
  // cannot stall the framer for good.
  assign row_valid           = (stage_count != 5'd0);
  assign row_staged          = (eot_count != 5'd0) | (stage_count == 5'(STAGE_DEPTH));
  assign {row_eot, row_data} = stage_row[stage_rd_index];
  assign row_double          = stage_double[stage_rd_index];

  assign pending = issue | issue_valid | raw_valid | single_err | double_err;

endmodule
