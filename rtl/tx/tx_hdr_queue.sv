// Transmit header queue
module tx_hdr_queue (
  // Fabric write end
  input  logic          clk_fab,
  input  logic          fab_end_rst_n,
  input  logic          wr_valid,
  input  logic          wr_region,
  input  logic [127:0]  wr_hdr,
  input  logic [7:0]    wr_tag,
  input  logic          wr_payload,
  output logic          np_space,
  output logic          cpl_space,
  input  logic          inj_arm,
  input  logic          inj_double,
  input  logic [7:0]    inj_first,
  input  logic [7:0]    inj_second,

  // Link read end
  input  logic          clk_tx,
  input  logic          clk_tl_free,
  input  logic          tl_end_rst_n,
  input  logic          link_lost,
  output logic          np_available,
  output logic          cpl_available,
  input  logic          rd_issue,
  input  logic          rd_region,
  output logic          rsp_valid,
  output logic          rsp_region,
  output logic [127:0]  rsp_hdr,
  output logic [7:0]    rsp_tag,
  output logic          rsp_payload,
  output logic          rsp_double,
  output logic          rsp_stale,
  output logic          pending,
  output logic          single_err,
  output logic          double_err
);

  localparam int CODE_W = 136;

  // Check bits and tags per row, and a payload flag per completion row. The flag is kept
  // outside the code so that a header with a double-bit error can still have its rows skipped.
  logic [8:0] row_check   [64];
  logic [7:0] row_tag     [64];
  logic       row_payload [32];

  logic [5:0]        np_wr_ptr;
  logic [5:0]        cpl_wr_ptr;
  logic [5:0]        np_rd_ptr_fab;
  logic [5:0]        cpl_rd_ptr_fab;
  logic [4:0]        wr_row_ptr;
  logic [5:0]        wr_row;
  logic [8:0]        wr_check;
  logic [127:0]      wr_word;
  logic              inj_pending;
  logic              inj_pending_double;
  logic [255:0]      inj_columns;
  logic [CODE_W+8:0] inj_mask;

  assign np_space  = ((np_wr_ptr - np_rd_ptr_fab) != 6'd32) & fab_end_rst_n;
  assign cpl_space = ((cpl_wr_ptr - cpl_rd_ptr_fab) != 6'd32) & fab_end_rst_n;

  assign wr_row_ptr = wr_region ? cpl_wr_ptr[4:0] : np_wr_ptr[4:0];
  assign wr_row     = {wr_region, wr_row_ptr};

  natron_ecc_enc #(
    .DATA_W  (CODE_W),
    .CHECK_W (9)
  ) u_enc (
    .data  ({wr_tag, wr_hdr}),
    .check (wr_check)
  );

  // Flip the stored bits of an armed injection
  // Only data columns 0 and 1 are flipped on the way into the RAM, the others stay reachable for the tag
  // and check bits, which are held in flops.
  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first, inj_second, inj_pending_double);
  assign inj_mask    = inj_columns[CODE_W+8:0] & {(CODE_W+9){inj_pending}};
  assign wr_word     = wr_hdr ^ {126'd0, inj_mask[1:0]};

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
      np_wr_ptr  <= '0;
      cpl_wr_ptr <= '0;
    end else if (wr_valid) begin
      if (wr_region) begin
        cpl_wr_ptr <= cpl_wr_ptr + 1'b1;
      end else begin
        np_wr_ptr <= np_wr_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (wr_valid) begin
      row_check[wr_row] <= wr_check ^ inj_mask[CODE_W+8:CODE_W];
      row_tag[wr_row]   <= wr_tag ^ inj_mask[CODE_W-1:128];
      if (wr_region) begin
        row_payload[wr_row[4:0]] <= wr_payload;
      end
    end
  end

  // Header RAM, two macros side by side
  logic         ram_ren;
  logic [5:0]   ram_raddr;
  logic [127:0] ram_rdata;

  natron_ram_64x64 u_ram_lo (
    .wclk  (clk_fab),
    .wen   (wr_valid),
    .waddr (wr_row),
    .wdata (wr_word[63:0]),
    .rclk  (clk_tx),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata[63:0])
  );

  natron_ram_64x64 u_ram_hi (
    .wclk  (clk_fab),
    .wen   (wr_valid),
    .waddr (wr_row),
    .wdata (wr_word[127:64]),
    .rclk  (clk_tx),
    .ren   (ram_ren),
    .raddr (ram_raddr),
    .rdata (ram_rdata[127:64])
  );

  // Pointer crossings, one pair per region
  logic [5:0] np_wr_ptr_tl;
  logic [5:0] cpl_wr_ptr_tl;
  logic [5:0] np_rd_ptr;
  logic [5:0] cpl_rd_ptr;

  natron_gray_sync #(.WIDTH(6)) u_np_wr_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_end_rst_n),
    .src_count (np_wr_ptr),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_end_rst_n),
    .dst_count (np_wr_ptr_tl)
  );

  natron_gray_sync #(.WIDTH(6)) u_cpl_wr_sync (
    .src_clk   (clk_fab),
    .src_rst_n (fab_end_rst_n),
    .src_count (cpl_wr_ptr),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_end_rst_n),
    .dst_count (cpl_wr_ptr_tl)
  );

  natron_gray_sync #(.WIDTH(6)) u_np_rd_sync (
    .src_clk   (clk_tx),
    .src_rst_n (tl_end_rst_n),
    .src_count (np_rd_ptr),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_end_rst_n),
    .dst_count (np_rd_ptr_fab)
  );

  natron_gray_sync #(.WIDTH(6)) u_cpl_rd_sync (
    .src_clk   (clk_tx),
    .src_rst_n (tl_end_rst_n),
    .src_count (cpl_rd_ptr),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_end_rst_n),
    .dst_count (cpl_rd_ptr_fab)
  );

  assign np_available  = (np_wr_ptr_tl != np_rd_ptr);
  assign cpl_available = (cpl_wr_ptr_tl != cpl_rd_ptr);

  // Issue a read and take the row's check bits through the pointer mux
  logic       issue_valid;
  logic       issue_region;
  logic [8:0] issue_check;
  logic [7:0] issue_tag;
  logic       issue_payload;

  assign ram_ren   = rd_issue;
  assign ram_raddr = rd_region ? {1'b1, cpl_rd_ptr[4:0]} : {1'b0, np_rd_ptr[4:0]};

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      np_rd_ptr   <= '0;
      cpl_rd_ptr  <= '0;
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= rd_issue;
      if (rd_issue && rd_region) begin
        cpl_rd_ptr <= cpl_rd_ptr + 1'b1;
      end
      if (rd_issue && !rd_region) begin
        np_rd_ptr <= np_rd_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (rd_issue) begin
      issue_region  <= rd_region;
      issue_check   <= row_check[ram_raddr];
      issue_tag     <= row_tag[ram_raddr];
      issue_payload <= row_payload[ram_raddr[4:0]] & rd_region;
    end
  end

  // Register the macro output before correction
  logic         raw_valid;
  logic         raw_region;
  logic [127:0] raw_hdr;
  logic [8:0]   raw_check;
  logic [7:0]   raw_tag;
  logic         raw_payload;

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (issue_valid) begin
      raw_region  <= issue_region;
      raw_hdr     <= ram_rdata;
      raw_check   <= issue_check;
      raw_tag     <= issue_tag;
      raw_payload <= issue_payload;
    end
  end

  // Correct into the response register
  logic [CODE_W-1:0] fixed_word;
  logic              fixed_single;
  logic              fixed_double;

  natron_ecc_dec #(
    .DATA_W  (CODE_W),
    .CHECK_W (9)
  ) u_dec (
    .data       ({raw_tag, raw_hdr}),
    .check      (raw_check),
    .data_out   (fixed_word),
    .single_err (fixed_single),
    .double_err (fixed_double)
  );

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      rsp_valid  <= 1'b0;
      single_err <= 1'b0;
      double_err <= 1'b0;
    end else begin
      rsp_valid  <= raw_valid;
      single_err <= raw_valid & fixed_single;
      double_err <= raw_valid & fixed_double;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (raw_valid) begin
      rsp_region           <= raw_region;
      {rsp_tag, rsp_hdr}   <= fixed_word;
      rsp_payload          <= raw_payload;
      rsp_double           <= fixed_double;
    end
  end

  // Mark the headers queued before the link was lost, up to the write pointers seen while it is lost
  logic [5:0] np_stale_end;
  logic [5:0] cpl_stale_end;
  logic       np_stale_open;
  logic       cpl_stale_open;
  logic       read_stale;
  logic       issue_stale;
  logic       raw_stale;

  assign read_stale = rd_region ? cpl_stale_open & (cpl_rd_ptr != cpl_stale_end)
                                : np_stale_open & (np_rd_ptr != np_stale_end);

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      np_stale_open  <= 1'b0;
      cpl_stale_open <= 1'b0;
    end else if (link_lost) begin
      np_stale_open  <= 1'b1;
      cpl_stale_open <= 1'b1;
    end else begin
      if (np_rd_ptr == np_stale_end) begin
        np_stale_open <= 1'b0;
      end
      if (cpl_rd_ptr == cpl_stale_end) begin
        cpl_stale_open <= 1'b0;
      end
    end
  end

  // Carry the mark along the read pipeline
  always_ff @(posedge clk_tx) begin
    if (link_lost) begin
      np_stale_end  <= np_wr_ptr_tl;
      cpl_stale_end <= cpl_wr_ptr_tl;
    end
    issue_stale <= link_lost | read_stale;
    raw_stale   <= link_lost | issue_stale;
    rsp_stale   <= link_lost | raw_stale;
  end

  assign pending = issue_valid | raw_valid | rsp_valid | single_err | double_err;

endmodule
