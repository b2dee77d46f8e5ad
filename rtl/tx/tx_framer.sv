// Transmit framer
module tx_framer (
  input  logic                       clk_tx,
  input  logic                       rst_n,
  input  logic                       link_rst_n,
  input  logic                       tl_arst_n,

  // Engine
  output natron_pkg::tx_head_t [7:0] tx_heads,
  output logic [31:0]                tx_head_seq,
  output logic [1:0][7:0]            tx_posted_marks,
  input  logic                       commit_valid,
  input  logic [1:0]                 commit_class,
  input  logic                       commit_discard,
  input  logic                       link_up,
  input  logic                       link_lost,

  // Non-posted requests whose reads have timed out, by tag, and the non-posted heads that have left
  input  logic [7:0]                 np_cancel,
  output logic [3:0]                 np_left_count,
  output logic [7:0]                 np_left_sent,
  output logic [7:0]                 np_open,

  // Reset handshake
  input  logic                       tx_start_hold,
  output logic                       tx_tlp_open,

  // MMIO entries
  input  logic                       mmio_valid,
  output logic                       mmio_pop,
  input  logic [63:0]                mmio_addr,
  input  logic [15:0]                mmio_be,
  input  logic [127:0]               mmio_data,
  input  logic [7:0]                 mmio_np_mark,
  input  logic                       mmio_double,
  input  logic                       mmio_stale,

  // Header queue
  input  logic                       np_available,
  input  logic                       cpl_available,
  output logic                       hdr_issue,
  output logic                       hdr_region,
  input  logic                       hdr_rsp_valid,
  input  logic                       hdr_rsp_region,
  input  logic [127:0]               hdr_rsp,
  input  logic [7:0]                 hdr_rsp_tag,
  input  logic                       hdr_rsp_payload,
  input  logic                       hdr_rsp_double,
  input  logic                       hdr_rsp_stale,

  // Completion payload rows
  input  logic                       row_valid,
  output logic                       row_pop,
  input  logic [127:0]               row_data,
  input  logic                       row_eot,
  input  logic                       row_double,
  input  logic                       row_staged,

  // UR completions
  input  logic                       ur_valid,
  output logic                       ur_pop,
  input  logic [95:0]                ur_hdr,
  input  logic [7:0]                 ur_stamp,
  input  logic                       ur_stale,
  output logic                       ur_heads_empty,

  // Data link layer
  output logic                       dl_tx_valid,
  input  logic                       dl_tx_ready,
  output logic [127:0]               dl_tx_data,
  output logic                       dl_tx_sop,
  output logic                       dl_tx_eop,
  output logic [3:0]                 dl_tx_keep,

  output logic                       pending
);

  import natron_pkg::*;

  // Posted heads: one MWr per head, built from the MMIO entry

  localparam int P_W = 218;

  logic           p_valid0;
  logic           p_valid1;
  logic [P_W-1:0] p_data0;
  logic [P_W-1:0] p_data1;
  logic           p_stale0;
  logic           p_stale1;
  logic           p_push;
  logic [P_W-1:0] p_push_data;
  logic           p_pop;
  logic           p_second_half;

  // Split a beat with sparse strobes into its two 64-bit halves
  always_comb begin
    logic [3:0]   dw_enabled;
    logic [16:0]  run_check;
    logic         contiguous;
    logic         use_half;
    logic         half;
    logic [7:0]   half_be;
    logic [1:0]   first_dw;
    logic [2:0]   length;
    logic [3:0]   first_be;
    logic [3:0]   last_be;
    logic         last_tlp;
    logic [63:2]  address;
    logic         is_4dw;
    logic [127:0] payload;
    logic [63:0]  beat0;
    logic [127:0] beat1;
    logic [3:0]   keep1;
    logic         two_beats;
    logic         void_head;

    for (int i = 0; i < 4; i++) begin
      dw_enabled[i] = |mmio_be[4*i +: 4];
    end
    run_check  = ({1'b0, mmio_be | (mmio_be - 16'd1)} + 17'd1) & {1'b0, mmio_be};
    contiguous = (run_check == 17'd0);
    use_half   = !contiguous && !mmio_double && (mmio_be != 16'd0);
    half       = p_second_half || (mmio_be[7:0] == 8'd0);
    half_be    = half ? mmio_be[15:8] : mmio_be[7:0];
    last_tlp   = 1'b1;
    first_dw   = 2'd0;
    length     = 3'd1;
    first_be   = 4'd0;
    last_be    = 4'd0;
    void_head  = mmio_double || (mmio_be == 16'd0);

    if (void_head) begin
      // A dropped entry still becomes a head, marked ordered and without credits, so that the
      // engine counts it and releases the requests stamped behind it
      first_dw = 2'd0;
      length   = 3'd1;
    end else if (use_half) begin
      first_dw = {half, half_be[3:0] == 4'd0};
      length   = ((half_be[3:0] != 4'd0) && (half_be[7:4] != 4'd0)) ? 3'd2 : 3'd1;
      first_be = (half_be[3:0] != 4'd0) ? half_be[3:0] : half_be[7:4];
      last_be  = (length == 3'd2) ? half_be[7:4] : 4'd0;
      last_tlp = half || (mmio_be[15:8] == 8'd0);
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (dw_enabled[i]) begin
          first_dw = 2'(i);
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (dw_enabled[i]) begin
          length = 3'(i) - {1'b0, first_dw} + 3'd1;
          last_be = mmio_be[4*i +: 4];
        end
      end
      first_be = mmio_be[4*first_dw +: 4];
      if (length == 3'd1) begin
        last_be = 4'd0;
      end
    end

    address = {mmio_addr[63:4], first_dw};
    is_4dw  = (address[63:32] != 32'd0);
    payload = void_head ? 128'd0 : mmio_data >> {first_dw, 5'd0};

    if (is_4dw) begin
      beat0     = {address[31:2], 2'b00, address[63:32]};
      beat1     = payload;
      two_beats = 1'b1;
      case (length)
        3'd1:    keep1 = 4'b0001;
        3'd2:    keep1 = 4'b0011;
        3'd3:    keep1 = 4'b0111;
        default: keep1 = 4'b1111;
      endcase
    end else begin
      beat0     = {payload[31:0], address[31:2], 2'b00};
      beat1     = {32'd0, payload[127:32]};
      two_beats = (length != 3'd1);
      case (length)
        3'd2:    keep1 = 4'b0001;
        3'd3:    keep1 = 4'b0011;
        default: keep1 = 4'b0111;
      endcase
    end

    p_push_data = {mmio_np_mark, void_head, last_tlp, keep1[3:1], two_beats, beat1, beat0, is_4dw, length, last_be,
                   first_be};
    mmio_pop    = p_push & last_tlp;
  end

  assign p_push = mmio_valid & ~p_valid1;

  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      p_second_half <= 1'b0;
    end else if (p_push) begin
      p_second_half <= ~mmio_pop;
    end
  end

  tx_head_pair #(.WIDTH(P_W)) u_p_heads (
    .clk         (clk_tx),
    .rst_n       (rst_n),
    .push        (p_push),
    .push_data   (p_push_data),
    .pop         (p_pop),
    .update      (1'b0),
    .update_data ('0),
    .push_stale  (mmio_stale),
    .mark_stale  (link_lost),
    .valid0      (p_valid0),
    .valid1      (p_valid1),
    .data0       (p_data0),
    .data1       (p_data1),
    .stale0      (p_stale0),
    .stale1      (p_stale1)
  );

  // Non-posted and completion heads from the header queue

  localparam int NP_W  = 139;
  localparam int CPL_W = 114;

  logic            np_valid0;
  logic            np_valid1;
  logic [NP_W-1:0] np_data0;
  logic [NP_W-1:0] np_data1;
  logic            np_stale0;
  logic            np_stale1;
  logic            np_push;
  logic            np_pop;
  logic [1:0]      np_in_flight;

  logic             cpl_valid0;
  logic             cpl_valid1;
  logic [CPL_W-1:0] cpl_data0;
  logic [CPL_W-1:0] cpl_data1;
  logic             cpl_stale0;
  logic             cpl_stale1;
  logic             cpl_push;
  logic             cpl_pop;
  logic             cpl_update;
  logic [CPL_W-1:0] cpl_update_data;
  logic [1:0]       cpl_in_flight;
  logic [2:0]       skip_count;

  logic np_want;
  logic cpl_want;
  logic issue_np_turn;

  assign np_want  = np_available & ({1'b0, np_valid0} + {1'b0, np_valid1} + np_in_flight < 2'd2);
  assign cpl_want = cpl_available & ({1'b0, cpl_valid0} + {1'b0, cpl_valid1} + cpl_in_flight < 2'd2);

  // Alternate the shared read port when both classes want it
  assign hdr_issue  = np_want | cpl_want;
  assign hdr_region = cpl_want & (~np_want | ~issue_np_turn);

  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      issue_np_turn <= 1'b1;
      np_in_flight  <= '0;
      cpl_in_flight <= '0;
    end else begin
      if (np_want && cpl_want) begin
        issue_np_turn <= ~issue_np_turn;
      end
      np_in_flight  <= np_in_flight + {1'b0, hdr_issue & ~hdr_region}
                       - {1'b0, hdr_rsp_valid & ~hdr_rsp_region};
      cpl_in_flight <= cpl_in_flight + {1'b0, hdr_issue & hdr_region}
                       - {1'b0, hdr_rsp_valid & hdr_rsp_region};
    end
  end

  // A non-posted header with a double-bit error still becomes a head, marked to be dropped, so that every
  // request leaves through a start and the fabric side can count them
  logic         np_has_data;
  logic         np_is_4dw;
  logic [NP_W-1:0] np_push_data;

  assign np_push     = hdr_rsp_valid & ~hdr_rsp_region;
  assign np_has_data = hdr_rsp[30];
  assign np_is_4dw   = hdr_rsp[29];
  assign np_push_data = {hdr_rsp_double, hdr_rsp_tag, np_has_data, np_has_data | np_is_4dw, hdr_rsp};

  tx_head_pair #(.WIDTH(NP_W)) u_np_heads (
    .clk         (clk_tx),
    .rst_n       (rst_n),
    .push        (np_push),
    .push_data   (np_push_data),
    .pop         (np_pop),
    .update      (1'b0),
    .update_data ('0),
    .push_stale  (hdr_rsp_stale),
    .mark_stale  (link_lost),
    .valid0      (np_valid0),
    .valid1      (np_valid1),
    .data0       (np_data0),
    .data1       (np_data1),
    .stale0      (np_stale0),
    .stale1      (np_stale1)
  );

  // Completion head: skip count, tag, ordered, credits, data flag, header DW0..DW2
  logic             cpl_has_data;
  logic [9:0]       cpl_length;
  logic [4:0]       cpl_credits;
  logic [CPL_W-1:0] cpl_push_data;

  assign cpl_has_data  = hdr_rsp[30];
  assign cpl_length    = hdr_rsp[9:0];
  assign cpl_credits   = cpl_has_data ? 5'((cpl_length + 10'd3) >> 2) : 5'd0;
  assign cpl_push      = hdr_rsp_valid & hdr_rsp_region & ~hdr_rsp_double;
  assign cpl_push_data = {skip_count, hdr_rsp_tag, ~hdr_rsp[13], cpl_credits, cpl_has_data, hdr_rsp[95:0]};

  tx_head_pair #(.WIDTH(CPL_W)) u_cpl_heads (
    .clk         (clk_tx),
    .rst_n       (rst_n),
    .push        (cpl_push),
    .push_data   (cpl_push_data),
    .pop         (cpl_pop),
    .update      (cpl_update),
    .update_data (cpl_update_data),
    .push_stale  (hdr_rsp_stale),
    .mark_stale  (link_lost),
    .valid0      (cpl_valid0),
    .valid1      (cpl_valid1),
    .data0       (cpl_data0),
    .data1       (cpl_data1),
    .stale0      (cpl_stale0),
    .stale1      (cpl_stale1)
  );

  // UR completion heads

  localparam int UR_W = 104;

  logic            ur_valid0;
  logic            ur_valid1;
  logic [UR_W-1:0] ur_data0;
  logic [UR_W-1:0] ur_data1;
  logic            ur_stale0;
  logic            ur_stale1;
  logic            ur_pop_head;

  assign ur_pop         = ur_valid & ~ur_valid1;
  assign ur_heads_empty = ~ur_valid0 & ~ur_valid1;

  tx_head_pair #(.WIDTH(UR_W)) u_ur_heads (
    .clk         (clk_tx),
    .rst_n       (rst_n),
    .push        (ur_pop),
    .push_data   ({ur_stamp, ur_hdr}),
    .pop         (ur_pop_head),
    .update      (1'b0),
    .update_data ('0),
    .push_stale  (ur_stale),
    .mark_stale  (link_lost),
    .valid0      (ur_valid0),
    .valid1      (ur_valid1),
    .data0       (ur_data0),
    .data1       (ur_data1),
    .stale0      (ur_stale0),
    .stale1      (ur_stale1)
  );

  // Heads as the engine sees them

  logic [7:0] head_seq [4];
  logic       np_drop0;
  logic       np_drop1;

  // Drop a head queued before the link was lost, one with a double-bit error, or one whose tag the fabric side
  // has cancelled (tag from header DW1)
  assign np_drop0 = np_stale0 | np_data0[138] | np_cancel[np_data0[42:40]];
  assign np_drop1 = np_stale1 | np_data1[138] | np_cancel[np_data1[42:40]];

  always_comb begin
    tx_heads[0] = '{valid: p_valid0, data_credits: {4'd0, ~p_data0[209]}, ordered: p_data0[209], drop: p_stale0,
                    posted_tag: {7'd0, p_data0[208]}};
    tx_heads[1] = '{valid: p_valid1, data_credits: {4'd0, ~p_data1[209]}, ordered: p_data1[209], drop: p_stale1,
                    posted_tag: {7'd0, p_data1[208]}};
    tx_heads[2] = '{valid: np_valid0, data_credits: {4'd0, np_data0[129]}, ordered: 1'b1, drop: np_drop0,
                    posted_tag: np_data0[137:130]};
    tx_heads[3] = '{valid: np_valid1, data_credits: {4'd0, np_data1[129]}, ordered: 1'b1, drop: np_drop1,
                    posted_tag: np_data1[137:130]};
    tx_heads[4] = '{valid: cpl_valid0 & (cpl_data0[113:111] == 3'd0), data_credits: cpl_data0[101:97],
                    ordered: cpl_data0[102], drop: cpl_stale0, posted_tag: cpl_data0[110:103]};
    tx_heads[5] = '{valid: cpl_valid1 & (cpl_data1[113:111] == 3'd0), data_credits: cpl_data1[101:97],
                    ordered: cpl_data1[102], drop: cpl_stale1, posted_tag: cpl_data1[110:103]};
    tx_heads[6] = '{valid: ur_valid0, data_credits: 5'd0, ordered: 1'b1, drop: ur_stale0,
                    posted_tag: ur_data0[103:96]};
    tx_heads[7] = '{valid: ur_valid1, data_credits: 5'd0, ordered: 1'b1, drop: ur_stale1,
                    posted_tag: ur_data1[103:96]};
  end

  assign tx_head_seq = {head_seq[3], head_seq[2], head_seq[1], head_seq[0]};

  // Count of non-posted requests queued before the MMIO entry of each posted head
  assign tx_posted_marks = {p_data1[217:210], p_data0[217:210]};

  // Pick FIFO

  // Eight places: the engine can hold at most two picks per class before a head is popped
  logic [1:0] pick_class [8];
  logic       pick_discard [8];
  logic [2:0] pick_wr_index;
  logic [2:0] pick_rd_index;
  logic [3:0] pick_count;
  logic       pick_push;
  logic       pick_pop;
  logic       pick_nonempty;

  assign pick_nonempty = (pick_count != 4'd0);

  // Framer

  logic         busy;
  logic [1:0]   cur_class;
  logic [127:0] cont_beat;
  logic [3:1]   cont_keep;
  logic [95:0]  carry;
  logic [9:0]   remain_dw;
  logic         skid_valid;
  logic         cur_discard;

  logic         start_request;
  logic [1:0]   start_class;
  logic         start_discard;
  logic [3:0]   class_ready;
  logic         start;
  logic         cpl_first_ready;
  logic         cpl_skip_head;
  logic         cpl_skip_loose;
  logic         skipping;

  // A completion with data waits until its last row is staged
  assign cpl_first_ready = ~cpl_data0[96] | row_staged;
  assign class_ready[CLASS_P]   = p_valid0;
  assign class_ready[CLASS_NP]  = np_valid0;
  assign class_ready[CLASS_CPL] = cpl_valid0 & (cpl_data0[113:111] == 3'd0) & cpl_first_ready;
  assign class_ready[CLASS_UR]  = ur_valid0;

  // Start from the oldest pick, or straight from the commit register
  assign start_request = pick_nonempty | commit_valid;
  assign start_class   = pick_nonempty ? pick_class[pick_rd_index] : commit_class;

  // Discard whatever starts while the link is down
  assign start_discard = (pick_nonempty ? pick_discard[pick_rd_index] : commit_discard) | ~link_up;
  assign start         = ~busy & (~skid_valid | start_discard) & start_request & class_ready[start_class]
                         & rst_n & ~tx_start_hold;
  assign pick_pop      = start & pick_nonempty;
  assign pick_push     = commit_valid & ~(start & ~pick_nonempty);

  assign p_pop       = start & (start_class == CLASS_P);
  assign np_pop      = start & (start_class == CLASS_NP);
  assign cpl_pop     = start & (start_class == CLASS_CPL);
  assign ur_pop_head = start & (start_class == CLASS_UR);

  // Rows of a dropped completion are skipped up to their end-of-TLP tag
  assign cpl_skip_head  = cpl_valid0 & (cpl_data0[113:111] != 3'd0);
  assign cpl_skip_loose = ~cpl_valid0 & ~cpl_valid1 & (cpl_in_flight == 2'd0) & (skip_count != 3'd0);
  assign skipping       = ~(busy & (cur_class == CLASS_CPL)) & (cpl_skip_head | cpl_skip_loose) & row_valid;

  always_comb begin
    cpl_update      = skipping & cpl_skip_head & row_eot;
    cpl_update_data = cpl_data0;
    cpl_update_data[113:111] = cpl_data0[113:111] - 3'd1;
  end

  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (hdr_rsp_valid && hdr_rsp_region && hdr_rsp_double && hdr_rsp_payload) begin
      skip_count <= (skip_count == 3'd7) ? skip_count : skip_count + 3'd1;
    end else if (cpl_push) begin
      skip_count <= '0;
    end else if (skipping && cpl_skip_loose && row_eot) begin
      skip_count <= skip_count - 3'd1;
    end
  end

  // Beat selection
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_keep;
  logic         beat_take;
  logic         beat_discard;
  logic         beat_drop;
  logic         beat_send;
  logic         cont_row_pop;
  logic         skid_lost;

  always_comb begin
    beat_valid   = 1'b0;
    beat_data    = cont_beat;
    beat_sop     = 1'b0;
    beat_eop     = 1'b1;
    beat_keep    = {cont_keep, 1'b1};
    cont_row_pop = 1'b0;
    if (busy) begin
      if (cur_class == CLASS_CPL) begin
        if (remain_dw > 10'd3) begin
          beat_valid   = row_valid;
          beat_data    = {row_data[31:0], carry};
          beat_keep    = 4'b1111;
          beat_eop     = (remain_dw == 10'd4);
          cont_row_pop = 1'b1;
        end else begin
          beat_valid = 1'b1;
          beat_data  = {32'd0, carry};
          case (remain_dw[1:0])
            2'd1:    beat_keep = 4'b0001;
            2'd2:    beat_keep = 4'b0011;
            default: beat_keep = 4'b0111;
          endcase
        end
      end else begin
        beat_valid = 1'b1;
      end
    end else if (start) begin
      beat_valid = ~((start_class == CLASS_P) & p_data0[209]);
      beat_sop   = 1'b1;
      case (start_class)
        CLASS_P: begin
          // Rebuild the first two header DWs from their variable fields
          beat_data = {p_data0[75:12], 16'h0000, 8'h00, p_data0[7:0],
                       1'b0, 1'b1, p_data0[11], 5'b00000, 14'd0, 7'd0, p_data0[10:8]};
          beat_keep = 4'b1111;
          beat_eop  = ~p_data0[204];
        end
        CLASS_NP: begin
          beat_data = np_data0[127:0];
          beat_keep = {np_data0[128], 3'b111};
        end
        CLASS_CPL: begin
          // The first row's flag covers every row of the completion
          beat_data = {row_data[31:0], cpl_data0[95:64], cpl_data0[63:32],
                       cpl_data0[31:15], cpl_data0[96] & row_double, cpl_data0[13:0]};
          if (cpl_data0[96]) begin
            beat_keep = 4'b1111;
            beat_eop  = (cpl_data0[9:0] == 10'd1);
          end else begin
            beat_data[127:96] = 32'd0;
            beat_keep = 4'b0111;
          end
        end
        default: begin
          beat_data = {32'd0, ur_data0[95:0]};
          beat_keep = 4'b0111;
        end
      endcase
    end
  end

  // Beats of a discarded TLP leave at once and never reach the output registers
  assign beat_discard = busy ? cur_discard : start_discard;
  assign beat_take    = beat_valid & (~skid_valid | beat_discard);
  assign beat_drop    = beat_take & beat_discard;
  assign beat_send    = beat_take & ~beat_discard;
  assign row_pop      = (beat_take & ((busy & cont_row_pop) | (~busy & (start_class == CLASS_CPL) & cpl_data0[96])))
                        | skipping;

  always_ff @(posedge clk_tx) begin
    if (!link_rst_n) begin
      busy        <= 1'b0;
      cur_class   <= CLASS_P;
      cur_discard <= 1'b0;
      remain_dw   <= '0;
    end else begin
      if (beat_take) begin
        if (busy) begin
          busy <= ~beat_eop;
          if (cur_class == CLASS_CPL && remain_dw > 10'd3) begin
            remain_dw <= remain_dw - 10'd4;
          end
        end else begin
          busy        <= ~beat_eop;
          cur_class   <= start_class;
          cur_discard <= start_discard;
          remain_dw   <= cpl_data0[9:0] - 10'd1;
        end
      end

      // Drop the rest of a TLP whose first beat is taken back from the skid register
      if (skid_lost) begin
        cur_discard <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_tx) begin
    if (beat_take) begin
      carry <= row_data[127:32];
    end
    if (start) begin
      cont_beat <= p_data0[203:76];
    end
  end

  // Reset the continuation keep, which reaches dl_tx_keep while the bus is idle
  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      cont_keep <= '0;
    end else if (start) begin
      cont_keep <= p_data0[207:205];
    end
  end

  // Pick FIFO and head sequence numbers
  always_ff @(posedge clk_tx) begin
    if (!rst_n) begin
      pick_wr_index <= '0;
      pick_rd_index <= '0;
      pick_count    <= '0;
      for (int c = 0; c < 4; c++) begin
        head_seq[c] <= '0;
      end
    end else begin
      if (pick_push) begin
        pick_wr_index <= pick_wr_index + 1'b1;
      end
      if (pick_pop) begin
        pick_rd_index <= pick_rd_index + 1'b1;
      end
      pick_count <= pick_count + {3'd0, pick_push} - {3'd0, pick_pop};
      if (start) begin
        head_seq[start_class] <= head_seq[start_class] + 1'b1;
      end
    end
  end

  // Turn every waiting pick into a discard while the link is lost
  // A pick committed before a short link-down would otherwise start after the rise, with the old link's credit.
  always_ff @(posedge clk_tx) begin
    for (int i = 0; i < 8; i++) begin
      if (pick_push && pick_wr_index == 3'(i)) begin
        pick_class[i]   <= commit_class;
        pick_discard[i] <= commit_discard | link_lost;
      end else if (link_lost) begin
        pick_discard[i] <= 1'b1;
      end
    end
  end

  // Record for each non-posted start whether the request was sent, for the fabric side to read behind the count
  always_ff @(posedge clk_tx) begin
    if (start && start_class == CLASS_NP) begin
      np_left_sent[head_seq[CLASS_NP][2:0]] <= ~start_discard;
    end
  end

  assign np_left_count = head_seq[CLASS_NP][3:0];

  // Flip the tag's open toggle for each non-posted request that is sent
  // Only a link-side reset clears the toggles, as it clears the tag table of the CPU-read completion queue.
  always_ff @(posedge clk_tx) begin
    if (!link_rst_n) begin
      np_open <= '0;
    end else if (start && start_class == CLASS_NP && !start_discard) begin
      np_open[np_data0[42:40]] <= ~np_open[np_data0[42:40]];
    end
  end

  // Output register with a skid register behind it

  logic         out_valid;
  logic [127:0] skid_data;
  logic         skid_sop;
  logic         skid_eop;
  logic [3:0]   skid_keep;
  logic         out_load;

  // Only the output and skid registers see dl_tx_ready
  assign out_load = ~out_valid | dl_tx_ready;

  // Take back a first beat that waits in the skid register when the link goes down
  // Its TLP has not reached dl_tx, and only the TLP already on dl_tx is finished.
  assign skid_lost = skid_valid & skid_sop & ~link_up;

  always_ff @(posedge clk_tx) begin
    if (!link_rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= (skid_valid & ~skid_lost) | beat_send;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid & ~skid_lost) | beat_send;
    end
  end

  always_ff @(posedge clk_tx) begin
    if (out_load && (skid_valid || !beat_drop)) begin
      dl_tx_data <= skid_valid ? skid_data : beat_data;
      dl_tx_sop  <= skid_valid ? skid_sop  : beat_sop;
      dl_tx_eop  <= skid_valid ? skid_eop  : beat_eop;
      dl_tx_keep <= skid_valid ? skid_keep : beat_keep;
    end
    if (!out_load && beat_send) begin
      skid_data <= beat_data;
      skid_sop  <= beat_sop;
      skid_eop  <= beat_eop;
      skid_keep <= beat_keep;
    end
  end

  assign dl_tx_valid = out_valid & tl_arst_n;

  assign tx_tlp_open = busy;

  // Anything that needs another edge of the region clock
  assign pending = busy | pick_nonempty | commit_valid | out_valid | skid_valid | hdr_issue
                   | (np_in_flight != 2'd0) | (cpl_in_flight != 2'd0) | p_push | ur_pop | skipping;

endmodule
