// Engine unit test
module engine_tb;
  import natron_pkg::*;

  localparam int DEPTH = 1024;

  // Clock and resets
  logic clk = 1'b0;
  logic tl_rst_n;
  logic fab_rst_tl_n;
  int   cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Regional gates as built in the top: an enable flop on the free clock and a latch-based gate
  // Extra shadow cycles are harmless by design, and the random test adds them.
  logic oce_p_wake;
  logic oce_s_wake;
  logic oce_p_clk_en;
  logic oce_s_clk_en;
  logic p_en_latched;
  logic s_en_latched;
  logic extra_s_wake = 1'b0;
  logic clk_oce_p;
  logic clk_oce_s;
  bit   stress_gates = 1'b0;

  // Register each wake into its enable flop, open during reset
  always @(posedge clk) begin
    oce_p_clk_en <= oce_p_wake | ~(tl_rst_n & fab_rst_tl_n);
    oce_s_clk_en <= oce_s_wake | extra_s_wake | ~(tl_rst_n & fab_rst_tl_n);
    extra_s_wake <= stress_gates && ($urandom_range(3, 0) == 0);
  end

  always #5 clk = ~clk;

  // Gate each engine clock with its enable held while the clock is high
  always_latch begin
    if (!clk) begin
      p_en_latched = oce_p_clk_en;
      s_en_latched = oce_s_clk_en;
    end
  end
  assign clk_oce_p = clk & p_en_latched;
  assign clk_oce_s = clk & s_en_latched;

  // Device under test
  logic           dl_fc_valid = 1'b0;
  logic [1:0]     dl_fc_type = '0;
  logic [7:0]     dl_fc_hdr = '0;
  logic [11:0]    dl_fc_data = '0;
  logic           dl_link_up = 1'b0;
  logic [7:0]     dl_rxfc_ph;
  logic [11:0]    dl_rxfc_pd;
  logic [7:0]     dl_rxfc_nph;
  logic [11:0]    dl_rxfc_npd;
  tx_head_t [7:0] tx_heads;
  logic [31:0]    tx_head_seq;
  logic [1:0][7:0] tx_posted_marks;
  logic           commit_valid;
  logic [1:0]     commit_class;
  logic           commit_discard;
  logic           tx_commit_wake;
  logic           np_pend_valid;
  logic [7:0]     np_pend_seq;
  logic [7:0]     np_pend_tag;
  logic           np_pend_ordered;
  logic           cpl_pend_valid = 1'b0;
  logic [7:0]     cpl_pend_seq = '0;
  logic [7:0]     cpl_pend_tag = '0;
  logic           cpl_pend_ordered = 1'b0;
  logic [7:0]     rel_np_count;
  logic [7:0]     rel_cpl_count;
  logic [7:0]     posted_retired = '0;
  logic [7:0]     rx_cr_ph = '0;
  logic [11:0]    rx_cr_pd = '0;
  logic [7:0]     rx_cr_nph = '0;
  logic [11:0]    rx_cr_npd = '0;
  logic [7:0]     rx_occ_ph = '0;
  logic [11:0]    rx_occ_pd = '0;
  logic [7:0]     rx_occ_nph = '0;
  logic [11:0]    rx_occ_npd = '0;
  logic           inj_toggle = 1'b0;
  logic           link_up;
  logic           lockstep_err;
  logic [7:0]     events;

  engine u_engine (
    .clk_oce_p           (clk_oce_p),
    .clk_oce_s           (clk_oce_s),
    .clk_tl_free         (clk),
    .tl_rst_n            (tl_rst_n),
    .fab_rst_tl_n        (fab_rst_tl_n),
    .tl_arst_n           (tl_rst_n),
    .oce_p_clk_en        (oce_p_clk_en),
    .oce_s_clk_en        (oce_s_clk_en),
    .oce_p_wake          (oce_p_wake),
    .oce_s_wake          (oce_s_wake),
    .dl_fc_valid         (dl_fc_valid),
    .dl_fc_type          (dl_fc_type),
    .dl_fc_hdr           (dl_fc_hdr),
    .dl_fc_data          (dl_fc_data),
    .dl_link_up          (dl_link_up),
    .dl_rxfc_ph          (dl_rxfc_ph),
    .dl_rxfc_pd          (dl_rxfc_pd),
    .dl_rxfc_nph         (dl_rxfc_nph),
    .dl_rxfc_npd         (dl_rxfc_npd),
    .tx_heads            (tx_heads),
    .tx_head_seq         (tx_head_seq),
    .tx_posted_marks     (tx_posted_marks),
    .commit_valid        (commit_valid),
    .commit_class        (commit_class),
    .commit_discard      (commit_discard),
    .tx_commit_wake      (tx_commit_wake),
    .rx_np_pend_valid    (np_pend_valid),
    .rx_np_pend_seq      (np_pend_seq),
    .rx_np_pend_tag      (np_pend_tag),
    .rx_np_pend_ordered  (np_pend_ordered),
    .rx_cpl_pend_valid   (cpl_pend_valid),
    .rx_cpl_pend_seq     (cpl_pend_seq),
    .rx_cpl_pend_tag     (cpl_pend_tag),
    .rx_cpl_pend_ordered (cpl_pend_ordered),
    .rel_np_count        (rel_np_count),
    .rel_cpl_count       (rel_cpl_count),
    .posted_retired      (posted_retired),
    .rx_cr_ph            (rx_cr_ph),
    .rx_cr_pd            (rx_cr_pd),
    .rx_cr_nph           (rx_cr_nph),
    .rx_cr_npd           (rx_cr_npd),
    .rx_occ_ph           (rx_occ_ph),
    .rx_occ_pd           (rx_occ_pd),
    .rx_occ_nph          (rx_occ_nph),
    .rx_occ_npd          (rx_occ_npd),
    .inj_toggle          (inj_toggle),
    .link_up             (link_up),
    .lockstep_err        (lockstep_err),
    .events              (events)
  );

  // Transmit queue model: two heads per class, advanced as committed TLPs start
  int         total [4];
  int         committed [4];
  int         started [4];
  int         discard_count [4];
  bit         hold_starts [4];
  int         dropped_commits;
  int         squashed_picks;
  int         started_at_reset;
  logic [4:0] q_credits [4][DEPTH];
  logic       q_ordered [4][DEPTH];
  bit         q_void [4][DEPTH];
  logic [7:0] q_tag [4][DEPTH];
  logic [7:0] q_mark [DEPTH];
  bit         q_charged [4][DEPTH];
  bit         q_discarded [4][DEPTH];
  int         posted_enqueued;
  int         posted_committed;
  int         commit_count [4];
  int         last_commit_cycle [4];
  int         failures = 0;

  // Credit model of the link partner
  int         limit_hdr [3];
  int         limit_data [3];
  bit         infinite_hdr [3];
  bit         infinite_data [3];
  int         consumed_hdr [3];
  int         consumed_data [3];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      tx_head_seq[8*c +: 8] = 8'(started[c]);
      for (int k = 0; k < 2; k++) begin
        int index;
        index = started[c] + k;
        tx_heads[2*c + k].valid        = index < total[c];
        tx_heads[2*c + k].data_credits = q_credits[c][index % DEPTH];
        tx_heads[2*c + k].ordered      = (c == 0) ? q_void[c][index % DEPTH] : q_ordered[c][index % DEPTH];
        tx_heads[2*c + k].drop         = 1'b0;
        tx_heads[2*c + k].posted_tag   = q_tag[c][index % DEPTH];
      end
    end
    for (int k = 0; k < 2; k++) begin
      tx_posted_marks[k] = q_mark[(started[0] + k) % DEPTH];
    end
  end

  task automatic enqueue(input int c, input int credits, input bit ordered, input bit last);
    int index;
    index = total[c] % DEPTH;
    q_credits[c][index] = 5'(credits);
    q_ordered[c][index] = ordered;
    q_void[c][index]    = 1'b0;
    q_tag[c][index]     = (c == 0) ? 8'(last) : 8'(posted_enqueued);
    if (c == 0) begin
      q_mark[index] = 8'(total[1]);
    end
    q_charged[c][index]   = 1'b0;
    q_discarded[c][index] = 1'b0;
    total[c]++;
    if (c == 0 && last) begin
      posted_enqueued++;
    end
  endtask

  // A dropped MMIO entry: a posted head marked ordered, with no credits
  task automatic enqueue_void();
    int index;
    index = total[0] % DEPTH;
    q_credits[0][index] = 5'd0;
    q_ordered[0][index] = 1'b0;
    q_void[0][index]    = 1'b1;
    q_tag[0][index]     = 8'd1;
    q_mark[index]       = 8'(total[1]);
    q_charged[0][index]   = 1'b0;
    q_discarded[0][index] = 1'b0;
    total[0]++;
    posted_enqueued++;
  endtask

  function automatic int fc_type(input int c);
    return (c >= 2) ? 2 : c;
  endfunction

  // Keep the link level of the last two edges
  // A commit seen at an edge was loaded one edge earlier, from the link level registered one edge before.
  logic [1:0] link_seen = '0;

  always @(posedge clk) begin
    link_seen <= {link_seen[0], dl_link_up};
  end

  // Check every commit against the ordering and credit rules
  // A commit that meets the transmit queues in reset is dropped there.
  always @(posedge clk) begin
    if (tl_rst_n && !fab_rst_tl_n && commit_valid) begin
      dropped_commits++;
    end else if (tl_rst_n && commit_valid) begin
      int c;
      int index;
      int t;
      c     = int'(commit_class);
      index = committed[c] % DEPTH;
      t     = fc_type(c);

      if (committed[c] >= total[c]) begin
        $error("commit of class %0d with no head", c);
        failures++;
      end

      if (c == 0) begin
        if (q_tag[c][index][0]) begin
          posted_committed++;
        end
      end else if (q_ordered[c][index] && posted_committed < int'(q_tag[c][index])) begin
        $error("class %0d head %0d passed posted entry %0d", c, committed[c], posted_committed);
        failures++;
      end

      // Check a TLP that is sent against the partner's credits, and charge it
      q_discarded[c][index] = commit_discard;
      q_charged[c][index]   = 1'b0;
      if (commit_discard) begin
        discard_count[c]++;
      end else begin
        if (!link_seen[1]) begin
          $error("class %0d head %0d committed for sending two cycles after the link fell", c, committed[c]);
          failures++;
        end
        if (!(c == 0 && q_void[c][index])) begin
          consumed_hdr[t]       = consumed_hdr[t] + 1;
          consumed_data[t]      = consumed_data[t] + int'(q_credits[c][index]);
          q_charged[c][index] = 1'b1;
        end
        if (!infinite_hdr[t] && ((limit_hdr[t] - consumed_hdr[t]) & 255) > 128) begin
          $error("type %0d header credit overrun", t);
          failures++;
        end
        if (!infinite_data[t] && ((limit_data[t] - consumed_data[t]) & 4095) > 2048) begin
          $error("type %0d data credit overrun", t);
          failures++;
        end
        commit_count[c]++;
      end

      committed[c] <= committed[c] + 1;
      last_commit_cycle[c] = cycle;
    end
  end

  // Count picks dropped before the commit register because of a fabric reset
  always @(posedge clk) begin
    if (tl_rst_n && u_engine.u_lockstep.primary_out_d2.pick_valid && u_engine.u_lockstep.squash
        && !u_engine.u_lockstep.lockstep_err) begin
      squashed_picks++;
    end
  end

  // Start committed TLPs at once, one per class and cycle, unless a stalled link holds them
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      int target;
      target = committed[c] + int'(tl_rst_n && fab_rst_tl_n && commit_valid && int'(commit_class) == c);
      if (fab_rst_tl_n && !hold_starts[c] && started[c] < target) begin
        started[c] <= started[c] + 1;
      end
    end
  end

  // Clear the partner's limits and counts on link-down, leaving the picks not yet started uncharged
  task automatic model_link_down();
    for (int t = 0; t < 3; t++) begin
      consumed_hdr[t]  = 0;
      consumed_data[t] = 0;
      limit_hdr[t]     = 0;
      limit_data[t]    = 0;
      infinite_hdr[t]  = 1'b0;
      infinite_data[t] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int i = started[c]; i < committed[c]; i++) begin
        q_charged[c][i % DEPTH] = 1'b0;
      end
    end
  endtask

  // Drop the link, and clear the model once the last commit for sending has been seen
  task automatic link_fall();
    dl_link_up <= 1'b0;
    step(2);
    model_link_down();
  endtask

  // Empty the queues on a fabric reset, taking back the charged TLPs that never started
  function automatic int model_fabric_reset();
    int discarded;
    discarded        = 0;
    started_at_reset = 0;
    for (int c = 0; c < 4; c++) begin
      int t;
      t = fc_type(c);
      started_at_reset += started[c];
      for (int i = started[c]; i < committed[c]; i++) begin
        if (q_charged[c][i % DEPTH]) begin
          consumed_hdr[t]  -= 1;
          consumed_data[t] -= int'(q_credits[c][i % DEPTH]);
          discarded++;
        end
      end
      total[c]     = 0;
      committed[c] = 0;
      started[c]   = 0;
    end
    posted_enqueued  = 0;
    posted_committed = 0;
    return discarded;
  endfunction

  // Never see a mismatch outside the injection test
  bit expect_error = 1'b0;

  always @(posedge clk) begin
    if (tl_rst_n && lockstep_err && !expect_error) begin
      $error("unexpected lockstep error");
      failures++;
      expect_error = 1'b1;
    end
  end

  // Never leave a primary cycle stranded in the shadow's delay line behind a closed gate
  always @(posedge clk) begin
    if (tl_rst_n && !oce_s_clk_en
        && (u_engine.u_lockstep.shadow_en_d1 || u_engine.u_lockstep.shadow_en_d2)) begin
      $error("primary cycle held in the delay line while the shadow gate is closed");
      failures++;
    end
  end

  // Receive release model: the head after the last committed release
  int np_total;
  logic [7:0] np_tags [256];
  logic       np_ordered [256];

  assign np_pend_valid   = int'(rel_np_count) < np_total;
  assign np_pend_seq     = rel_np_count;
  assign np_pend_tag     = np_tags[rel_np_count];
  assign np_pend_ordered = np_ordered[rel_np_count];

  // Driving helpers
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic send_fc(input int t, input int hdr, input int data);
    dl_fc_valid <= 1'b1;
    dl_fc_type  <= 2'(t);
    dl_fc_hdr   <= 8'(hdr);
    dl_fc_data  <= 12'(data);
    @(posedge clk);
    #1;
    dl_fc_valid <= 1'b0;
    if (!dl_link_up) begin
      limit_hdr[t]     = hdr;
      limit_data[t]    = data;
      infinite_hdr[t]  = hdr == 0;
      infinite_data[t] = data == 0;
    end else begin
      limit_hdr[t]  = infinite_hdr[t] ? limit_hdr[t] : hdr;
      limit_data[t] = infinite_data[t] ? limit_data[t] : data;
    end
  endtask

  task automatic wait_quiet();
    int idle;
    idle = 0;
    while (idle < 40) begin
      @(posedge clk);
      #1;
      idle = commit_valid ? 0 : idle + 1;
    end
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      failures++;
    end
  endtask

  // Compare both engines' consumed counts with the partner model
  task automatic check_consumed(input string when);
    for (int t = 0; t < 3; t++) begin
      check(u_engine.u_oce_primary.consumed_hdr[t] == 8'(consumed_hdr[t])
            && u_engine.u_oce_shadow.consumed_hdr[t] == 8'(consumed_hdr[t]),
            $sformatf("%s: type %0d header credits consumed %0d, %0d in the shadow, expected %0d", when, t,
                      u_engine.u_oce_primary.consumed_hdr[t], u_engine.u_oce_shadow.consumed_hdr[t],
                      $unsigned(8'(consumed_hdr[t]))));
      check(u_engine.u_oce_primary.consumed_data[t] == 12'(consumed_data[t])
            && u_engine.u_oce_shadow.consumed_data[t] == 12'(consumed_data[t]),
            $sformatf("%s: type %0d data credits consumed %0d, %0d in the shadow, expected %0d", when, t,
                      u_engine.u_oce_primary.consumed_data[t], u_engine.u_oce_shadow.consumed_data[t],
                      $unsigned(12'(consumed_data[t]))));
    end
  endtask

  // Assert the fabric reset for a few cycles and follow it in the model
  task automatic fabric_reset(output int discarded);
    fab_rst_tl_n <= 1'b0;
    step(1);
    discarded = model_fabric_reset();
    step(5);
    fab_rst_tl_n <= 1'b1;
    step(3);
  endtask

  task automatic start(input int p_hdr, input int p_data, input int np_hdr, input int np_data,
                       input int cpl_hdr, input int cpl_data);
    tl_rst_n     <= 1'b0;
    fab_rst_tl_n <= 1'b1;
    dl_link_up   <= 1'b0;
    expect_error = 1'b0;
    for (int c = 0; c < 4; c++) begin
      total[c]        = 0;
      committed[c]    = 0;
      started[c]       = 0;
      hold_starts[c]   = 1'b0;
      commit_count[c]  = 0;
      discard_count[c] = 0;
    end
    dropped_commits = 0;
    squashed_picks  = 0;
    for (int t = 0; t < 3; t++) begin
      consumed_hdr[t]  = 0;
      consumed_data[t] = 0;
    end
    posted_enqueued  = 0;
    posted_committed = 0;
    np_total         = 0;
    step(6);
    tl_rst_n <= 1'b1;
    step(4);
    check(!$isunknown({commit_valid, commit_class, rel_np_count, rel_cpl_count, dl_rxfc_ph, dl_rxfc_pd,
                       dl_rxfc_nph, dl_rxfc_npd, tx_commit_wake, oce_p_wake, oce_s_wake, link_up,
                       lockstep_err, events}), "outputs known after reset");
    send_fc(0, p_hdr, p_data);
    send_fc(1, np_hdr, np_data);
    send_fc(2, cpl_hdr, cpl_data);
    dl_link_up <= 1'b1;
    step(2);
  endtask

  // Credit rule at the header counter boundary, across its wrap
  task automatic test_header_wrap();
    $display("[%0d] header credits across the wrap", cycle);
    start(100, 0, 0, 0, 0, 0);
    for (int i = 0; i < 440; i++) begin
      enqueue(0, 0, 1'b0, 1'b1);
    end
    wait_quiet();
    check(commit_count[0] == 100, $sformatf("InitFC 100: %0d sent", commit_count[0]));

    send_fc(0, 200, 0);
    wait_quiet();
    check(commit_count[0] == 200, $sformatf("limit 200: %0d sent", commit_count[0]));

    // Raise the limit past 255
    send_fc(0, 300 % 256, 0);
    wait_quiet();
    check(commit_count[0] == 300, $sformatf("limit 44 after the wrap: %0d sent", commit_count[0]));

    // Exactly half the range ahead is allowed
    send_fc(0, (300 + 129) % 256, 0);
    wait_quiet();
    check(commit_count[0] == 429, $sformatf("room 128: %0d sent", commit_count[0]));

    // One more is read as a limit behind the counter
    send_fc(0, (429 + 130) % 256, 0);
    wait_quiet();
    check(commit_count[0] == 429, $sformatf("room 129: %0d sent", commit_count[0]));
  endtask

  // Credit rule at the data counter boundary, across its wrap
  task automatic test_data_wrap();
    $display("[%0d] data credits across the wrap", cycle);
    start(0, 1600, 0, 0, 0, 0);
    for (int i = 0; i < 440; i++) begin
      enqueue(0, 16, 1'b0, 1'b1);
    end
    wait_quiet();
    check(commit_count[0] == 100, $sformatf("InitFC 1600: %0d sent", commit_count[0]));

    send_fc(0, 0, 3200);
    wait_quiet();
    check(commit_count[0] == 200, $sformatf("limit 3200: %0d sent", commit_count[0]));

    send_fc(0, 0, 4800 % 4096);
    wait_quiet();
    check(commit_count[0] == 300, $sformatf("limit 704 after the wrap: %0d sent", commit_count[0]));

    send_fc(0, 0, (300 * 16 + 2064) % 4096);
    wait_quiet();
    check(commit_count[0] == 429, $sformatf("room 2048: %0d sent", commit_count[0]));

    send_fc(0, 0, (429 * 16 + 2065) % 4096);
    wait_quiet();
    check(commit_count[0] == 429, $sformatf("room 2049: %0d sent", commit_count[0]));
  endtask

  // Ordered heads wait behind earlier posted entries, relaxed ones pass
  task automatic test_ordering();
    $display("[%0d] ordering behind posted entries", cycle);
    start(1, 0, 1, 0, 0, 0);

    // Posted entries: two TLPs, then two of one TLP each
    enqueue(0, 0, 1'b0, 1'b0);
    enqueue(0, 0, 1'b0, 1'b1);
    enqueue(0, 0, 1'b0, 1'b1);
    enqueue(0, 0, 1'b0, 1'b1);

    // Requests and completions behind them
    posted_enqueued = 1;
    enqueue(1, 0, 1'b1, 1'b0);
    enqueue(1, 0, 1'b0, 1'b0);
    posted_enqueued = 3;
    enqueue(2, 0, 1'b0, 1'b0);
    enqueue(2, 0, 1'b0, 1'b0);
    enqueue(3, 0, 1'b1, 1'b0);
    wait_quiet();
    check(commit_count[0] == 1, "one posted TLP within its credit");
    check(commit_count[1] == 0, "ordered request waits for the end of the first posted entry");
    check(commit_count[2] == 2, "relaxed completions pass the blocked posted writes");
    check(commit_count[3] == 0, "ordered UR completion waits");

    send_fc(0, 2, 0);
    wait_quiet();
    check(commit_count[0] == 2, "second posted TLP");
    check(commit_count[1] == 1, "ordered request follows its posted entry, the next is out of credit");
    check(commit_count[3] == 0, "UR completion still waits for three entries");

    send_fc(0, 4, 0);
    wait_quiet();
    check(commit_count[0] == 4, "all posted TLPs");
    check(commit_count[3] == 1, "UR completion after the third posted entry");
    check(last_commit_cycle[3] > last_commit_cycle[0], "UR completion after the last posted write");

    // A completion behind a request that is out of credit is not held
    enqueue(2, 0, 1'b1, 1'b0);
    wait_quiet();
    check(commit_count[1] == 1, "request still out of credit");
    check(commit_count[2] == 3, "completion passes the blocked request");

    send_fc(1, 2, 0);
    wait_quiet();
    check(commit_count[1] == 2, "request after its UpdateFC");
  endtask

  // A dropped MMIO entry is counted without credit and releases the requests behind it
  task automatic test_void_entry();
    $display("[%0d] dropped posted entry", cycle);
    start(1, 0, 1, 0, 0, 0);
    enqueue(0, 1, 1'b0, 1'b1);
    enqueue_void();
    enqueue(1, 0, 1'b1, 1'b0);
    enqueue(0, 1, 1'b0, 1'b1);
    wait_quiet();
    check(commit_count[0] == 2, $sformatf("posted TLP and dropped entry: %0d picked", commit_count[0]));
    check(commit_count[1] == 1, "ordered request behind the dropped entry");

    send_fc(0, 2, 0);
    wait_quiet();
    check(commit_count[0] == 3, "next posted TLP takes the returned credit");
  endtask

  // Classes share the link in turn
  int commit_order [$];

  always @(posedge clk) begin
    if (tl_rst_n && commit_valid) begin
      commit_order.push_back(int'(commit_class));
    end
  end

  task automatic test_round_robin();
    $display("[%0d] round robin between classes", cycle);
    start(0, 0, 0, 0, 0, 0);
    commit_order.delete();
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < 4; c++) begin
        enqueue(c, 1, 1'b0, 1'b1);
      end
    end
    wait_quiet();
    check(commit_order.size() == 32, $sformatf("%0d of 32 sent", commit_order.size()));
    for (int i = 0; i < 4; i++) begin
      check(commit_order[i] == i, $sformatf("commit %0d went to class %0d", i, commit_order[i]));
    end
  endtask

  // Latency from a flow-control update to the commit register
  task automatic test_latency();
    int commit_at;
    int wake_at;
    $display("[%0d] latency from UpdateFC to commit", cycle);
    start(1, 0, 1, 0, 1, 0);
    for (int c = 0; c < 3; c++) begin
      enqueue(c, 0, 1'b0, 1'b1);
      enqueue(c, 0, 1'b0, 1'b1);
    end
    wait_quiet();
    step(20);

    for (int c = 0; c < 3; c++) begin
      commit_at = -1;
      wake_at   = -1;
      send_fc(c, 2, 0);
      for (int n = 0; n < 10; n++) begin
        if (commit_valid && commit_at < 0) begin
          commit_at = n;
        end
        if (tx_commit_wake && wake_at < 0) begin
          wake_at = n;
        end
        step(1);
      end
      $display("  class %0d: tx_commit_wake in cycle %0d, commit_valid in cycle %0d", c, wake_at, commit_at);
      check(commit_at == 4, "commit in cycle 4");
      check(wake_at == 3, "transmit wake in cycle 3");
      step(20);
    end

    // From closed gates, counted from the cycle the head appears
    send_fc(2, 10, 0);
    step(20);
    check(!oce_p_clk_en && !oce_s_clk_en, "engine gates closed when idle");
    enqueue(2, 0, 1'b0, 1'b1);
    commit_at = -1;
    for (int n = 0; n < 10; n++) begin
      if (commit_valid && commit_at < 0) begin
        commit_at = n;
      end
      step(1);
    end
    $display("  head arriving at closed gates: commit_valid %0d cycles later", commit_at);
    check(commit_at == 5, "commit five cycles after a head arrives at closed gates");
  endtask

  // Injected mismatch: one event, a sticky error and no later commit
  task automatic test_injection(input bit idle);
    int event_count;
    int commits_after;
    logic [7:0] rxfc_held;
    $display("[%0d] lockstep injection, %s", cycle, idle ? "idle" : "under traffic");
    start(0, 0, 0, 0, 0, 0);
    if (!idle) begin
      for (int i = 0; i < 60; i++) begin
        enqueue(i % 3, i % 17, 1'b0, 1'b1);
      end
      step(20);
    end else begin
      step(20);
      check(!oce_p_clk_en && !oce_s_clk_en, "engine gates closed before injection");
    end

    expect_error = 1'b1;
    inj_toggle <= ~inj_toggle;
    event_count   = 0;
    commits_after = 0;
    for (int n = 0; n < 20; n++) begin
      step(1);
      event_count += int'(events[EV_LOCKSTEP]);
    end
    check(lockstep_err, "lockstep error set");
    rxfc_held = dl_rxfc_ph;

    // Keep the traffic going and watch for commits
    for (int i = 0; i < 20; i++) begin
      enqueue(0, 1, 1'b0, 1'b1);
    end
    rx_cr_ph <= rx_cr_ph + 8'd3;
    for (int n = 0; n < 200; n++) begin
      step(1);
      event_count += int'(events[EV_LOCKSTEP]);
      commits_after += int'(commit_valid);
    end
    check(event_count == 1, $sformatf("one lockstep event, saw %0d", event_count));
    check(commits_after == 0, $sformatf("no commit after the error, saw %0d", commits_after));
    check(lockstep_err, "lockstep error still set");
    check(dl_rxfc_ph == rxfc_held, "credit return held after the error");
    rx_cr_ph <= '0;
  endtask

  // Injected mismatch while the link is down and heads are being discarded
  task automatic test_injection_link_down();
    int event_count;
    int commits_after;
    $display("[%0d] lockstep injection while the link is down", cycle);
    start(0, 0, 0, 0, 0, 0);
    hold_starts[2] = 1'b1;
    link_fall();
    for (int i = 0; i < 60; i++) begin
      enqueue(i % 4, (i % 4 == 3) ? 0 : i % 17, 1'b0, 1'b1);
    end
    step(10);

    expect_error = 1'b1;
    inj_toggle <= ~inj_toggle;
    event_count   = 0;
    commits_after = 0;
    for (int n = 0; n < 20; n++) begin
      step(1);
      event_count += int'(events[EV_LOCKSTEP]);
    end
    check(lockstep_err, "lockstep error set");
    for (int n = 0; n < 200; n++) begin
      step(1);
      event_count += int'(events[EV_LOCKSTEP]);
      commits_after += int'(commit_valid);
    end
    check(event_count == 1, $sformatf("one lockstep event, saw %0d", event_count));
    check(commits_after == 0, $sformatf("no commit after the error, saw %0d", commits_after));
  endtask

  // Receive release behind retired posted writes, and credit return
  task automatic test_release();
    $display("[%0d] receive release and credit return", cycle);
    start(0, 0, 0, 0, 0, 0);
    np_tags[0] = 8'd2;
    np_ordered[0] = 1'b1;
    np_tags[1] = 8'd9;
    np_ordered[1] = 1'b0;
    np_tags[2] = 8'd3;
    np_ordered[2] = 1'b1;
    posted_retired <= 8'd1;
    np_total = 3;
    step(30);
    check(rel_np_count == 0, "ordered request held behind posted write 2");
    posted_retired <= 8'd2;
    step(30);
    check(rel_np_count == 2, "ordered request, then the relaxed one behind it");
    posted_retired <= 8'd3;
    step(30);
    check(rel_np_count == 3, "third request after posted write 3");
    posted_retired <= 8'd0;

    rx_cr_ph   <= 8'd250;
    rx_occ_ph  <= 8'd4;
    rx_cr_pd   <= 12'd4000;
    rx_occ_pd  <= 12'd100;
    rx_cr_nph  <= 8'd7;
    rx_occ_nph <= 8'd1;
    rx_cr_npd  <= 12'd9;
    rx_occ_npd <= 12'd2;
    step(30);
    check(dl_rxfc_ph == 8'((250 + 32 - 4) % 256), "allocated posted headers");
    check(dl_rxfc_pd == 12'((4000 + 128 - 100) % 4096), "allocated posted data");
    check(dl_rxfc_nph == 8'd38, "allocated request headers");
    check(dl_rxfc_npd == 12'd9, "allocated request data");
    rx_cr_ph   <= '0;
    rx_occ_ph  <= '0;
    rx_cr_pd   <= '0;
    rx_occ_pd  <= '0;
    rx_cr_nph  <= '0;
    rx_occ_nph <= '0;
    rx_cr_npd  <= '0;
    rx_occ_npd <= '0;
    np_total = 0;
  endtask

  // Check that every head queued so far has been committed, and count the discards of each class
  task automatic check_all_committed(input string when);
    for (int c = 0; c < 4; c++) begin
      check(committed[c] == total[c], $sformatf("%s: class %0d committed %0d of %0d", when, c, committed[c],
                                                total[c]));
    end
  endtask

  // Link down discards every queued head in order, and the head indices run on
  task automatic test_link_down();
    int discarded;
    int sent [4];
    int first_down [4];
    $display("[%0d] link down with heads of every class queued", cycle);
    start(5, 12, 1, 0, 2, 8);

    // Posted entries beyond the posted headers, one split in two TLPs, and a dropped entry
    for (int i = 0; i < 6; i++) begin
      enqueue(0, 2, 1'b0, 1'b1);
    end
    enqueue(0, 1, 1'b0, 1'b0);
    enqueue(0, 1, 1'b0, 1'b1);
    enqueue_void();

    // A relaxed request, a request ordered behind every posted entry and one more
    enqueue(1, 0, 1'b0, 1'b0);
    enqueue(1, 0, 1'b1, 1'b0);
    enqueue(1, 1, 1'b0, 1'b0);

    // Completions, the second ordered, and two ordered UR completions
    enqueue(2, 4, 1'b0, 1'b0);
    enqueue(2, 4, 1'b1, 1'b0);
    enqueue(2, 4, 1'b0, 1'b0);
    enqueue(3, 0, 1'b1, 1'b0);
    enqueue(3, 0, 1'b1, 1'b0);
    wait_quiet();
    check(commit_count[0] == 5, $sformatf("five posted TLPs within 5 headers, %0d sent", commit_count[0]));
    check(commit_count[1] == 1, "relaxed request sent, ordered one waits for the posted entries");
    check(commit_count[2] == 1 && commit_count[3] == 0, "one completion sent, the ordered ones wait");
    for (int c = 0; c < 4; c++) begin
      sent[c]       = commit_count[c];
      first_down[c] = committed[c];
    end

    // Discard the rest, and what is queued while the link stays down
    link_fall();
    wait_quiet();
    for (int c = 0; c < 4; c++) begin
      enqueue(c, (c == 3) ? 0 : 3, 1'b1, 1'b1);
    end
    wait_quiet();
    check_all_committed("link down");
    for (int c = 0; c < 4; c++) begin
      check(commit_count[c] == sent[c], $sformatf("class %0d: nothing sent while the link is down", c));
      for (int i = first_down[c]; i < total[c]; i++) begin
        check(q_discarded[c][i], $sformatf("class %0d head %0d discarded", c, i));
      end
    end
    $display("  discarded %0d, %0d, %0d, %0d", discard_count[0], discard_count[1], discard_count[2],
             discard_count[3]);
    check(discard_count[0] == 5 && discard_count[1] == 3 && discard_count[2] == 3 && discard_count[3] == 3,
          "every queued head discarded");
    check_consumed("after the discards");
    step(10);
    check(!oce_p_clk_en && !oce_s_clk_en, "engine gates closed once the queues are empty");

    // Send from the new InitFC, with consumed counts of 0
    send_fc(0, 3, 0);
    send_fc(1, 2, 0);
    send_fc(2, 4, 20);
    step(5);
    dl_link_up <= 1'b1;
    step(5);
    for (int i = 0; i < 5; i++) begin
      enqueue(0, 1, 1'b0, 1'b1);
      enqueue(2, 5, 1'b0, 1'b0);
    end
    for (int i = 0; i < 3; i++) begin
      enqueue(1, 0, 1'b0, 1'b0);
    end
    wait_quiet();
    check(commit_count[0] == sent[0] + 3, $sformatf("three posted TLPs after InitFC 3, %0d sent",
                                                    commit_count[0] - sent[0]));
    check(commit_count[1] == sent[1] + 2, $sformatf("two requests after InitFC 2, %0d sent",
                                                    commit_count[1] - sent[1]));
    check(commit_count[2] == sent[2] + 4, $sformatf("four completions within 20 data credits, %0d sent",
                                                    commit_count[2] - sent[2]));
    check_consumed("after link up");

    // A fabric reset empties the queues and restarts their numbering
    fabric_reset(discarded);
    send_fc(0, 6, 0);
    for (int i = 0; i < 8; i++) begin
      enqueue(0, 0, 1'b0, 1'b1);
    end
    wait_quiet();
    check(commit_count[0] == sent[0] + 6, $sformatf("three more posted TLPs after the fabric reset, %0d sent",
                                                    commit_count[0] - sent[0] - 3));
    check_consumed("after the fabric reset");
  endtask

  // Link falls at each cycle of a burst of picks
  task automatic test_fall_window();
    int sent_late;
    int discarded_late;
    $display("[%0d] link falls at each cycle of a pick burst", cycle);
    sent_late      = 0;
    discarded_late = 0;
    for (int offset = 0; offset < 10; offset++) begin
      int sent [4];
      start(1, 50, 1, 0, 1, 60);
      for (int i = 0; i < 4; i++) begin
        for (int c = 0; c < 4; c++) begin
          enqueue(c, (c == 0) ? 5 : (c == 2) ? 7 : 0, 1'b0, 1'b1);
        end
      end
      wait_quiet();
      for (int c = 0; c < 4; c++) begin
        sent[c] = commit_count[c];
      end
      send_fc(0, 5, 50);
      send_fc(1, 5, 0);
      send_fc(2, 5, 60);
      step(offset);
      link_fall();
      wait_quiet();
      check_all_committed($sformatf("fall %0d cycles after the UpdateFC", offset));
      check_consumed($sformatf("fall %0d cycles after the UpdateFC", offset));
      $display("  offset %0d: sent %0d, discarded %0d", offset,
               commit_count[0] + commit_count[1] + commit_count[2] + commit_count[3],
               discard_count[0] + discard_count[1] + discard_count[2] + discard_count[3]);
      for (int c = 0; c < 4; c++) begin
        sent_late      += commit_count[c] - sent[c];
        discarded_late += discard_count[c];
      end

      // Send one head of each class after the link is up again
      send_fc(0, 1, 5);
      send_fc(1, 1, 0);
      send_fc(2, 2, 7);
      dl_link_up <= 1'b1;
      step(3);
      for (int c = 0; c < 4; c++) begin
        sent[c] = commit_count[c];
        enqueue(c, (c == 0) ? 5 : (c == 2) ? 7 : 0, 1'b0, 1'b1);
      end
      wait_quiet();
      for (int c = 0; c < 4; c++) begin
        check(commit_count[c] == sent[c] + 1, $sformatf("class %0d sent after link up", c));
      end
      check_consumed($sformatf("link up after the fall at offset %0d", offset));
    end
    check(sent_late > 0 && discarded_late > 0, "the fall met picks in flight");

    // Drop the link for one to three cycles only, then send the rest from an UpdateFC
    for (int length = 1; length <= 3; length++) begin
      int discarded_short;
      discarded_short = 0;
      for (int offset = 0; offset < 10; offset++) begin
        start(1, 50, 1, 0, 1, 60);
        for (int i = 0; i < 4; i++) begin
          for (int c = 0; c < 4; c++) begin
            enqueue(c, (c == 0) ? 5 : (c == 2) ? 7 : 0, 1'b0, 1'b1);
          end
        end
        wait_quiet();
        send_fc(0, 5, 50);
        send_fc(1, 5, 0);
        send_fc(2, 5, 60);
        step(offset);
        dl_link_up <= 1'b0;
        step(length);
        dl_link_up <= 1'b1;
        if (length < 2) begin
          step(2 - length);
        end
        model_link_down();
        step(10);
        send_fc(0, 20, 200);
        send_fc(1, 20, 0);
        send_fc(2, 20, 200);
        wait_quiet();
        check_all_committed($sformatf("drop of %0d cycles at offset %0d", length, offset));
        check_consumed($sformatf("drop of %0d cycles at offset %0d", length, offset));
        discarded_short += discard_count[0] + discard_count[1] + discard_count[2] + discard_count[3];
      end
      $display("  drops of %0d cycles at 10 offsets: %0d heads discarded", length, discarded_short);
    end
  endtask

  // Link rises at each cycle after heads arrive while it is down
  int discards_after_rise;

  always @(posedge clk) begin
    if (tl_rst_n && commit_valid && commit_discard && link_seen == 2'b11) begin
      discards_after_rise++;
    end
  end

  task automatic test_rise_window();
    int sent_total;
    int discarded_total;
    int late_total;
    $display("[%0d] link rises at each cycle after heads arrive", cycle);
    sent_total      = 0;
    discarded_total = 0;
    late_total      = 0;
    for (int offset = 0; offset < 10; offset++) begin
      start(4, 40, 4, 0, 4, 40);
      discards_after_rise = 0;
      link_fall();
      step(20);
      check(!oce_p_clk_en && !oce_s_clk_en, "engine gates closed while the link is down");
      send_fc(0, 4, 40);
      send_fc(1, 4, 0);
      send_fc(2, 4, 40);
      for (int i = 0; i < 2; i++) begin
        for (int c = 0; c < 4; c++) begin
          enqueue(c, (c == 0) ? 5 : (c == 2) ? 7 : 0, 1'b0, 1'b1);
        end
      end
      step(offset);
      dl_link_up <= 1'b1;
      wait_quiet();
      check_all_committed($sformatf("rise %0d cycles after the heads", offset));
      check_consumed($sformatf("rise %0d cycles after the heads", offset));
      $display("  offset %0d: sent %0d, discarded %0d, %0d discards committed after the rise", offset,
               commit_count[0] + commit_count[1] + commit_count[2] + commit_count[3],
               discard_count[0] + discard_count[1] + discard_count[2] + discard_count[3], discards_after_rise);
      for (int c = 0; c < 4; c++) begin
        sent_total      += commit_count[c];
        discarded_total += discard_count[c];
      end
      late_total += discards_after_rise;
    end
    check(late_total > 0, "some picks made while the link was down committed after the rise");
    check(sent_total > 0 && discarded_total > 0, "the rise met heads both before and after their pick");

    // Hold the starts, so that picks on both sides of the rise wait for a fabric reset
    for (int offset = 0; offset < 10; offset++) begin
      int discarded;
      start(4, 40, 4, 0, 4, 40);
      for (int c = 0; c < 4; c++) begin
        hold_starts[c] = 1'b1;
      end
      link_fall();
      step(20);
      send_fc(0, 4, 40);
      send_fc(1, 4, 0);
      send_fc(2, 4, 40);
      for (int i = 0; i < 3; i++) begin
        for (int c = 0; c < 4; c++) begin
          enqueue(c, (c == 0) ? 5 : (c == 2) ? 7 : 0, 1'b0, 1'b1);
        end
      end
      step(offset);
      dl_link_up <= 1'b1;
      wait_quiet();
      check_consumed($sformatf("rise %0d cycles after the heads, starts held", offset));
      fabric_reset(discarded);
      $display("  offset %0d with starts held: %0d sent and %0d discarded before the fabric reset, %0d given back",
               offset, commit_count[0] + commit_count[1] + commit_count[2] + commit_count[3],
               discard_count[0] + discard_count[1] + discard_count[2] + discard_count[3], discarded);
      check_consumed($sformatf("fabric reset after a rise at offset %0d", offset));
    end
  endtask

  // Received counts restart when the link falls
  task automatic check_allocated(input int ph, input int pd, input int nph, input int npd, input string when);
    check(dl_rxfc_ph == 8'(ph) && dl_rxfc_pd == 12'(pd) && dl_rxfc_nph == 8'(nph) && dl_rxfc_npd == 12'(npd),
          $sformatf("%s: allocated %0d %0d %0d %0d, expected %0d %0d %0d %0d", when, dl_rxfc_ph, dl_rxfc_pd,
                    dl_rxfc_nph, dl_rxfc_npd, ph & 255, pd & 4095, nph & 255, npd & 4095));
  endtask

  task automatic test_receive_restart();
    $display("[%0d] received counts restart at link down", cycle);
    start(0, 0, 0, 0, 0, 0);
    rx_cr_ph   <= 8'd250;
    rx_cr_pd   <= 12'd4090;
    rx_cr_nph  <= 8'd9;
    rx_cr_npd  <= 12'd3;
    rx_occ_ph  <= 8'd5;
    rx_occ_pd  <= 12'd20;
    rx_occ_nph <= 8'd2;
    rx_occ_npd <= 12'd1;
    step(30);
    check_allocated(250 + 32 - 5, 4090 + 128 - 20, 9 + 32 - 2, 3 + 2 - 1, "link up");

    link_fall();
    step(30);
    check_allocated(32 - 5, 128 - 20, 32 - 2, 2 - 1, "after the fall");

    // A TLP that ends after the fall is held, and a dropped one is not
    rx_cr_ph  <= rx_cr_ph + 8'd1;
    rx_cr_pd  <= rx_cr_pd + 12'd8;
    rx_occ_ph <= rx_occ_ph + 8'd1;
    rx_occ_pd <= rx_occ_pd + 12'd8;
    step(30);
    check_allocated(32 - 6, 128 - 28, 32 - 2, 2 - 1, "a TLP held after the fall");
    rx_cr_nph <= rx_cr_nph + 8'd1;
    step(30);
    check_allocated(32 - 6, 128 - 28, 32 - 2, 2 - 1, "a TLP dropped after the fall");
    check(!oce_p_clk_en && !oce_s_clk_en, "engine gates closed while the link is down");

    // Received counts move again from the rise
    send_fc(0, 10, 100);
    send_fc(1, 10, 10);
    send_fc(2, 0, 0);
    dl_link_up <= 1'b1;
    step(10);
    rx_cr_ph   <= rx_cr_ph + 8'd2;
    rx_cr_pd   <= rx_cr_pd + 12'd9;
    rx_occ_ph  <= rx_occ_ph + 8'd2;
    rx_occ_pd  <= rx_occ_pd + 12'd9;
    rx_cr_npd  <= rx_cr_npd + 12'd1;
    step(30);
    check_allocated(32 - 6, 128 - 28, 32 - 2, 1 + 2 - 1, "TLPs received after the rise");
    rx_occ_ph  <= '0;
    rx_occ_pd  <= '0;
    rx_occ_nph <= '0;
    rx_occ_npd <= '0;
    step(30);
    check_allocated(2 + 32, 9 + 128, 32, 1 + 2, "every held TLP gone");

    // A drop of one cycle with the engine gates closed restarts the counts too
    check(!oce_p_clk_en && !oce_s_clk_en, "engine gates closed before a short drop");
    dl_link_up <= 1'b0;
    step(1);
    dl_link_up <= 1'b1;
    model_link_down();
    step(30);
    check_allocated(32, 128, 32, 2, "drop of one cycle");

    // A second fall restarts the counts again
    rx_cr_ph  <= rx_cr_ph + 8'd3;
    rx_cr_npd <= rx_cr_npd + 12'd2;
    step(30);
    check_allocated(3 + 32, 128, 32, 2 + 2, "TLPs received after the short drop");
    link_fall();
    step(30);
    check_allocated(32, 128, 32, 2, "second fall");
    rx_cr_ph   <= '0;
    rx_cr_pd   <= '0;
    rx_cr_nph  <= '0;
    rx_cr_npd  <= '0;
  endtask

  // A fabric reset gives back the credits of picks whose TLPs never started
  task automatic test_give_back();
    int discarded;
    $display("[%0d] fabric reset with picks that never started", cycle);
    start(6, 100, 4, 3, 6, 40);
    for (int c = 0; c < 4; c++) begin
      hold_starts[c] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      enqueue(0, 9, 1'b0, 1'b1);
    end
    for (int i = 0; i < 3; i++) begin
      enqueue(1, 1, 1'b0, 1'b0);
      enqueue(2, 13, 1'b0, 1'b0);
    end
    enqueue(3, 0, 1'b0, 1'b0);
    enqueue(3, 0, 1'b0, 1'b0);
    wait_quiet();
    for (int c = 0; c < 4; c++) begin
      check(commit_count[c] == 2, $sformatf("class %0d: two picks wait, %0d committed", c, commit_count[c]));
    end

    // Start one posted TLP, so its credits stay consumed
    hold_starts[0] = 1'b0;
    step(1);
    hold_starts[0] = 1'b1;
    wait_quiet();
    check(started[0] == 1 && commit_count[0] == 3, "one posted TLP started and a third picked");
    check_consumed("before the fabric reset");

    fabric_reset(discarded);
    $display("  %0d picks discarded with their credits", discarded);
    check(discarded == 8, $sformatf("eight picks discarded, model found %0d", discarded));
    check_consumed("after the fabric reset");

    // Send up to the partner's limits again
    for (int c = 0; c < 4; c++) begin
      hold_starts[c] = 1'b0;
      commit_count[c] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      enqueue(0, 9, 1'b0, 1'b1);
    end
    for (int i = 0; i < 4; i++) begin
      enqueue(1, 1, 1'b0, 1'b0);
      enqueue(2, 13, 1'b0, 1'b0);
    end
    wait_quiet();
    check(commit_count[0] == 5, $sformatf("five posted TLPs within 6 headers, %0d sent", commit_count[0]));
    check(commit_count[1] == 3, $sformatf("three requests within 3 data credits, %0d sent", commit_count[1]));
    check(commit_count[2] == 3, $sformatf("three completions within 40 data credits, %0d sent",
                                          commit_count[2]));
    check_consumed("after sending again");
  endtask

  // Fabric reset at each cycle after a burst of picks, with completions held
  task automatic test_give_back_window();
    int discarded;
    int dropped;
    int squashed;
    $display("[%0d] fabric reset at each cycle of a pick burst", cycle);
    dropped  = 0;
    squashed = 0;
    for (int offset = 0; offset < 10; offset++) begin
      start(1, 50, 1, 0, 1, 60);
      hold_starts[2] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        for (int c = 0; c < 4; c++) begin
          enqueue(c, (c == 0) ? 5 : (c == 2) ? 7 : 0, 1'b0, 1'b1);
        end
      end
      wait_quiet();
      send_fc(0, 5, 50);
      send_fc(2, 5, 60);
      step(offset);
      fabric_reset(discarded);
      wait_quiet();
      check_consumed($sformatf("fabric reset %0d cycles after the UpdateFC", offset));
      $display("  offset %0d: %0d started, %0d discarded, %0d dropped at the queue, %0d squashed", offset,
               started_at_reset, discarded, dropped_commits, squashed_picks);
      dropped  += dropped_commits;
      squashed += squashed_picks;
    end
    check(dropped > 0, "some commits met the queues in reset");
    check(squashed > 0, "some picks were squashed before the commit register");
  endtask

  // Picks made before a link-down keep no credit to give back
  task automatic test_give_back_after_link_down();
    int discarded;
    $display("[%0d] fabric reset after a link-down with picks waiting", cycle);
    start(4, 40, 0, 0, 0, 0);
    hold_starts[0] = 1'b1;
    for (int i = 0; i < 6; i++) begin
      enqueue(0, 5, 1'b0, 1'b1);
    end
    wait_quiet();
    check(commit_count[0] == 2, "two posted picks wait");

    link_fall();
    step(4);
    send_fc(0, 4, 40);
    dl_link_up <= 1'b1;
    step(5);

    // Start one old pick, so one new pick joins the remaining old one
    hold_starts[0] = 1'b0;
    step(1);
    hold_starts[0] = 1'b1;
    wait_quiet();
    check(started[0] == 1 && commit_count[0] == 3, "one old pick started and one new pick made");
    check_consumed("after link up");

    fabric_reset(discarded);
    check(discarded == 1, $sformatf("one charged pick discarded, model found %0d", discarded));
    check_consumed("after the fabric reset");
  endtask

  // Raise a limit while the partner's window stays within half the counter range
  task automatic raise_limits(input int t, input int hdr_step, input int data_step);
    int hdr;
    int data;
    hdr  = (((limit_hdr[t] - consumed_hdr[t]) & 255) < 100) ? limit_hdr[t] + hdr_step : limit_hdr[t];
    data = (((limit_data[t] - consumed_data[t]) & 4095) < 1500) ? limit_data[t] + data_step : limit_data[t];
    if (hdr != limit_hdr[t] || data != limit_data[t]) begin
      send_fc(t, hdr % 256, data % 4096);
    end
  endtask

  // Random traffic with random extra shadow cycles: no mismatch, every rule held
  task automatic test_random(input int run_cycles);
    int enqueued;
    int resets;
    int discarded;
    int discarded_total;
    int falls;
    int up_at;
    $display("[%0d] random traffic with extra shadow cycles and fabric resets", cycle);
    start(8, 40, 4, 20, 6, 30);
    enqueued        = 0;
    resets          = 0;
    discarded_total = 0;
    falls           = 0;
    up_at           = 0;
    for (int n = 0; n < run_cycles; n++) begin
      // Run the second half on the design's own enables alone
      stress_gates = n < run_cycles / 2;

      // Add heads
      if ($urandom_range(2, 0) == 0 && enqueued < DEPTH - 8) begin
        int c;
        c = $urandom_range(3, 0);
        enqueue(c, (c == 1 || c == 3) ? 0 : $urandom_range(16, 0), 1'($urandom_range(1, 0)),
                1'($urandom_range(3, 0) != 0));
        enqueued++;
      end

      // Drop the link now and then, and bring it up later with new InitFC values
      if (dl_link_up && $urandom_range(1499, 0) == 0) begin
        link_fall();
        falls++;
        up_at = n + $urandom_range(300, 5);
      end else if (!dl_link_up && n >= up_at) begin
        send_fc(0, $urandom_range(12, 1), $urandom_range(80, 0));
        send_fc(1, $urandom_range(6, 1), $urandom_range(1, 0) * $urandom_range(30, 1));
        send_fc(2, $urandom_range(1, 0) * $urandom_range(8, 1), $urandom_range(60, 0));
        dl_link_up <= 1'b1;
      end

      // Return credits in small steps
      if (dl_link_up && $urandom_range(7, 0) == 0) begin
        int t;
        t = $urandom_range(2, 0);
        raise_limits(t, $urandom_range(6, 0), $urandom_range(60, 0));
      end

      // Move the receive side
      if ($urandom_range(5, 0) == 0) begin
        rx_cr_pd  <= rx_cr_pd + 12'($urandom_range(16, 0));
        rx_occ_ph <= 8'($urandom_range(32, 0));
        posted_retired <= posted_retired + 8'd1;
      end
      if ($urandom_range(9, 0) == 0 && np_total < 200) begin
        np_tags[np_total]    = posted_retired + 8'($urandom_range(3, 0));
        np_ordered[np_total] = 1'($urandom_range(1, 0));
        np_total++;
      end

      // Reset the fabric side now and then, which empties the queues
      if ($urandom_range(999, 0) == 0) begin
        fabric_reset(discarded);
        resets++;
        discarded_total += discarded;
        enqueued = 0;
      end
      step(1);
    end

    // Drain
    if (!dl_link_up) begin
      dl_link_up <= 1'b1;
    end
    for (int k = 0; k < 100; k++) begin
      for (int t = 0; t < 3; t++) begin
        raise_limits(t, 20, 300);
      end
      step(10);
    end
    posted_retired <= posted_retired + 8'd8;
    wait_quiet();
    stress_gates = 1'b0;
    for (int c = 0; c < 4; c++) begin
      check(committed[c] == total[c], $sformatf("class %0d: %0d of %0d sent", c, committed[c], total[c]));
    end
    check(int'(rel_np_count) == np_total, $sformatf("%0d of %0d requests released", rel_np_count, np_total));
    check_consumed("after random traffic");
    $display("  sent %0d, %0d, %0d, %0d across %0d fabric resets and %0d link drops; released %0d",
             commit_count[0], commit_count[1], commit_count[2], commit_count[3], resets, falls, rel_np_count);
    $display("  discarded %0d, %0d, %0d, %0d at link drops", discard_count[0], discard_count[1],
             discard_count[2], discard_count[3]);
    $display("  %0d commits dropped at the queues, %0d picks squashed, %0d committed TLPs discarded",
             dropped_commits, squashed_picks, discarded_total);
    rx_cr_pd       <= '0;
    rx_occ_ph      <= '0;
    posted_retired <= '0;
    np_total = 0;
  endtask

  initial begin
    tl_rst_n     = 1'b0;
    fab_rst_tl_n = 1'b1;
    test_header_wrap();
    test_data_wrap();
    test_ordering();
    test_void_entry();
    test_round_robin();
    test_latency();
    test_release();
    test_link_down();
    test_fall_window();
    test_rise_window();
    test_receive_restart();
    test_give_back();
    test_give_back_window();
    test_give_back_after_link_down();
    test_injection(1'b0);
    test_injection(1'b1);
    test_injection_link_down();
    test_random(20000);
    if (failures == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
