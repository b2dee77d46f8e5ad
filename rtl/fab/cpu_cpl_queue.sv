// CPU-read completion queue
module cpu_cpl_queue #(
  parameter int CPU_QUEUE_DEPTH = 4
) (
  // Link side, rx region
  input  logic         clk_rx,
  input  logic         clk_tl_free,
  input  logic         tl_rst_n,
  input  logic         fab_rst_tl_n,
  input  logic         rx_clk_en,
  output logic         cplq_wake,
  input  logic         cplq_wr_valid,
  output logic         cplq_wr_ready,
  input  logic [127:0] cplq_wr_data,
  input  logic [7:0]   cplq_wr_tag,
  input  logic [2:0]   cplq_wr_status,
  input  logic         cplq_wr_poisoned,
  input  logic         cplq_wr_first,
  input  logic         cplq_wr_last,
  input  logic [3:0]   cplq_wr_dw_count,
  input  logic [6:0]   cplq_wr_length,
  input  logic [7:0]   cplq_wr_posted_tag,
  input  logic         cplq_wr_ordered,
  output logic         cpl_pend_valid,
  output logic [7:0]   cpl_pend_seq,
  output logic [7:0]   cpl_pend_tag,
  output logic         cpl_pend_ordered,
  input  logic [7:0]   rel_cpl_count,
  input  logic [7:0]   tag_sent,
  input  logic [2:0]   inj_queue,
  input  logic         inj_double,
  input  logic [7:0]   inj_first,
  input  logic [7:0]   inj_second,
  input  logic         inj_toggle_tl,

  // Fabric side
  input  logic         clk_fab,
  input  logic         fab_rst_n,
  input  logic         tl_rst_fab_n,
  input  logic         resv_valid,
  input  logic [2:0]   resv_tag,
  input  logic [3:0]   resv_beats,
  input  logic [5:0]   resv_dw,
  input  logic [7:0]   expire_mask,
  input  logic [7:0]   want_mask,
  input  logic         expire_timer,
  output logic [7:0]   tag_hold,
  output logic [3:0]   free_beats,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [2:0]   cpl_tag,
  output logic [127:0] cpl_data,
  output logic [2:0]   cpl_dw_count,
  output logic         cpl_err,
  output logic         cpl_end,
  output logic         cpl_fail,
  output logic         cpl_lost,
  output logic         tag_idle_valid,
  output logic [2:0]   tag_idle_tag,
  output logic         ev_single,
  output logic         ev_double,
  output logic         ev_unexpected,
  output logic         ev_ur,
  output logic         ev_ca
);

  import natron_pkg::*;

  localparam int DEPTH   = CPU_QUEUE_DEPTH;
  localparam int PW      = $clog2(DEPTH);
  localparam int META_W  = 19;
  localparam int MCHK_W  = 6;
  localparam int DCHK_W  = 9;

  // Meta word: {ends, dw_count, last, first, poisoned, status, tag}
  typedef struct packed {
    logic       ends;
    logic [3:0] dw_count;
    logic       last;
    logic       first;
    logic       poisoned;
    logic [2:0] status;
    logic [7:0] tag;
  } meta_t;

  function automatic logic [PW:0] to_gray(input logic [PW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW:0] from_gray(input logic [PW:0] value);
    logic [PW:0] result;
    result[PW] = value[PW];
    for (int i = PW - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // Storage, written on clk_rx and read on clk_fab behind the published pointer
  logic [127:0]        data_mem  [DEPTH];
  logic [DCHK_W-1:0]   dchk_mem  [DEPTH];
  logic [META_W-1:0]   meta_mem  [DEPTH];
  logic [MCHK_W-1:0]   mchk_mem  [DEPTH];

  // Link-side end

  logic              tl_ok;
  logic [PW:0]       rd_gray_fab_out;
  logic [PW:0]       wr_ptr;
  logic [PW:0]       pub_ptr;
  logic [PW:0]       pub_step;
  logic [PW:0]       pub_gray;
  logic [PW:0]       rd_gray_tl;
  logic [PW:0]       rd_seen;
  logic [7:0]        pend_seq;
  logic              dropping;
  logic              ends_held;
  logic              idle_tail;
  logic [DEPTH-1:0]  tl_last;
  logic [7:0]        tl_posted_tag [DEPTH];
  logic [DEPTH-1:0]  tl_ordered;
  logic              inj_seen;
  logic              inj_armed;
  logic              inj_two;
  logic [7:0]        inj_first_q;
  logic [7:0]        inj_second_q;

  logic              queue_full;
  logic              take_beat;
  logic              write_beat;
  logic              drop_now;
  logic              drop_first;
  logic              tlp_found;
  logic [PW:0]       tlp_end;
  logic [PW:0]       unpublished;
  logic              publish;
  logic              inj_request;
  logic [255:0]      inj_columns;
  logic [161:0]      inj_mask;
  logic [DCHK_W-1:0] wr_dchk;
  logic [META_W-1:0] wr_meta;
  logic [MCHK_W-1:0] wr_mchk;
  logic              tl_busy;

  assign tl_ok = tl_rst_n & fab_rst_tl_n;

  natron_sync #(.WIDTH(PW + 1)) u_rd_sync (
    .clk   (clk_rx),
    .rst_n (tl_ok),
    .d     (rd_gray_fab_out),
    .q     (rd_gray_tl)
  );

  assign rd_seen    = from_gray(rd_gray_tl);
  assign queue_full = ((wr_ptr - rd_seen) == (PW + 1)'(DEPTH));

  // Tag table of the link end
  // A completion is judged whole at its first beat against the request that its tag names at that moment, so a
  // wrong one never takes a slot that a reservation counts on. A tag opens when the framer sends its request, and
  // this end then loads the reserved DW count. The fabric end holds the tag owed while the read is live, and this
  // end admits completions only while it sees the tag owed. When the flag falls, or when a request leaves after
  // its read has ended, the tag is late, and its late completions are dropped here and reported back once they are
  // done. The flag is passed back once no completion of the tag is being written, so that the fabric end can then
  // take the count of beats written. Only a link-side reset clears the table, because the partner still answers the reads that a
  // fabric reset leaves held.
  logic [7:0]        tag_owed;
  logic [5:0]        tag_dw      [8];
  logic [7:0]        owed_sync;
  logic [7:0]        owed_seen;
  logic [7:0]        open_seen;
  logic [7:0]        tag_open;
  logic [7:0]        tag_late;
  logic [5:0]        tag_left    [8];
  logic [7:0]        late_done;
  logic [PW:0]       tag_written [8];
  logic [2:0]        tl_tag      [DEPTH];
  logic              writing;
  logic [2:0]        writing_tag;
  logic [2:0]        wr_tag;
  logic [5:0]        left_now;
  logic              tag_known;
  logic              late;
  logic              admit;
  logic              ends_now;

  natron_sync #(.WIDTH(8)) u_tag_sync (
    .clk   (clk_tl_free),
    .rst_n (tl_rst_n),
    .d     (tag_owed),
    .q     (owed_sync)
  );

  assign wr_tag    = cplq_wr_tag[2:0];
  assign left_now  = tag_left[wr_tag];
  assign tag_known = cplq_wr_tag[7:3] == 5'd0;
  assign late      = tag_known & tag_late[wr_tag];
  assign admit     = tag_known & tag_open[wr_tag] & owed_seen[wr_tag] & (cplq_wr_length <= {1'b0, left_now});
  assign ends_now  = (cplq_wr_status != 3'd0) | (cplq_wr_length >= {1'b0, left_now});

  // Drop every beat of a completion that the judge refuses
  assign drop_now      = cplq_wr_first ? ~admit : dropping;
  assign cplq_wr_ready = tl_ok & (drop_now | ~queue_full);
  assign take_beat     = cplq_wr_valid & cplq_wr_ready;
  assign write_beat    = take_beat & ~drop_now;
  assign drop_first    = take_beat & cplq_wr_first & ~admit;

  always_ff @(posedge clk_rx) begin
    if (!tl_ok) begin
      dropping <= 1'b0;
      writing  <= 1'b0;
      for (int t = 0; t < 8; t++) begin
        tag_written[t] <= '0;
      end
    end else begin
      if (take_beat) begin
        dropping <= drop_now & ~cplq_wr_last;
      end

      // Count the beats written for each tag
      if (write_beat) begin
        writing                 <= ~cplq_wr_last;
        writing_tag             <= wr_tag;
        tag_written[wr_tag]     <= tag_written[wr_tag] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (!tl_rst_n) begin
      open_seen <= '0;
      owed_seen <= '0;
      tag_open  <= '0;
      tag_late  <= '0;
      late_done <= '0;
    end else begin
      // Follow the owed flags, but not for a tag whose completion is being written
      for (int t = 0; t < 8; t++) begin
        if (!((writing && writing_tag == 3'(t)) || (write_beat && !cplq_wr_last && wr_tag == 3'(t)))) begin
          owed_seen[t] <= owed_sync[t];
          if (owed_seen[t] && !owed_sync[t]) begin
            tag_open[t] <= 1'b0;
            tag_late[t] <= tag_open[t];
          end
        end
      end

      // Take the completion's data off what its request still expects
      if (take_beat && cplq_wr_first && (admit || late)) begin
        tag_left[wr_tag] <= left_now - cplq_wr_length[5:0];
        ends_held        <= ends_now;
        if (ends_now) begin
          tag_open[wr_tag] <= 1'b0;
          tag_late[wr_tag] <= 1'b0;
        end
        if (late && ends_now) begin
          late_done[wr_tag] <= ~late_done[wr_tag];
        end
      end

      // Open each tag whose request has left
      // The owed flag rises at the reservation, several cycles ahead of the request on dl_tx.
      open_seen <= tag_sent;
      for (int t = 0; t < 8; t++) begin
        if (tag_sent[t] != open_seen[t]) begin
          tag_open[t] <= owed_sync[t];
          tag_late[t] <= ~owed_sync[t];
          tag_left[t] <= tag_dw[t];
        end
      end
    end
  end

  // Encode data and meta
  natron_ecc_enc #(.DATA_W(128), .CHECK_W(DCHK_W)) u_data_enc (
    .data  (cplq_wr_data),
    .check (wr_dchk)
  );

  assign wr_meta = {cplq_wr_first ? ends_now : ends_held, cplq_wr_dw_count, cplq_wr_last, cplq_wr_first,
                    cplq_wr_poisoned, cplq_wr_status, cplq_wr_tag};

  natron_ecc_enc #(.DATA_W(META_W), .CHECK_W(MCHK_W)) u_meta_enc (
    .data  (wr_meta),
    .check (wr_mchk)
  );

  // Arm an injection on each toggle change that names this queue
  assign inj_request = (inj_toggle_tl != inj_seen) & (inj_queue == ECCQ_CPU_CPL);
  assign inj_columns = natron_ecc_pkg::inject_mask(inj_first_q, inj_second_q, inj_two);
  assign inj_mask    = inj_columns[161:0] & {162{inj_armed}};

  // Take the columns with the arm, because the register is on fab_clk
  always_ff @(posedge clk_rx) begin
    if (inj_request) begin
      inj_first_q  <= inj_first;
      inj_second_q <= inj_second;
    end
  end

  // Find the end of the oldest unpublished completion
  assign unpublished = wr_ptr - pub_ptr;

  always_comb begin
    tlp_found = 1'b0;
    tlp_end   = pub_ptr;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if ((PW + 1)'(i) < unpublished && tl_last[PW'(pub_ptr[PW-1:0] + PW'(i))]) begin
        tlp_found = 1'b1;
        tlp_end   = pub_ptr + (PW + 1)'(i);
      end
    end
  end

  // Publish once the engine's release count has passed the oldest sequence number
  assign publish = tlp_found & (rel_cpl_count != pend_seq);

  // The release index follows the engine's count, which a fabric reset leaves as it is
  always_ff @(posedge clk_rx) begin
    if (!tl_ok) begin
      wr_ptr    <= '0;
      pub_ptr   <= '0;
      pub_step  <= '0;
      pub_gray  <= '0;
      pend_seq  <= rel_cpl_count;
      idle_tail <= 1'b1;
      tl_last   <= '0;
      inj_seen  <= inj_toggle_tl;
      inj_armed <= 1'b0;
      inj_two   <= 1'b0;
    end else begin
      pub_gray  <= to_gray(pub_step);
      idle_tail <= tl_busy;
      inj_seen  <= inj_toggle_tl;

      // Step the crossing pointer one entry a cycle, because a Gray count is only safe when it steps by one
      if (pub_step != pub_ptr) begin
        pub_step <= pub_step + 1'b1;
      end

      if (inj_request) begin
        inj_armed <= 1'b1;
        inj_two   <= inj_double;
      end else if (write_beat) begin
        inj_armed <= 1'b0;
      end

      if (write_beat) begin
        wr_ptr                  <= wr_ptr + 1'b1;
        tl_last[wr_ptr[PW-1:0]] <= cplq_wr_last;
      end

      if (publish) begin
        pub_ptr  <= tlp_end + 1'b1;
        pend_seq <= pend_seq + 1'b1;
      end
    end
  end

  // Check that the crossing pointer steps by at most one
  // The check starts at the first reset, because a start from random values holds any pointer before it. Its
  // flag changes only in an assertion action, so synthesis drops it with the assertions.
  bit step_check_on;

  always_ff @(posedge clk_rx) begin
    if (!tl_ok) begin
      assert (step_check_on) else step_check_on <= 1'b1;
    end else begin
      assert (!step_check_on || $countones(pub_gray ^ to_gray(pub_step)) <= 1)
        else $error("cpu_cpl_queue: the publish pointer stepped by more than one");
    end
  end

  always_ff @(posedge clk_rx) begin
    if (write_beat) begin
      data_mem[wr_ptr[PW-1:0]]      <= cplq_wr_data ^ inj_mask[127:0];
      dchk_mem[wr_ptr[PW-1:0]]      <= wr_dchk ^ inj_mask[136:128];
      meta_mem[wr_ptr[PW-1:0]]      <= wr_meta ^ inj_mask[155:137];
      mchk_mem[wr_ptr[PW-1:0]]      <= wr_mchk ^ inj_mask[161:156];
      tl_posted_tag[wr_ptr[PW-1:0]] <= cplq_wr_posted_tag;
      tl_tag[wr_ptr[PW-1:0]]        <= wr_tag;
      tl_ordered[wr_ptr[PW-1:0]]    <= cplq_wr_ordered;
    end
  end

  // Keep the region clocked while entries wait, the read pointer can still move or a tag is to be updated
  // The framer's toggles come from another regional gate of the same clock, and they hold until taken.
  assign tl_busy   = (wr_ptr != rd_seen) | (pub_step != pub_ptr) | dropping | cplq_wr_valid | (tag_sent != open_seen)
                   | (owed_sync != owed_seen);
  assign cplq_wake = ~tl_ok | tl_busy | idle_tail;

  assign cpl_pend_valid   = tlp_found & tl_ok & rx_clk_en;
  assign cpl_pend_seq     = pend_seq;
  assign cpl_pend_tag     = tl_posted_tag[pub_ptr[PW-1:0]];
  assign cpl_pend_ordered = tl_ordered[pub_ptr[PW-1:0]];

  // Fabric end

  localparam logic [1:0] TAG_IDLE  = 2'd0;
  localparam logic [1:0] TAG_LIVE  = 2'd1;
  localparam logic [1:0] TAG_DRAIN = 2'd2;
  localparam logic [1:0] TAG_LATE  = 2'd3;

  localparam logic [2:0] ST_PICK   = 3'd0;
  localparam logic [2:0] ST_READ   = 3'd1;
  localparam logic [2:0] ST_DECODE = 3'd2;
  localparam logic [2:0] ST_PROC   = 3'd3;
  localparam logic [2:0] ST_OUT    = 3'd4;

  logic               fab_ok;
  logic [PW:0]        pub_gray_fab;
  logic [PW:0]        pub_seen;
  logic [PW:0]        pub_vis;
  logic [PW:0]        rd_ptr;
  logic [DEPTH-1:0]   consumed;
  logic [DEPTH-1:0]   charged;
  meta_t              meta_q     [DEPTH];
  logic [DEPTH-1:0]   meta_single;
  logic [DEPTH-1:0]   meta_double;
  logic [DEPTH-1:0]   meta_take;
  logic [1:0]         tag_state  [8];
  logic [3:0]         beats_left [8];
  logic [PW:0]        tag_processed [8];
  logic [PW:0]        tag_unread    [8];
  logic [7:0]         ack_sync;
  logic [2:0]         cur_count_tag;
  logic               late_logged;
  logic [7:0]         tag_timed_out;
  logic               handed;
  logic               expiring;
  logic               out_lost;
  logic               drop_logged;
  logic [2:0]         state;
  logic [PW-1:0]      sel;
  logic [127:0]       raw_data;
  logic [DCHK_W-1:0]  raw_check;
  meta_t              cur_meta;
  logic               cur_meta_single;
  logic               cur_meta_double;
  logic [127:0]       fixed_data;
  logic [127:0]       cur_data_fixed;
  logic               data_single;
  logic               data_double;
  logic               cur_data_single;
  logic               cur_data_double;

  logic               pick_found;
  logic [PW-1:0]      pick_slot;
  logic [PW:0]        visible;
  logic               free_slot;
  logic [5:0]         committed;
  logic [2:0]         ptag;
  logic [1:0]         pstate;
  logic               proc_fail;
  logic               proc_end;
  logic [7:0]         done_sync;
  logic [7:0]         done_seen;
  logic               done_found;
  logic [2:0]         done_tag;
  logic               done_take;

  assign fab_ok = fab_rst_n & tl_rst_fab_n;

  natron_sync #(.WIDTH(PW + 1)) u_pub_sync (
    .clk   (clk_fab),
    .rst_n (fab_ok),
    .d     (pub_gray),
    .q     (pub_gray_fab)
  );

  assign pub_seen = from_gray(pub_gray_fab);

  // Log a refused completion once
  natron_pulse_sync u_unexpected_sync (
    .src_clk   (clk_rx),
    .src_rst_n (tl_ok),
    .src_pulse (drop_first),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_ok),
    .dst_pulse (drop_logged)
  );

  // Log also a completion that the link end admitted but that is processed after its read has ended
  assign ev_unexpected = drop_logged | late_logged;

  // Decode each slot's meta word a cycle before the slot becomes visible
  for (genvar s = 0; s < DEPTH; s++) begin : g_meta
    logic [META_W-1:0] meta_fixed;
    logic              single_err;
    logic              double_err;
    logic [PW-1:0]     offset;

    natron_ecc_dec #(.DATA_W(META_W), .CHECK_W(MCHK_W)) u_meta_dec (
      .data       (meta_mem[s]),
      .check      (mchk_mem[s]),
      .data_out   (meta_fixed),
      .single_err (single_err),
      .double_err (double_err)
    );

    // Take the slot on the cycle that the synchronized publish pointer first covers it
    assign offset       = PW'(s) - pub_vis[PW-1:0];
    assign meta_take[s] = {1'b0, offset} < (pub_seen - pub_vis);

    always_ff @(posedge clk_fab) begin
      if (meta_take[s]) begin
        meta_q[s]      <= meta_fixed;
        meta_single[s] <= single_err;
        meta_double[s] <= double_err;
      end
    end
  end

  // Pick the oldest visible beat that is wanted or must be thrown away
  assign visible = pub_vis - rd_ptr;

  always_comb begin
    pick_found = 1'b0;
    pick_slot  = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      logic [PW-1:0] slot;
      logic [7:0]    tag;
      logic          live;
      slot = rd_ptr[PW-1:0] + PW'(i);
      tag  = meta_q[slot].tag;
      live = tag_state[tag[2:0]] == TAG_LIVE;
      if ((PW + 1)'(i) < visible && !consumed[slot] &&
          (meta_double[slot] || !live || want_mask[tag[2:0]])) begin
        pick_found = 1'b1;
        pick_slot  = slot;
      end
    end
  end

  // Free consumed slots in order while the picker is idle
  assign free_slot = (state == ST_PICK) & (rd_ptr != pub_vis) & consumed[rd_ptr[PW-1:0]];

  // Correct the selected beat
  natron_ecc_dec #(.DATA_W(128), .CHECK_W(DCHK_W)) u_data_dec (
    .data       (raw_data),
    .check      (raw_check),
    .data_out   (fixed_data),
    .single_err (data_single),
    .double_err (data_double)
  );

  // Hand the beat to its read, which the link end has already matched it with
  // A beat processed as its read times out is late, and so is one handed over just then, because the read
  // side then fails the read
  assign ptag      = cur_meta.tag[2:0];
  assign expiring  = expire_mask[ptag] & (tag_state[ptag] == TAG_LIVE);
  assign pstate    = cur_meta_double ? TAG_IDLE : (expiring ? TAG_LATE : tag_state[ptag]);
  assign out_lost  = ((state == ST_OUT) | handed) & cur_meta.first & expire_mask[cpl_tag] & expire_timer;
  assign proc_fail = cur_meta.status != 3'd0;
  assign proc_end  = ~proc_fail & cur_meta.last & cur_meta.ends;

  always_ff @(posedge clk_fab) begin
    if (!fab_ok) begin
      pub_vis   <= '0;
      rd_ptr    <= '0;
      rd_gray_fab_out <= '0;
      consumed  <= '0;
      charged   <= '0;
      state     <= ST_PICK;
      sel       <= '0;
      cpl_valid <= 1'b0;
      tag_idle_valid <= 1'b0;
      tag_owed  <= '0;
      ev_single <= 1'b0;
      ev_double <= 1'b0;
      ev_ur     <= 1'b0;
      ev_ca     <= 1'b0;
      cpl_lost  <= 1'b0;
      late_logged <= 1'b0;
      handed    <= 1'b0;
      // Keep a tag that may still be owed a completion late across a fabric reset, as the tag table does, with its
      // space until the link end has passed the fall of its owed flag back
      for (int t = 0; t < 8; t++) begin
        if (tl_rst_fab_n && (tag_state[t] == TAG_LIVE || tag_state[t] == TAG_LATE)) begin
          tag_state[t] <= TAG_LATE;
        end else begin
          tag_state[t]  <= TAG_IDLE;
          beats_left[t] <= '0;
        end
        tag_processed[t] <= '0;
      end
      tag_timed_out <= '0;
    end else begin
      pub_vis         <= pub_seen;
      rd_gray_fab_out <= to_gray(rd_ptr);
      tag_idle_valid  <= 1'b0;
      ev_single       <= 1'b0;
      ev_double       <= 1'b0;
      ev_ur           <= 1'b0;
      ev_ca           <= 1'b0;
      cpl_lost        <= 1'b0;
      late_logged     <= out_lost;
      handed          <= cpl_valid & cpl_ready;

      if (free_slot) begin
        consumed[rd_ptr[PW-1:0]] <= 1'b0;
        charged[rd_ptr[PW-1:0]]  <= 1'b0;
        rd_ptr <= rd_ptr + 1'b1;
      end

      case (state)
        ST_PICK: begin
          if (pick_found && !free_slot) begin
            sel   <= pick_slot;
            state <= ST_READ;
          end
        end

        ST_READ: begin
          consumed[sel] <= 1'b1;
          state         <= ST_DECODE;
        end

        ST_DECODE: begin
          state <= ST_PROC;
        end

        ST_PROC: begin
          ev_single <= cur_meta_single | cur_data_single;
          ev_double <= cur_meta_double | cur_data_double;
          state     <= ST_PICK;

          // A beat whose meta word is lost may belong to any read, so every read waiting for data is failed
          cpl_lost  <= cur_meta_double;

          // Move the beat from its tag's count to its slot, in every state, by the tag copy kept beside the meta word
          if (beats_left[cur_count_tag] != 4'd0) begin
            beats_left[cur_count_tag] <= beats_left[cur_count_tag] - 1'b1;
            charged[sel]              <= 1'b1;
          end
          tag_processed[cur_count_tag] <= tag_processed[cur_count_tag] + 1'b1;

          case (pstate)
            TAG_LIVE: begin
              cpl_tag       <= ptag;
              cpl_data      <= cur_data_fixed;
              cpl_dw_count  <= cur_meta.dw_count[2:0];
              cpl_err       <= cur_meta.poisoned | cur_data_double;
              cpl_end       <= proc_end;
              cpl_fail      <= proc_fail;
              cpl_valid     <= 1'b1;
              state         <= ST_OUT;
              ev_ur         <= cur_meta.first & (cur_meta.status == 3'b001);
              ev_ca         <= cur_meta.first & (cur_meta.status == 3'b100);
              if (proc_fail || proc_end) begin
                if (cur_meta.last) begin
                  beats_left[ptag] <= '0;
                end
                tag_state[ptag]  <= cur_meta.last ? TAG_IDLE : TAG_DRAIN;
                tag_idle_valid   <= cur_meta.last;
                tag_idle_tag     <= ptag;
              end
            end

            TAG_DRAIN: begin
              if (cur_meta.last) begin
                tag_state[ptag] <= TAG_IDLE;
                tag_idle_valid  <= 1'b1;
                tag_idle_tag    <= ptag;
              end
            end

            // Drop what arrived before the read ended, and free a late tag only once its last completion is
            // gone, so that the rest of a split completion cannot become data of the tag's next read
            TAG_LATE: begin
              late_logged <= cur_meta.first & (tag_timed_out[ptag] | (expiring & expire_timer));
              if (cur_meta.last && (proc_fail || cur_meta.ends)) begin
                tag_state[ptag] <= TAG_IDLE;
                tag_idle_valid  <= 1'b1;
                tag_idle_tag    <= ptag;
              end
            end

            default: begin
            end
          endcase
        end

        ST_OUT: begin
          if (cpl_ready) begin
            cpl_valid <= 1'b0;
            state     <= ST_PICK;
          end
        end

        default: begin
          state <= ST_PICK;
        end
      endcase

      // Free a late tag whose last completion the link end has dropped
      if (done_take && tag_state[done_tag] == TAG_LATE) begin
        tag_state[done_tag] <= TAG_IDLE;
        tag_idle_valid      <= 1'b1;
        tag_idle_tag        <= done_tag;
      end

      // Report no idle tag that a new reservation takes in the same cycle
      if (state == ST_PROC && resv_valid && resv_tag == ptag) begin
        tag_idle_valid <= 1'b0;
      end

      // A timeout or a link failure turns a live tag late, and its space stays counted until the link end has
      // stopped writing the tag
      // A completion that the link end took for a read that then timed out is logged when it is processed, but
      // one taken before a link failure matched its read.
      for (int t = 0; t < 8; t++) begin
        if (expire_mask[t] && tag_state[t] == TAG_LIVE) begin
          tag_state[t]     <= TAG_LATE;
          tag_timed_out[t] <= expire_timer;
        end
      end

      // Count exactly the beats still in the queue for a tag that the link end no longer writes
      for (int t = 0; t < 8; t++) begin
        if (tag_state[t] != TAG_LIVE && !tag_owed[t] && !ack_sync[t]) begin
          beats_left[t] <= 4'(tag_unread[t]);
        end
      end

      // A new reservation overrides whatever the tag held
      if (resv_valid) begin
        tag_state[resv_tag]     <= TAG_LIVE;
        beats_left[resv_tag]    <= resv_beats;
        tag_timed_out[resv_tag] <= 1'b0;
      end

      // Owe a tag while its read is live, and until the link end has seen that
      for (int t = 0; t < 8; t++) begin
        tag_owed[t] <= (tag_state[t] == TAG_LIVE) | (tag_owed[t] & ~ack_sync[t]);
      end
    end
  end

  // Keep a tag from a new reservation until the link end has stopped writing it and its beats are processed
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      tag_hold[t]   = tag_owed[t] | ack_sync[t] | (beats_left[t] != 4'd0);
      tag_unread[t] = tag_written[t] - tag_processed[t];
    end
  end

  // Take back the owed flags as the link end has seen them, and the late tags it reports done, one a cycle
  // Both ends keep these across a fabric reset, as the tag table does.
  natron_sync #(.WIDTH(16)) u_done_sync (
    .clk   (clk_fab),
    .rst_n (tl_rst_fab_n),
    .d     ({owed_seen, late_done}),
    .q     ({ack_sync, done_sync})
  );

  always_comb begin
    done_found = 1'b0;
    done_tag   = '0;
    for (int t = 7; t >= 0; t--) begin
      if (done_sync[t] != done_seen[t]) begin
        done_found = 1'b1;
        done_tag   = 3'(t);
      end
    end
  end

  assign done_take = fab_ok & done_found & (state != ST_PROC) & ~(resv_valid & (resv_tag == done_tag));

  always_ff @(posedge clk_fab) begin
    if (!tl_rst_fab_n) begin
      done_seen <= '0;
    end else begin
      if (done_take) begin
        done_seen[done_tag] <= done_sync[done_tag];
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (resv_valid) begin
      tag_dw[resv_tag] <= resv_dw;
    end
  end

  // Read and decode stages of the selected beat

  always_ff @(posedge clk_fab) begin
    if (state == ST_READ) begin
      raw_data        <= data_mem[sel];
      raw_check       <= dchk_mem[sel];
      cur_meta        <= meta_q[sel];
      cur_meta_single <= meta_single[sel];
      cur_meta_double <= meta_double[sel];
      cur_count_tag   <= tl_tag[sel];
    end
    if (state == ST_DECODE) begin
      cur_data_fixed  <= fixed_data;
      cur_data_single <= data_single;
      cur_data_double <= data_double;
    end
  end

  // Space left for new reservations
  always_comb begin
    committed = '0;
    for (int t = 0; t < 8; t++) begin
      committed = committed + {2'b00, beats_left[t]};
    end
    for (int s = 0; s < DEPTH; s++) begin
      committed = committed + {5'd0, charged[s]};
    end
  end

  assign free_beats = (committed >= 6'(DEPTH)) ? 4'd0 : 4'(6'(DEPTH) - committed);

endmodule
