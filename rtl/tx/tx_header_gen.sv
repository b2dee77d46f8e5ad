// Transmit header builder
module tx_header_gen (
  input  logic          clk_fab,
  input  logic          rst_n,

  // CPU non-posted requests
  input  logic          npreq_valid,
  output logic          npreq_ready,
  input  logic [2:0]    npreq_kind,
  input  logic [63:0]   npreq_addr,
  input  logic [9:0]    npreq_len_dw,
  input  logic [3:0]    npreq_first_be,
  input  logic [3:0]    npreq_last_be,
  input  logic [7:0]    npreq_tag,
  input  logic [31:0]   npreq_data,

  // DMA read contexts and data
  input  logic          dcpl_req_valid,
  output logic          dcpl_req_ready,
  input  logic [15:0]   dcpl_requester_id,
  input  logic [7:0]    dcpl_tag,
  input  logic [2:0]    dcpl_tc,
  input  logic [2:0]    dcpl_attr,
  input  logic [11:0]   dcpl_addr,
  input  logic [9:0]    dcpl_len_dw,
  input  logic [3:0]    dcpl_first_be,
  input  logic [3:0]    dcpl_last_be,
  input  logic          dcpl_data_valid,
  output logic          dcpl_data_ready,
  input  logic [127:0]  dcpl_data,
  input  logic          dcpl_data_last,
  input  logic          dcpl_data_err,
  input  logic          dcpl_data_drop,

  input  logic          cfg_mps_256,
  input  logic          cfg_rcb_128,
  input  logic [7:0]    posted_count,

  // Header queue write
  output logic          hdr_wr_valid,
  output logic          hdr_wr_region,
  output logic [127:0]  hdr_wr_data,
  output logic [7:0]    hdr_wr_tag,
  output logic          hdr_wr_payload,
  input  logic          np_space,
  input  logic          cpl_space,

  // Payload queue write
  output logic          pl_wr_valid,
  output logic [127:0]  pl_wr_data,
  output logic          pl_wr_eot,
  output logic          pl_wr_commit,
  output logic          pl_wr_rewind,
  input  logic [7:0]    pl_free_rows
);

  localparam logic [2:0] KIND_MRD    = 3'd0;
  localparam logic [2:0] KIND_CFGWR0 = 3'd2;
  localparam logic [2:0] KIND_CFGRD1 = 3'd3;
  localparam logic [2:0] KIND_CFGWR1 = 3'd4;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // Non-posted requests

  logic         np_valid;
  logic [127:0] np_hdr;
  logic [7:0]   np_tag_stamp;
  logic [127:0] np_hdr_next;
  logic         np_write;
  logic         cpl_write;

  // Build the request header at acceptance
  always_comb begin
    logic        is_cfg;
    logic        is_write;
    logic        is_4dw;
    logic [2:0]  fmt;
    logic [4:0]  pkt_type;
    logic [9:0]  length;
    logic [3:0]  last_be;
    logic [31:0] cfg_dw;

    is_cfg   = (npreq_kind != KIND_MRD);
    is_write = (npreq_kind == KIND_CFGWR0) || (npreq_kind == KIND_CFGWR1);
    is_4dw   = !is_cfg && (npreq_addr[63:32] != 32'd0);
    fmt      = {1'b0, is_write, is_4dw};
    pkt_type = !is_cfg ? 5'b00000 :
               ((npreq_kind == KIND_CFGRD1) || (npreq_kind == KIND_CFGWR1)) ? 5'b00101 : 5'b00100;
    length   = is_cfg ? 10'd1 : npreq_len_dw;
    last_be  = is_cfg ? 4'b0000 : npreq_last_be;
    cfg_dw   = {npreq_addr[27:20], npreq_addr[19:15], npreq_addr[14:12], 4'd0, npreq_addr[11:2], 2'b00};

    np_hdr_next[31:0]  = {fmt, pkt_type, 1'b0, 3'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 2'b00, 2'b00, length};
    np_hdr_next[63:32] = {16'h0000, npreq_tag, last_be, npreq_first_be};
    if (is_cfg) begin
      np_hdr_next[95:64]  = cfg_dw;
      np_hdr_next[127:96] = is_write ? npreq_data : 32'd0;
    end else if (is_4dw) begin
      np_hdr_next[95:64]  = npreq_addr[63:32];
      np_hdr_next[127:96] = {npreq_addr[31:2], 2'b00};
    end else begin
      np_hdr_next[95:64]  = {npreq_addr[31:2], 2'b00};
      np_hdr_next[127:96] = 32'd0;
    end
  end

  assign npreq_ready = ~np_valid & rst_n;
  assign np_write    = np_valid & np_space & ~cpl_write;

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      np_valid <= 1'b0;
    end else if (npreq_valid && npreq_ready) begin
      np_valid <= 1'b1;
    end else if (np_write) begin
      np_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (npreq_valid && npreq_ready) begin
      np_hdr       <= np_hdr_next;
      np_tag_stamp <= posted_count;
    end
  end

  // DMA read completions

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_START,
    ST_DATA,
    ST_FLUSH,
    ST_HEADER,
    ST_ABORT,
    ST_DRAIN
  } state_t;

  state_t      state;
  logic [15:0] ctx_requester_id;
  logic [7:0]  ctx_tag;
  logic [2:0]  ctx_tc;
  logic [2:0]  ctx_attr;
  logic [1:0]  ctx_first_byte;
  logic [10:0] remain_dw;
  logic [10:0] cur_dw;
  logic [12:0] remain_bytes;
  logic        first_cpl;
  logic        last_seen;

  logic [6:0]  cpl_len;
  logic [1:0]  cpl_offset;
  logic [4:0]  lines_left;
  logic [4:0]  rows_left;
  logic [6:0]  cpl_lower_addr;
  logic [95:0] carry;
  logic        carry_valid;

  logic        req_fire;
  logic        beat_fire;

  // Byte count of the whole request
  logic [1:0]  first_byte;
  logic [1:0]  first_last_byte;
  logic [1:0]  last_byte;
  logic [10:0] req_len;
  logic [12:0] req_bytes;

  always_comb begin
    first_byte = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (dcpl_first_be[i]) begin
        first_byte = 2'(i);
      end
    end
    first_last_byte = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (dcpl_first_be[i]) begin
        first_last_byte = 2'(i);
      end
    end
    last_byte = 2'd3;
    for (int i = 0; i < 4; i++) begin
      if (dcpl_last_be[i]) begin
        last_byte = 2'(i);
      end
    end
    req_len = (dcpl_len_dw == 10'd0) ? 11'd1024 : {1'b0, dcpl_len_dw};
    if (req_len == 11'd1) begin
      req_bytes = (dcpl_first_be == 4'd0) ? 13'd1 : 13'(first_last_byte - first_byte) + 13'd1;
    end else begin
      req_bytes = {req_len, 2'b00} - 13'(first_byte) - 13'(2'd3 - last_byte);
    end
  end

  // Size of the next completion: the rest if it fits in MPS, else up to the last RCB boundary within MPS
  logic [10:0] mps_dw;
  logic [10:0] rcb_mask;
  logic [10:0] size_dw;
  logic [10:0] size_remain;
  logic [1:0]  size_first_byte;
  logic [10:0] boundary_dw;
  logic [10:0] span_dw;
  logic [10:0] next_len;
  logic [10:0] next_lines;

  // Size the first completion straight from the request as it is accepted
  // This saves a cycle per read, which keeps 256-byte completions ahead of the link.
  assign size_dw         = (state == ST_IDLE) ? {1'b0, dcpl_addr[11:2]} : cur_dw;
  assign size_remain     = (state == ST_IDLE) ? req_len : remain_dw;
  assign size_first_byte = (state == ST_IDLE) ? first_byte : (first_cpl ? ctx_first_byte : 2'd0);

  assign mps_dw      = cfg_mps_256 ? 11'd64 : 11'd32;
  assign rcb_mask    = cfg_rcb_128 ? 11'h7E0 : 11'h7F0;
  assign boundary_dw = (size_dw + mps_dw) & rcb_mask;
  assign span_dw     = boundary_dw - size_dw;
  assign next_len    = (size_remain <= mps_dw) ? size_remain : span_dw;
  assign next_lines  = (next_len + {9'd0, size_dw[1:0]} + 11'd3) >> 2;

  // Rows are the beats shifted down by the first completion's DW offset
  logic [127:0] shift_row;
  logic [127:0] flush_row;
  logic [127:0] beat_row;
  logic         beat_eot;
  logic         beat_emits;

  always_comb begin
    case (cpl_offset)
      2'd1:    shift_row = {dcpl_data[31:0], carry[95:0]};
      2'd2:    shift_row = {dcpl_data[63:0], carry[95:32]};
      2'd3:    shift_row = {dcpl_data[95:0], carry[95:64]};
      default: shift_row = dcpl_data;
    endcase
    case (cpl_offset)
      2'd1:    flush_row = {32'd0, carry[95:0]};
      2'd2:    flush_row = {64'd0, carry[95:32]};
      default: flush_row = {96'd0, carry[95:64]};
    endcase
  end

  // A lone line of an offset completion is its own last row
  always_comb begin
    beat_row   = shift_row;
    beat_emits = 1'b1;
    if (cpl_offset != 2'd0 && !carry_valid) begin
      beat_emits = (lines_left == 5'd1);
      case (cpl_offset)
        2'd1:    beat_row = {32'd0, dcpl_data[127:32]};
        2'd2:    beat_row = {64'd0, dcpl_data[127:64]};
        default: beat_row = {96'd0, dcpl_data[127:96]};
      endcase
    end
    beat_eot = (rows_left == 5'd1);
  end

  assign dcpl_req_ready  = (state == ST_IDLE) & rst_n;
  assign dcpl_data_ready = (((state == ST_DATA) & (pl_free_rows >= 8'd3)) | (state == ST_DRAIN)) & rst_n;
  assign req_fire        = dcpl_req_valid & dcpl_req_ready;
  assign beat_fire       = dcpl_data_valid & dcpl_data_ready;

  // Completion header from the registered context
  logic [127:0] cpl_hdr;
  logic         cpl_with_data;

  assign cpl_with_data = (state == ST_HEADER);
  assign cpl_hdr[31:0]   = {1'b0, cpl_with_data, 1'b0, 5'b01010, 1'b0, ctx_tc, 1'b0, ctx_attr[2],
                            1'b0, 1'b0, 1'b0, 1'b0, ctx_attr[1:0], 2'b00,
                            cpl_with_data ? {3'd0, cpl_len} : 10'd0};
  assign cpl_hdr[63:32]  = {16'h0000, cpl_with_data ? STATUS_SC : STATUS_CA, 1'b0, remain_bytes[11:0]};
  assign cpl_hdr[95:64]  = {ctx_requester_id, ctx_tag, 1'b0, cpl_lower_addr};
  assign cpl_hdr[127:96] = 32'd0;

  // The last row may be written in the same cycle, since the commit counts it
  assign cpl_write = ((state == ST_HEADER) | (state == ST_ABORT)) & cpl_space;

  // Header queue port, completions first
  assign hdr_wr_valid   = cpl_write | np_write;
  assign hdr_wr_region  = cpl_write;
  assign hdr_wr_data    = cpl_write ? cpl_hdr : np_hdr;
  assign hdr_wr_tag     = cpl_write ? posted_count : np_tag_stamp;
  assign hdr_wr_payload = cpl_with_data;

  // Publish a completion's rows together with its header
  // A rewind takes back the rows of an aborted or dropped completion, including one written in the same cycle.
  assign pl_wr_commit = cpl_write & cpl_with_data;
  assign pl_wr_rewind = beat_fire & (state == ST_DATA) & (dcpl_data_err | dcpl_data_drop);

  always_ff @(posedge clk_fab) begin
    if (!rst_n) begin
      state       <= ST_IDLE;
      pl_wr_valid <= 1'b0;
      carry_valid <= 1'b0;
      last_seen   <= 1'b0;
    end else begin
      pl_wr_valid <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (req_fire) begin
            carry_valid <= 1'b0;
            last_seen   <= 1'b0;
            state       <= ST_DATA;
          end
        end

        ST_START: begin
          carry_valid <= 1'b0;
          state       <= ST_DATA;
        end

        ST_DATA: begin
          if (beat_fire) begin
            last_seen <= dcpl_data_last;
            if (dcpl_data_drop) begin
              state <= dcpl_data_last ? ST_IDLE : ST_DRAIN;
            end else if (dcpl_data_err) begin
              state <= ST_ABORT;
            end else begin
              carry_valid <= 1'b1;
              pl_wr_valid <= beat_emits;
              if (lines_left == 5'd1) begin
                state <= (beat_emits && rows_left == 5'd1) || !beat_emits ? ST_HEADER : ST_FLUSH;
              end
            end
          end
        end

        ST_FLUSH: begin
          pl_wr_valid <= 1'b1;
          state       <= ST_HEADER;
        end

        ST_HEADER: begin
          if (cpl_write) begin
            if (remain_dw == {4'd0, cpl_len}) begin
              state <= last_seen ? ST_IDLE : ST_DRAIN;
            end else begin
              state <= ST_START;
            end
          end
        end

        ST_ABORT: begin
          if (cpl_write) begin
            state <= last_seen ? ST_IDLE : ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          if (beat_fire && dcpl_data_last) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Request context and per-completion counters
  always_ff @(posedge clk_fab) begin
    if (req_fire) begin
      ctx_requester_id <= dcpl_requester_id;
      ctx_tag          <= dcpl_tag;
      ctx_tc           <= dcpl_tc;
      ctx_attr         <= dcpl_attr;
      ctx_first_byte   <= first_byte;
      remain_dw        <= req_len;
      cur_dw           <= {1'b0, dcpl_addr[11:2]};
      remain_bytes     <= req_bytes;
      first_cpl        <= 1'b1;
    end

    if (req_fire || state == ST_START) begin
      cpl_len        <= next_len[6:0];
      cpl_offset     <= size_dw[1:0];
      lines_left     <= next_lines[4:0];
      rows_left      <= 5'((next_len + 11'd3) >> 2);
      cpl_lower_addr <= {size_dw[4:0], size_first_byte};
    end

    if (state == ST_DATA && beat_fire) begin
      carry      <= dcpl_data[127:32];
      lines_left <= lines_left - 5'd1;
      if (beat_emits) begin
        rows_left <= rows_left - 5'd1;
        pl_wr_data <= beat_row;
        pl_wr_eot  <= beat_eot;
      end
    end

    if (state == ST_FLUSH) begin
      rows_left  <= rows_left - 5'd1;
      pl_wr_data <= flush_row;
      pl_wr_eot  <= 1'b1;
    end

    // Step to the next completion once this header is written
    if (state == ST_HEADER && cpl_write) begin
      remain_dw    <= remain_dw - {4'd0, cpl_len};
      cur_dw       <= cur_dw + {4'd0, cpl_len};
      remain_bytes <= remain_bytes - {4'd0, cpl_len, 2'b00} + (first_cpl ? {11'd0, ctx_first_byte} : 13'd0);
      first_cpl    <= 1'b0;
    end
  end

endmodule
