// Ordering and credit engine
module oce
  import natron_pkg::*;
  import bundle_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  logic     enable,
  input  oce_in_t  oce_in,
  output oce_out_t oce_out,
  output logic     busy
);

  // Transmit state
  logic [3:0][7:0]  class_count;
  logic [3:0][7:0]  class_count_prev;
  logic [7:0]       posted_picked;
  logic [7:0]       np_met_ahead;
  logic [2:0][7:0]  consumed_hdr;
  logic [2:0][11:0] consumed_data;
  logic [3:0]       rr_after;
  oce_out_t         decision;

  // Give-back state
  logic [3:0][1:0]  head_index_seen;
  logic [7:0][4:0]  head_credits_seen;
  logic [7:0]       head_void_seen;
  logic [3:0][1:0]  uncharged;
  logic             fab_reset_seen;
  logic             give_back;
  logic [2:0][7:0]  consumed_hdr_kept;
  logic [2:0][11:0] consumed_data_kept;

  tx_head_t [7:0]   heads;
  logic [3:0]       turn_first;
  logic [3:0]       turn_second;
  logic [7:0]       slot_turn;
  logic [2:0][7:0]  hdr_room;
  logic [2:0]       hdr_ok;
  logic [2:0][11:0] data_avail;
  logic [7:0][11:0] data_sum;
  logic [7:0]       data_ok;
  logic [7:0]       order_ok;
  logic [7:0]       np_met;
  logic [1:0][7:0]  mark_gap;
  logic [1:0]       mark_ahead;
  logic             mark_load;
  logic [7:0]       slot_void;
  logic [7:0]       slot_drop;
  logic [7:0]       slot_ready;
  logic [3:0]       class_ready;
  logic             link_lost;
  logic             pick_allowed;
  logic [3:0]       eligible;
  logic [3:0]       eligible_after;
  logic [3:0]       grant;
  logic             pick_valid;
  logic [1:0]       pick_class;
  logic [7:0]       slot_grant;
  logic [2:0]       type_taken;
  logic [2:0][11:0] data_chosen;
  logic             posted_entry_done;
  logic [7:2]       order_seen;
  logic [7:0]       order_kept;
  logic [3:2]       second_far;
  logic             posted_hold;

  assign heads = oce_in.tx_heads;

  // Find the candidate head of each class
  // Slot 2c holds head number tx_head_seq[c] and slot 2c+1 the one after it. The count minus one is kept
  // in its own register so that both matches are plain compares.
  for (genvar c = 0; c < 4; c++) begin : g_class
    assign turn_first[c]      = class_count[c] == oce_in.tx_head_seq[8*c +: 8];
    assign turn_second[c]     = class_count_prev[c] == oce_in.tx_head_seq[8*c +: 8];
    assign slot_turn[2*c]     = turn_first[c];
    assign slot_turn[2*c + 1] = turn_second[c];
    assign class_ready[c]     = (turn_first[c] & slot_ready[2*c]) | (turn_second[c] & slot_ready[2*c + 1]);
  end

  // Check header credits, one per TLP
  // limit - (consumed + 1) is limit + ~consumed.
  for (genvar t = 0; t < 3; t++) begin : g_type
    assign hdr_room[t]   = oce_in.limit_hdr[t] + ~consumed_hdr[t];
    assign hdr_ok[t]     = oce_in.infinite_hdr[t] | (hdr_room[t] <= 8'd128);
  end

  // Subtract consumed from limit for data, with the upper half ready for either borrow
  // This subtraction starts the longest path of the pick, so it is split by hand into a carry-select form.
  for (genvar t = 0; t < 3; t++) begin : g_avail
    logic [6:0] low;
    logic [5:0] high;
    logic [5:0] high_borrow;

    assign low         = {1'b0, oce_in.limit_data[t][5:0]} - {1'b0, consumed_data[t][5:0]};
    assign high        = oce_in.limit_data[t][11:6] - consumed_data[t][11:6];
    assign high_borrow = oce_in.limit_data[t][11:6] + ~consumed_data[t][11:6];
    assign data_avail[t] = {low[6] ? high_borrow : high, low[5:0]};
  end

  // Check data credits and ordering for every head slot
  // A head needs at most 31 data credits, so (avail - need) mod 4096 <= 2048 reduces to avail in
  // [need, need + 2048], which takes only 5-bit compares after the one subtraction per type.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    localparam int TYPE = class_type(s / 2);

    logic [11:0] avail;
    logic [4:0]  need;

    assign avail       = data_avail[TYPE];
    assign need        = heads[s].data_credits;
    assign data_sum[s] = consumed_data[TYPE] + 12'(need);
    assign data_ok[s]  = oce_in.infinite_data[TYPE]
                       | (~avail[11] & ((avail[10:5] != 6'd0) | (avail[4:0] >= need)))
                       | ((avail[11:5] == 7'b1000000) & (avail[4:0] <= need));

    // Hold an ordered head until every posted entry enqueued before it is picked
    // A posted head marked ordered stands for a dropped MMIO entry. It sends nothing and spends no
    // credit, and is picked only so that the entry is counted. A dropped head of any class was queued
    // before the link went down, or cannot be sent, and is picked as a discard.
    if (s / 2 == int'(CLASS_P)) begin : g_posted
      assign order_ok[s]  = 1'b1;
      assign slot_void[s] = heads[s].ordered | heads[s].drop;
      assign slot_drop[s] = heads[s].drop;
    end else begin : g_ordered
      logic [7:0] posted_gap;

      assign posted_gap   = posted_picked - heads[s].posted_tag;
      assign order_ok[s]  = ~heads[s].ordered | ~posted_gap[7] | order_kept[s] | np_met[s];
      assign slot_void[s] = heads[s].drop;
      assign slot_drop[s] = heads[s].drop;
    end

    // Skip the credit check while the link is lost, because every pick then is a discard
    // A dropped head sends nothing, so it also skips the ordering check and cannot wait behind a blocked write.
    assign slot_ready[s] = heads[s].valid
                         & (slot_drop[s] | (order_ok[s] & (slot_void[s] | link_lost | (hdr_ok[TYPE] & data_ok[s]))));
  end

  // Keep the ordering that a head has met until it starts
  // The posted count wraps, so a head that waits for credit while 128 later entries are picked would read as
  // not passed again. A head keeps its mark when the head before it starts and it moves to the first slot.
  assign order_kept[1:0] = '0;

  for (genvar c = 1; c < 4; c++) begin : g_order_kept
    logic [1:0] started;

    assign started             = oce_in.tx_head_seq[8*c +: 2] - head_index_seen[c];
    assign order_kept[2*c]     = (started == 2'd0) ? order_seen[2*c] : (started == 2'd1) & order_seen[2*c + 1];
    assign order_kept[2*c + 1] = (started == 2'd0) & order_seen[2*c + 1];
  end

  // Find a second completion head whose stamp the posted count is about to leave behind by half its range
  // The entries queued behind it are compared only once they are heads, and their stamps are no older.
  for (genvar c = 2; c < 4; c++) begin : g_second_far
    logic [7:0] second_gap;

    assign second_gap    = posted_picked - heads[2*c + 1].posted_tag;
    assign second_far[c] = heads[2*c + 1].valid & (second_gap[7:4] == 4'b0111);
  end

  // Hold posted picks at 112 entries past such a stamp
  // The margin covers the picks made while an entry moves up from its queue to the heads. Non-posted
  // requests need no hold, because the marks of the posted entries cover those behind the heads.
  assign posted_hold = |second_far;

  // Mark the non-posted heads whose ordering the posted picks have met
  // np_met_ahead counts from the candidate, so the second slot needs two while the first is not yet picked.
  assign np_met[1:0] = '0;
  assign np_met[2]   = np_met_ahead != 8'd0;
  assign np_met[3]   = turn_first[CLASS_NP] ? (np_met_ahead[7:1] != 7'd0) : (np_met_ahead != 8'd0);
  assign np_met[7:4] = '0;

  // Fence off the marks of the MMIO entries that a dropped request has passed
  // A dropped head is picked without its ordering, so it can pass entries that still wait, and their marks then
  // lie behind the candidate. After 128 such picks they would read as ahead, so no mark loads until every entry
  // stamped before the last such request has been picked.
  logic       np_fence_valid;
  logic [7:0] np_fence;
  logic [3:2] np_passed;
  logic       fence_set;
  logic       fence_reached;

  assign np_passed     = slot_grant[3:2] & slot_drop[3:2] & ~order_ok[3:2];
  assign fence_set     = |np_passed;
  assign fence_reached = posted_entry_done & ((posted_picked + 8'd1) == np_fence);

  // Compare the non-posted mark of each posted head with the non-posted candidate
  for (genvar s = 0; s < 2; s++) begin : g_mark
    assign mark_gap[s]   = oce_in.posted_marks[s] - class_count[CLASS_NP];
    assign mark_ahead[s] = slot_grant[s] & heads[s].posted_tag[0] & ~slot_void[s] & ~np_fence_valid
                         & ~mark_gap[s][7] & (mark_gap[s] > np_met_ahead);
  end

  assign mark_load = |mark_ahead;

  // Discard instead of sending from the fall of the link until it is up again
  // The held fall event counts as well, because a gated primary can miss a short drop of link_up.
  assign link_lost = ~oce_in.link_up | oce_in.link_down;

  // Pick nothing while the transmit queues are in reset or credits are being given back
  assign pick_allowed = ~oce_in.fab_reset & ~give_back;
  assign eligible     = class_ready & {3'b111, ~posted_hold} & {4{pick_allowed}};

  // Grant round robin, starting at the class after the last pick
  // rr_after marks the classes above the last pick. The lowest eligible class among them wins, otherwise the
  // lowest eligible class of all, so the order P, NP, CPL, UR is rotated to start after the last grant.
  function automatic logic [3:0] any_below(input logic [3:0] request);
    return {request[2] | request[1] | request[0], request[1] | request[0], request[0], 1'b0};
  endfunction

  assign eligible_after = eligible & rr_after;
  assign grant          = (|eligible_after) ? eligible_after & ~any_below(eligible_after)
                                            : eligible & ~any_below(eligible);

  assign pick_valid = |grant;
  assign pick_class = {grant[3] | grant[2], grant[3] | grant[1]};
  assign slot_grant = {{2{grant[3]}}, {2{grant[2]}}, {2{grant[1]}}, {2{grant[0]}}} & slot_turn;

  // Select the new consumed data count of each type
  always_comb begin
    for (int t = 0; t < 3; t++) begin
      type_taken[t]  = 1'b0;
      data_chosen[t] = '0;
      for (int s = 0; s < 8; s++) begin
        if (class_type(s / 2) == t) begin
          type_taken[t]  = type_taken[t] | (slot_grant[s] & ~slot_void[s]);
          data_chosen[t] = data_chosen[t] | ({12{slot_grant[s]}} & data_sum[s]);
        end
      end
      type_taken[t] = type_taken[t] & ~link_lost;
    end
  end

  // Count a posted entry when its last TLP is picked
  assign posted_entry_done = (slot_grant[0] & heads[0].posted_tag[0]) | (slot_grant[1] & heads[1].posted_tag[0]);

  // Count the picks of each class that have not started
  // A class never has more than two, so the low two bits of each count are enough. The picks made before
  // the link came up last are the oldest of them, and either spent no credit or had it cleared.
  logic [3:0][1:0] waiting_now;
  logic [3:0][1:0] waiting_seen;
  logic [7:0]      slot_discarded;

  for (genvar c = 0; c < 4; c++) begin : g_waiting
    assign waiting_now[c]  = class_count[c][1:0] - oce_in.tx_head_seq[8*c +: 2];
    assign waiting_seen[c] = class_count[c][1:0] - head_index_seen[c];

    // Mark the picks that a fabric reset discards with their credits still consumed
    assign slot_discarded[2*c]     = (waiting_seen[c] != 2'd0) & (uncharged[c] == 2'd0);
    assign slot_discarded[2*c + 1] = waiting_seen[c][1] & (uncharged[c] != 2'd2);
  end

  // Add up the credits to give back for each type
  logic [2:0][2:0] return_hdr;
  logic [2:0][6:0] return_data;

  always_comb begin
    for (int t = 0; t < 3; t++) begin
      return_hdr[t]  = '0;
      return_data[t] = '0;
      for (int s = 0; s < 8; s++) begin
        if (class_type(s / 2) == t && slot_discarded[s] && !head_void_seen[s]) begin
          return_hdr[t]  = return_hdr[t] + 3'd1;
          return_data[t] = return_data[t] + 7'(head_credits_seen[s]);
        end
      end
    end
  end

  // Release received heads behind retired posted writes
  // While the link is lost a non-posted head is released at once, whatever it waits on, so that the fabric
  // side drops it before the link is up again. Its requester forgot it with the link.
  logic [7:0] np_gap;
  logic [7:0] cpl_gap;
  logic       np_release;
  logic       cpl_release;

  assign np_gap      = oce_in.posted_retired - oce_in.np_pend_tag;
  assign cpl_gap     = oce_in.posted_retired - oce_in.cpl_pend_tag;
  assign np_release  = oce_in.np_pend_valid & (oce_in.np_pend_seq == decision.rel_np_count)
                     & (~oce_in.np_pend_ordered | ~np_gap[7] | link_lost);
  assign cpl_release = oce_in.cpl_pend_valid & (oce_in.cpl_pend_seq == decision.rel_cpl_count)
                     & (~oce_in.cpl_pend_ordered | ~cpl_gap[7]);

  // Compute allocated receive credits from the counts received since the link came up
  // The base follows the received counts while the link is lost, so a TLP that ends after the fall counts
  // only in occupancy.
  logic [7:0]  base_ph;
  logic [11:0] base_pd;
  logic [7:0]  base_nph;
  logic [11:0] base_npd;
  logic        base_behind;
  logic [7:0]  alloc_ph;
  logic [11:0] alloc_pd;
  logic [7:0]  alloc_nph;
  logic [11:0] alloc_npd;
  logic        alloc_changed;
  logic [3:0]  npd_held;
  logic        npd_free_now;

  // Hold the data credits of non-posted requests until no UR completion is left in the block
  // The requests' data is dropped, but their credits stand for room until they are answered. Freeing them
  // only once every UR completion has left keeps the count to two registers and never lowers the allocation.
  assign npd_held     = oce_in.ur_npd - decision.npd_freed;
  assign npd_free_now = oce_in.ur_idle & (npd_held != 4'd0);

  assign base_behind   = {base_ph, base_pd, base_nph, base_npd}
                      != {oce_in.cr_ph, oce_in.cr_pd, oce_in.cr_nph, oce_in.cr_npd};
  assign alloc_ph      = oce_in.cr_ph - base_ph + 8'(RX_PH_CAP) - oce_in.occ_ph;
  assign alloc_pd      = oce_in.cr_pd - base_pd + 12'(RX_PD_CAP) - oce_in.occ_pd;
  assign alloc_nph     = oce_in.cr_nph - base_nph + 8'(RX_NPH_CAP) - oce_in.occ_nph;
  assign alloc_npd     = oce_in.cr_npd - base_npd + 12'(RX_NPD_CAP) - oce_in.occ_npd - 12'(npd_held);
  assign alloc_changed = {alloc_ph, alloc_pd, alloc_nph, alloc_npd}
                      != {decision.alloc_ph, decision.alloc_pd, decision.alloc_nph, decision.alloc_npd};

  // Update the state in enabled cycles only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_count        <= '0;
      class_count_prev   <= '1;
      posted_picked      <= '0;
      np_met_ahead       <= '0;
      np_fence_valid     <= 1'b0;
      np_fence           <= '0;
      consumed_hdr       <= '0;
      consumed_data      <= '0;
      head_index_seen    <= '0;
      uncharged          <= '0;
      order_seen         <= '0;
      fab_reset_seen     <= 1'b0;
      give_back          <= 1'b0;
      consumed_hdr_kept  <= '0;
      consumed_data_kept <= '0;
      rr_after           <= '0;
      base_ph            <= '0;
      base_pd            <= '0;
      base_nph           <= '0;
      base_npd           <= '0;
      decision           <= OCE_OUT_RESET;
    end else if (enable) begin
      for (int c = 0; c < 4; c++) begin
        if (oce_in.fab_reset) begin
          class_count[c]      <= '0;
          class_count_prev[c] <= '1;
        end else if (grant[c]) begin
          class_count[c]      <= class_count[c] + 8'd1;
          class_count_prev[c] <= class_count[c];
        end
      end

      if (oce_in.fab_reset) begin
        posted_picked <= '0;
      end else if (posted_entry_done) begin
        posted_picked <= posted_picked + 8'd1;
      end

      if (oce_in.fab_reset) begin
        np_fence_valid <= 1'b0;
      end else if (fence_set) begin
        np_fence_valid <= 1'b1;
        np_fence       <= np_passed[3] ? heads[3].posted_tag : heads[2].posted_tag;
      end else if (fence_reached) begin
        np_fence_valid <= 1'b0;
      end

      // Move the count of met non-posted entries with the posted and non-posted picks
      if (oce_in.fab_reset) begin
        np_met_ahead <= '0;
      end else if (mark_load) begin
        np_met_ahead <= mark_ahead[1] ? mark_gap[1] : mark_gap[0];
      end else if (grant[CLASS_NP] && np_met_ahead != 8'd0) begin
        np_met_ahead <= np_met_ahead - 8'd1;
      end

      // Track the head indices and the picks whose credits a link-down cleared
      for (int c = 0; c < 4; c++) begin
        if (oce_in.fab_reset) begin
          head_index_seen[c] <= '0;
          uncharged[c]       <= '0;
        end else begin
          head_index_seen[c] <= oce_in.tx_head_seq[8*c +: 2];
          if (link_lost) begin
            uncharged[c] <= waiting_now[c] + 2'(grant[c]);
          end else if (waiting_now[c] < uncharged[c]) begin
            uncharged[c] <= waiting_now[c];
          end
        end
      end

      for (int s = 2; s < 8; s++) begin
        order_seen[s] <= heads[s].valid & order_ok[s] & ~oce_in.fab_reset;
      end

      // Stage the counts without the discarded picks in the first cycle of a fabric reset
      // They are loaded in the next cycle, and the counts cannot move in between because neither cycle
      // picks. A link-down clears the counts instead.
      fab_reset_seen <= oce_in.fab_reset;
      give_back      <= oce_in.fab_reset & ~fab_reset_seen & ~oce_in.link_down;
      for (int t = 0; t < 3; t++) begin
        consumed_hdr_kept[t]  <= consumed_hdr[t] - 8'(return_hdr[t]);
        consumed_data_kept[t] <= consumed_data[t] - 12'(return_data[t]);
      end

      // Update the consumed counts
      // The pick's update is the outer choice and the give-back loads a register, so that neither adds
      // to the pick loop. No credit is taken in a cycle that clears or gives back.
      for (int t = 0; t < 3; t++) begin
        if (type_taken[t]) begin
          consumed_hdr[t]  <= consumed_hdr[t] + 8'd1;
          consumed_data[t] <= data_chosen[t];
        end else if (oce_in.link_down) begin
          consumed_hdr[t]  <= '0;
          consumed_data[t] <= '0;
        end else if (give_back) begin
          consumed_hdr[t]  <= consumed_hdr_kept[t];
          consumed_data[t] <= consumed_data_kept[t];
        end
      end

      if (pick_valid) begin
        rr_after <= any_below(grant);
      end

      decision.pick_valid   <= pick_valid;
      decision.pick_class   <= pick_class;
      decision.pick_discard <= pick_valid & (link_lost | (|(slot_grant & slot_drop)));

      // Mark a head released while the link is lost, so that the fabric side drops it whenever it gets there
      if (np_release) begin
        decision.rel_np_count <= decision.rel_np_count + 8'd1;
        decision.rel_np_lost  <= link_lost;
      end

      if (cpl_release) begin
        decision.rel_cpl_count <= decision.rel_cpl_count + 8'd1;
      end

      if (npd_free_now) begin
        decision.npd_freed <= oce_in.ur_npd;
      end

      // Follow the received counts while the link is lost
      if (link_lost) begin
        base_ph  <= oce_in.cr_ph;
        base_pd  <= oce_in.cr_pd;
        base_nph <= oce_in.cr_nph;
        base_npd <= oce_in.cr_npd;
      end

      decision.alloc_ph  <= alloc_ph;
      decision.alloc_pd  <= alloc_pd;
      decision.alloc_nph <= alloc_nph;
      decision.alloc_npd <= alloc_npd;
    end
  end

  assign oce_out = decision;

  // Keep the data credits of the two heads of each class, as seen outside a fabric reset
  // A non-posted head can be marked as dropped after its pick, so a picked head keeps the flag that it was
  // picked with, moved to the first slot when the head before it has started.
  logic [1:0] np_started;
  logic       np_first_void;

  assign np_started    = oce_in.tx_head_seq[8*CLASS_NP +: 2] - head_index_seen[CLASS_NP];
  assign np_first_void = (np_started == 2'd0) ? head_void_seen[2*CLASS_NP] : head_void_seen[2*CLASS_NP + 1];

  always_ff @(posedge clk) begin
    if (enable && !oce_in.fab_reset) begin
      for (int s = 0; s < 8; s++) begin
        head_credits_seen[s] <= heads[s].data_credits;
        if (s == 2*CLASS_NP && waiting_now[CLASS_NP] != 2'd0) begin
          head_void_seen[s] <= np_first_void;
        end else if (s != 2*CLASS_NP + 1 || waiting_now[CLASS_NP] != 2'd2) begin
          head_void_seen[s] <= slot_void[s];
        end
      end
    end
  end

  // Stay clocked while work is waiting or a decision is still in the output register
  logic head_valid;

  always_comb begin
    head_valid = 1'b0;
    for (int s = 0; s < 8; s++) begin
      head_valid = head_valid | heads[s].valid;
    end
  end

  assign busy = head_valid | oce_in.np_pend_valid | oce_in.cpl_pend_valid | alloc_changed | decision.pick_valid
              | oce_in.link_down | oce_in.fab_reset | give_back | (link_lost & base_behind) | npd_free_now;

endmodule
