// Receive TLP checker
module rx_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         q_rst_n,
  input  logic         clk_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_keep,

  input  logic         cfg_mps_256,
  input  logic         cfg_bme,

  input  logic         hp_full,
  input  logic         np_full,
  input  logic         row_full,

  output logic         row_valid,
  output logic [127:0] row_data,
  output logic         row_last,
  output logic         tlp_end,
  output logic         tlp_keep_rows,

  output logic         hdr_wr_valid,
  output logic         hdr_wr_np,
  output logic [127:0] hdr_wr_data,
  output logic         hdr_wr_has_data,
  output logic [7:0]   hdr_wr_posted_tag,
  output logic         hdr_wr_ordered,

  output logic [7:0]   rx_cr_ph,
  output logic [11:0]  rx_cr_pd,
  output logic [7:0]   rx_cr_nph,
  output logic [11:0]  rx_cr_npd,

  output logic         cplq_wr_valid,
  input  logic         cplq_wr_ready,
  output logic [127:0] cplq_wr_data,
  output logic [7:0]   cplq_wr_tag,
  output logic [2:0]   cplq_wr_status,
  output logic         cplq_wr_poisoned,
  output logic         cplq_wr_first,
  output logic         cplq_wr_last,
  output logic [3:0]   cplq_wr_dw_count,
  output logic [6:0]   cplq_wr_length,
  output logic [7:0]   cplq_wr_posted_tag,
  output logic         cplq_wr_ordered,

  output logic         urq_wr_valid,
  input  logic         urq_wr_ready,
  output logic [95:0]  urq_wr_hdr,
  output logic         ur_held,

  output logic [3:0]   rx_ur_npd,
  input  logic [3:0]   npd_freed,

  output logic [7:0]   events,
  output logic         busy
);

  import natron_pkg::*;

  // Requester ID of the port, which every completion for it must carry
  localparam logic [15:0] PORT_ID = 16'h0000;

  // Beat stage
  logic         s1_valid;
  logic [127:0] s1_data;
  logic         s1_sop;
  logic         s1_eop;
  logic [3:0]   s1_keep;
  logic         tlp_open;

  // Payload stage
  logic         s2_valid;
  logic [127:0] s2_data;
  logic         s2_sop;
  logic         s2_eop;
  logic         s2_trunc;
  logic         s2_flush;

  // Context of the TLP in the payload stage
  logic [127:0] c_hdr;
  logic         c_is4dw;
  logic         c_ep;
  logic         c_ordered;
  logic [1:0]   c_len_low;
  logic [6:0]   c_cpl_length;
  logic [8:0]   c_credits;
  logic [4:0]   c_rows;
  logic [10:0]  c_expected;
  logic         c_hdr_bad;
  logic         c_mwr;
  logic         c_mrd;
  logic         c_np_other;
  logic         c_np_data;
  logic         c_msg_store;
  logic         c_msg_ur;
  logic         c_cpl;
  logic         c_class_p;
  logic         c_class_np;
  logic         c_store;
  logic         c_cpl_write;

  // Running state of the TLP
  logic [11:0]  dw_total;
  logic         dw_over;
  logic         keep_bad;
  logic [4:0]   rows_done;
  logic [31:0]  prev_dw3;
  logic         overflow;
  logic         abort;
  logic         cpl_pushed;
  logic         stash_valid;
  logic [127:0] stash_data;
  logic         stash_first;

  logic [7:0]   posted_count;

  // Header fields of the beat stage
  logic [31:0]  dw0;
  logic [31:0]  dw1;
  logic [31:0]  dw2;
  logic [31:0]  dw3;
  logic [2:0]   fmt;
  logic [4:0]   tlp_type;
  logic [9:0]   length;
  logic [10:0]  len_dw;
  logic [3:0]   first_be;
  logic [3:0]   last_be;
  logic [7:0]   msg_code;
  logic [9:0]   addr_dw;

  assign dw0      = s1_data[31:0];
  assign dw1      = s1_data[63:32];
  assign dw2      = s1_data[95:64];
  assign dw3      = s1_data[127:96];
  assign fmt      = dw0[31:29];
  assign tlp_type = dw0[28:24];
  assign length   = dw0[9:0];
  assign len_dw   = {(length == 10'd0), length};
  assign first_be = dw1[3:0];
  assign last_be  = dw1[7:4];
  assign msg_code = dw1[7:0];
  assign addr_dw  = fmt[0] ? dw3[11:2] : dw2[11:2];

  // Classify by Fmt and Type
  logic t_mem;
  logic t_memlk;
  logic t_io;
  logic t_cfg;
  logic t_msg;
  logic t_cpl;
  logic t_atomic;
  logic fmt_ok;
  logic msg_known;
  logic msg_vendor1;

  assign t_mem    = (tlp_type == 5'b00000);
  assign t_memlk  = (tlp_type == 5'b00001);
  assign t_io     = (tlp_type == 5'b00010);
  assign t_cfg    = (tlp_type[4:1] == 4'b0010);
  assign t_msg    = (tlp_type[4:3] == 2'b10);
  assign t_cpl    = (tlp_type[4:1] == 4'b0101);
  assign t_atomic = (tlp_type == 5'b01100) | (tlp_type == 5'b01101) | (tlp_type == 5'b01110);

  always_comb begin
    fmt_ok = 1'b0;
    if (!fmt[2]) begin
      fmt_ok = t_mem
             | (t_memlk & ~fmt[1])
             | ((t_io | t_cfg | t_cpl) & ~fmt[0])
             | (t_msg & fmt[0])
             | (t_atomic & fmt[1]);
    end
  end

  assign msg_known   = (msg_code[7:3] == 5'b00100)
                     | (msg_code == 8'h30)
                     | (msg_code == 8'h31)
                     | (msg_code == 8'h33);
  assign msg_vendor1 = (msg_code == 8'h7F);

  // Check the header alone
  logic        be_rule;
  logic        be_bad;
  logic [11:0] end_dw;
  logic        cross_4k;
  logic        over_mps;
  logic        hdr_bad;
  logic [10:0] expected;
  logic [8:0]  credits;

  assign be_rule  = t_mem | t_memlk | t_io | t_cfg;
  assign be_bad   = (length == 10'd1) ? (last_be != 4'd0) : ((first_be == 4'd0) | (last_be == 4'd0));
  assign end_dw   = {2'b00, addr_dw} + {1'b0, len_dw};
  assign cross_4k = (t_mem | t_memlk) & (end_dw > 12'd1024);
  assign over_mps = fmt[1] & (len_dw > (cfg_mps_256 ? 11'd64 : 11'd32));
  assign hdr_bad  = ~fmt_ok | over_mps | cross_4k | (be_rule & be_bad);
  assign expected = (fmt[0] ? 11'd4 : 11'd3) + (fmt[1] ? len_dw : 11'd0) + {10'd0, dw0[15]};
  assign credits  = fmt[1] ? len_dw[10:2] + {8'd0, |len_dw[1:0]} : 9'd0;

  // Beat bookkeeping
  logic [2:0] keep_ones;
  logic       keep_contig;

  assign keep_ones   = {2'b00, s1_keep[0]} + {2'b00, s1_keep[1]} + {2'b00, s1_keep[2]} + {2'b00, s1_keep[3]};
  assign keep_contig = (s1_keep == 4'b0001) | (s1_keep == 4'b0011) | (s1_keep == 4'b0111) | (s1_keep == 4'b1111);

  // Payload stage rows
  logic         row_slot;
  logic         row_want;
  logic [127:0] row_bits;
  logic         row_is_last;
  logic         need_flush;
  logic         end_now;
  logic         s2_block;
  logic         go;
  logic         s2_done;
  logic         cplq_full;
  logic         ur_valid;

  assign row_slot    = c_is4dw ? ~s2_sop : (s2_flush | ~s2_sop | s2_eop);
  assign row_want    = s2_valid & ~s2_trunc & c_store & row_slot & (rows_done < c_rows);
  assign row_is_last = (rows_done == c_rows - 5'd1);
  assign need_flush  = ~c_is4dw & ~s2_sop & s2_eop & ~s2_flush & ~s2_trunc & c_store & ((rows_done + 5'd1) < c_rows);
  assign end_now     = s2_trunc | (s2_eop & ~need_flush);

  always_comb begin
    if (c_is4dw) begin
      row_bits = s2_data;
    end else if (s2_flush | s2_sop) begin
      row_bits = {96'd0, s2_data[127:96]};
    end else begin
      row_bits = {s2_data[95:0], prev_dw3};
    end
  end

  // Stall only on registered state
  assign s2_block = (c_cpl_write & cplq_full)
                  | ((c_mrd | c_np_other) & (s2_eop | s2_trunc) & ur_valid);
  assign go       = s2_valid & ~s2_block;
  assign s2_done  = go & ~need_flush;

  // Beat stage moves
  logic s2_free;
  logic s1_trunc;
  logic s1_stray;
  logic s1_move;
  logic s1_load;

  assign s2_free  = ~s2_valid | s2_done;
  assign s1_trunc = s1_valid & s1_sop & tlp_open;
  assign s1_stray = s1_valid & ~s1_sop & ~tlp_open;
  assign s1_move  = s1_valid & s2_free & ~s1_trunc;
  assign s1_load  = ~s1_valid | s1_move;
  assign in_ready = s1_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_sop  <= 1'b0;
      s1_eop  <= 1'b0;
      s1_keep <= '0;
    end else if (s1_load) begin
      s1_sop  <= in_sop;
      s1_eop  <= in_eop;
      s1_keep <= in_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_open <= 1'b0;
    end else if (s2_free & s1_trunc) begin
      tlp_open <= 1'b0;
    end else if (s1_move & ~s1_stray) begin
      tlp_open <= ~s1_eop;
    end
  end

  // Load the payload stage
  logic s2_load_beat;

  assign s2_load_beat = s1_move & ~s1_stray;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_trunc <= 1'b0;
      s2_flush <= 1'b0;
    end else if (s2_free) begin
      s2_valid <= s2_load_beat | s1_trunc;
      s2_trunc <= s1_trunc;
      s2_flush <= 1'b0;
    end else if (go) begin
      s2_flush <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_sop <= 1'b0;
      s2_eop <= 1'b0;
    end else if (s2_load_beat & s2_free) begin
      s2_sop <= s1_sop;
      s2_eop <= s1_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load_beat & s2_free) begin
      s2_data <= s1_data;
    end
  end

  // Capture the header context at the first beat
  always_ff @(posedge clk) begin
    if (s2_load_beat & s2_free & s1_sop) begin
      c_hdr      <= {fmt[0] ? dw3 : 32'd0, dw2, dw1, dw0};
      c_len_low  <= len_dw[1:0];
      c_cpl_length <= fmt[1] ? len_dw[6:0] : 7'd0;
      c_credits  <= credits;
      c_rows     <= credits[4:0];
      c_expected <= expected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_is4dw     <= 1'b0;
      c_ep        <= 1'b0;
      c_ordered   <= 1'b0;
      c_hdr_bad   <= 1'b0;
      c_mwr       <= 1'b0;
      c_mrd       <= 1'b0;
      c_np_other  <= 1'b0;
      c_np_data   <= 1'b0;
      c_msg_store <= 1'b0;
      c_msg_ur    <= 1'b0;
      c_cpl       <= 1'b0;
      c_class_p   <= 1'b0;
      c_class_np  <= 1'b0;
      c_store     <= 1'b0;
      c_cpl_write <= 1'b0;
    end else if (s2_load_beat & s2_free & s1_sop) begin
      c_is4dw     <= fmt[0];
      c_ep        <= dw0[14];
      c_ordered   <= ~dw0[13];
      c_hdr_bad   <= hdr_bad;
      c_mwr       <= fmt_ok & t_mem & fmt[1];
      c_mrd       <= fmt_ok & t_mem & ~fmt[1];
      c_np_other  <= fmt_ok & (t_memlk | t_io | t_cfg | t_atomic);
      c_np_data   <= fmt_ok & (t_io | t_cfg | t_atomic) & fmt[1];
      c_msg_store <= fmt_ok & t_msg & ~fmt[1] & msg_known;
      c_msg_ur    <= fmt_ok & t_msg & ~(msg_known & ~fmt[1]) & ~msg_vendor1;
      c_cpl       <= fmt_ok & t_cpl;
      c_class_p   <= fmt_ok & ((t_mem & fmt[1]) | t_msg);
      c_class_np  <= fmt_ok & ((t_mem & ~fmt[1]) | t_memlk | t_io | t_cfg | t_atomic);
      c_store     <= ~hdr_bad & q_rst_n & fmt[1] & ((t_mem & ~dw0[14]) | t_cpl);
      c_cpl_write <= ~hdr_bad & q_rst_n & t_cpl & (dw2[31:16] == PORT_ID);
    end
  end

  // Count the DWs of the TLP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dw_total <= '0;
      dw_over  <= 1'b0;
      keep_bad <= 1'b0;
    end else if (s2_load_beat & s2_free) begin
      dw_total <= (s1_sop ? 12'd0 : dw_total) + {9'd0, keep_ones};
      dw_over  <= ~s1_sop & (dw_over | dw_total[11]);
      keep_bad <= (s1_sop ? 1'b0 : keep_bad) | (s1_eop ? ~keep_contig : (s1_keep != 4'b1111));
    end
  end

  // Decide at the end of the TLP
  logic malformed;
  logic q_ok;
  logic posted_ok;
  logic acc_p;
  logic acc_np;
  logic take_ur;
  logic no_room;
  logic row_lost;
  logic npd_over;
  logic [3:0] npd_room;
  logic decide;

  assign decide    = go & end_now;
  assign malformed = c_hdr_bad | keep_bad | dw_over | dw_total[11] | s2_trunc | (dw_total[10:0] != c_expected);
  assign q_ok      = q_rst_n & ~abort;
  // Memory requests with Bus Master Enable off are unsupported, writes included
  assign posted_ok = (c_mwr & ~c_ep & cfg_bme) | c_msg_store;
  assign row_lost  = overflow | (row_want & c_mwr & row_full);
  assign acc_p     = ~malformed & q_ok & posted_ok & ~row_lost & ~hp_full;
  assign acc_np    = ~malformed & q_ok & c_mrd & cfg_bme & ~np_full;
  // Check non-posted data credits against those still held by requests that wait for their UR completion
  // A request ahead of this one reaches rx_ur_npd two cycles after its end, and the UR holding stage keeps the
  // next non-posted request from ending before then.
  assign npd_room  = 4'(RX_NPD_CAP) - (rx_ur_npd - npd_freed);
  assign npd_over  = c_np_data & (c_credits > {5'd0, npd_room});
  assign take_ur   = ~malformed & ~npd_over & (c_np_other | (c_mrd & ~cfg_bme));
  assign no_room   = ~malformed & q_ok & ((posted_ok & (row_lost | hp_full)) | (c_mrd & cfg_bme & np_full) | npd_over);

  // Hand rows and headers to the queues
  assign row_valid     = go & row_want & c_mwr & ~row_full;
  assign row_data      = row_bits;
  assign row_last      = row_is_last;
  assign tlp_end       = decide;
  assign tlp_keep_rows = decide & acc_p & c_mwr;

  assign hdr_wr_valid      = decide & (acc_p | acc_np);
  assign hdr_wr_np         = c_mrd;
  assign hdr_wr_data       = c_hdr;
  assign hdr_wr_has_data   = c_mwr;
  assign hdr_wr_posted_tag = posted_count;
  assign hdr_wr_ordered    = c_ordered;

  // Track the rows and errors of the TLP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done   <= '0;
      overflow    <= 1'b0;
      abort       <= 1'b0;
      cpl_pushed  <= 1'b0;
      stash_valid <= 1'b0;
    end else begin
      if (decide) begin
        rows_done   <= '0;
        overflow    <= 1'b0;
        cpl_pushed  <= 1'b0;
        stash_valid <= 1'b0;
      end else if (go) begin
        if (row_want) begin
          rows_done <= rows_done + 5'd1;
        end
        if (row_want & c_mwr & row_full) begin
          overflow <= 1'b1;
        end
        if (row_want & c_cpl & ~row_is_last) begin
          cpl_pushed <= 1'b1;
        end
        if (row_want & c_cpl & row_is_last) begin
          stash_valid <= 1'b1;
        end
      end
      abort <= ~q_rst_n | (abort & ~(s2_load_beat & s2_free & s1_sop));
    end
  end

  always_ff @(posedge clk) begin
    if (s2_done) begin
      prev_dw3 <= s2_data[127:96];
    end
    if (go & row_want & row_is_last) begin
      stash_data  <= row_bits;
      stash_first <= (rows_done == 5'd0);
    end
  end

  // Count posted TLPs for the ordering tags
  always_ff @(posedge clk) begin
    if (!q_rst_n) begin
      posted_count <= '0;
    end else if (decide & acc_p) begin
      posted_count <= posted_count + 8'd1;
    end
  end

  // Count received credits, dropped TLPs included. The totals move one cycle after the decision,
  // in the same cycle as the queues' occupancy, which is computed from registered pointers.
  logic       cr_valid;
  logic       cr_posted;
  logic       cr_held;
  logic [8:0] cr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_valid  <= 1'b0;
      cr_posted <= 1'b0;
      cr_held   <= 1'b0;
      cr_data   <= '0;
    end else begin
      cr_valid  <= decide & (c_class_p | c_class_np);
      cr_posted <= c_class_p;
      cr_held   <= decide & take_ur & q_ok & c_np_data;
      cr_data   <= c_credits;
    end
  end

  // Count the data credits of requests held for a UR completion, in step with the received counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_ur_npd <= '0;
    end else if (cr_held) begin
      rx_ur_npd <= rx_ur_npd + cr_data[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_cr_ph  <= '0;
      rx_cr_pd  <= '0;
      rx_cr_nph <= '0;
      rx_cr_npd <= '0;
    end else if (cr_valid) begin
      if (cr_posted) begin
        rx_cr_ph <= rx_cr_ph + 8'd1;
        rx_cr_pd <= rx_cr_pd + {3'd0, cr_data};
      end else begin
        rx_cr_nph <= rx_cr_nph + 8'd1;
        rx_cr_npd <= rx_cr_npd + {3'd0, cr_data};
      end
    end
  end

  // Report errors as single-cycle pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events                   <= '0;
      events[EV_MALFORMED]     <= decide & malformed;
      events[EV_RX_OVERFLOW]   <= decide & no_room;
      events[EV_UNSUPPORTED]   <= decide & (take_ur | (~malformed & (c_msg_ur | (c_mwr & ~cfg_bme))));
      events[EV_POISONED]      <= decide & ~malformed & c_ep & ((c_mwr & cfg_bme) | c_cpl);
      events[EV_UNEXPECTED_CPL] <= decide & ~malformed & c_cpl & (c_hdr[95:80] != PORT_ID);
    end
  end

  // Hold one UR completion header for the transmit path. The UR and completion queues share the
  // far-end reset, so both holding stages are cleared by it and take nothing while it lasts.
  logic ur_take;

  assign ur_take      = ur_valid & urq_wr_ready & clk_en;
  assign urq_wr_valid = ur_valid & clk_en;
  assign ur_held      = ur_valid;

  always_ff @(posedge clk) begin
    if (!q_rst_n) begin
      ur_valid <= 1'b0;
    end else if (decide & take_ur & q_ok) begin
      ur_valid <= 1'b1;
    end else if (ur_take) begin
      ur_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide & take_ur) begin
      urq_wr_hdr <= {c_hdr[63:48], c_hdr[47:40], 8'd0,
                     16'h0000, 3'b001, 1'b0, 12'd4,
                     3'b000, 5'b01010, 1'b0, c_hdr[22:20], 1'b0, c_hdr[18], 4'b0000, c_hdr[13:12], 12'd0};
    end
  end

  // Completion writes go through a two-entry queue
  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   tag;
    logic [2:0]   status;
    logic         poisoned;
    logic         first;
    logic         last;
    logic [3:0]   dw_count;
    logic [6:0]   length;
    logic [7:0]   posted_tag;
    logic         ordered;
  } cpl_write_t;

  cpl_write_t cpl_entry [2];
  cpl_write_t cpl_push_word;
  logic       cpl_push;
  logic       cpl_pop;
  logic       cpl_wr_index;
  logic       cpl_rd_index;
  logic [1:0] cpl_count;
  logic       row_now_last;
  logic [3:0] last_dw;

  assign row_now_last = row_want & row_is_last;
  assign last_dw      = {1'b0, c_len_low == 2'd0, c_len_low};

  always_comb begin
    cpl_push_word            = '0;
    cpl_push_word.tag        = c_hdr[79:72];
    cpl_push_word.length     = c_cpl_length;
    cpl_push_word.status     = c_hdr[47:45];
    cpl_push_word.posted_tag = posted_count;
    cpl_push_word.ordered    = c_ordered;
    cpl_push_word.poisoned   = c_ep;
    if (end_now) begin
      // The final write carries the verdict of the whole TLP
      cpl_push_word.last     = 1'b1;
      cpl_push_word.poisoned = c_ep | malformed;
      if (row_now_last) begin
        cpl_push_word.data     = row_bits;
        cpl_push_word.first    = (rows_done == 5'd0);
        cpl_push_word.dw_count = last_dw;
      end else if (stash_valid) begin
        cpl_push_word.data     = stash_data;
        cpl_push_word.first    = stash_first;
        cpl_push_word.dw_count = last_dw;
      end else begin
        cpl_push_word.first    = ~cpl_pushed;
      end
    end else begin
      cpl_push_word.data     = row_bits;
      cpl_push_word.first    = (rows_done == 5'd0);
      cpl_push_word.dw_count = 4'd4;
    end
  end

  assign cpl_push = go & c_cpl_write & q_ok & (end_now | (row_want & ~row_is_last));
  assign cpl_pop  = cplq_wr_valid & cplq_wr_ready;

  always_ff @(posedge clk) begin
    if (cpl_push) begin
      cpl_entry[cpl_wr_index] <= cpl_push_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!q_rst_n) begin
      cpl_wr_index <= 1'b0;
      cpl_rd_index <= 1'b0;
      cpl_count    <= 2'd0;
      cplq_full    <= 1'b0;
    end else begin
      if (cpl_push) begin
        cpl_wr_index <= ~cpl_wr_index;
      end
      if (cpl_pop) begin
        cpl_rd_index <= ~cpl_rd_index;
      end
      cpl_count <= cpl_count + {1'b0, cpl_push} - {1'b0, cpl_pop};
      cplq_full <= (cpl_count + {1'b0, cpl_push} - {1'b0, cpl_pop}) == 2'd2;
    end
  end

  assign cplq_wr_valid      = (cpl_count != 2'd0) & clk_en;
  assign cplq_wr_data       = cpl_entry[cpl_rd_index].data;
  assign cplq_wr_tag        = cpl_entry[cpl_rd_index].tag;
  assign cplq_wr_status     = cpl_entry[cpl_rd_index].status;
  assign cplq_wr_poisoned   = cpl_entry[cpl_rd_index].poisoned;
  assign cplq_wr_first      = cpl_entry[cpl_rd_index].first;
  assign cplq_wr_last       = cpl_entry[cpl_rd_index].last;
  assign cplq_wr_dw_count   = cpl_entry[cpl_rd_index].dw_count;
  assign cplq_wr_length     = cpl_entry[cpl_rd_index].length;
  assign cplq_wr_posted_tag = cpl_entry[cpl_rd_index].posted_tag;
  assign cplq_wr_ordered    = cpl_entry[cpl_rd_index].ordered;

  assign busy = s1_valid | s2_valid | ur_valid | cr_valid | cr_held | (cpl_count != 2'd0) | (|events);

endmodule
