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
  logic           commit_valid;
  logic [1:0]     commit_class;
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
    .commit_valid        (commit_valid),
    .commit_class        (commit_class),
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
  int         charged_from [4];
  bit         hold_starts [4];
  int         dropped_commits;
  int         squashed_picks;
  int         started_at_reset;
  logic [4:0] q_credits [4][DEPTH];
  logic       q_ordered [4][DEPTH];
  bit         q_void [4][DEPTH];
  logic [7:0] q_tag [4][DEPTH];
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
        tx_heads[2*c + k].posted_tag   = q_tag[c][index % DEPTH];
      end
    end
  end

  task automatic enqueue(input int c, input int credits, input bit ordered, input bit last);
    int index;
    index = total[c] % DEPTH;
    q_credits[c][index] = 5'(credits);
    q_ordered[c][index] = ordered;
    q_void[c][index]    = 1'b0;
    q_tag[c][index]     = (c == 0) ? 8'(last) : 8'(posted_enqueued);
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
    total[0]++;
    posted_enqueued++;
  endtask

  function automatic int fc_type(input int c);
    return (c >= 2) ? 2 : c;
  endfunction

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

      if (!(c == 0 && q_void[c][index])) begin
        consumed_hdr[t]  = consumed_hdr[t] + 1;
        consumed_data[t] = consumed_data[t] + int'(q_credits[c][index]);
      end
      if (!infinite_hdr[t] && ((limit_hdr[t] - consumed_hdr[t]) & 255) > 128) begin
        $error("type %0d header credit overrun", t);
        failures++;
      end
      if (!infinite_data[t] && ((limit_data[t] - consumed_data[t]) & 4095) > 2048) begin
        $error("type %0d data credit overrun", t);
        failures++;
      end

      committed[c] <= committed[c] + 1;
      commit_count[c]++;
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

  // Clear the partner's counts on link-down, leaving the picks not yet started uncharged
  task automatic model_link_down();
    for (int t = 0; t < 3; t++) begin
      consumed_hdr[t]  = 0;
      consumed_data[t] = 0;
    end
    for (int c = 0; c < 4; c++) begin
      charged_from[c] = committed[c];
    end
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
      for (int i = (started[c] > charged_from[c]) ? started[c] : charged_from[c]; i < committed[c]; i++) begin
        if (!(c == 0 && q_void[c][i % DEPTH])) begin
          consumed_hdr[t]  -= 1;
          consumed_data[t] -= int'(q_credits[c][i % DEPTH]);
        end
        discarded++;
      end
      total[c]        = 0;
      committed[c]    = 0;
      started[c]      = 0;
      charged_from[c] = 0;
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
      started[c]      = 0;
      charged_from[c] = 0;
      hold_starts[c]  = 1'b0;
      commit_count[c] = 0;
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

  // Link down clears the partner's credits and keeps the head indices
  task automatic test_link_down();
    int discarded;
    $display("[%0d] link down with head indices above 0", cycle);
    start(5, 0, 0, 0, 0, 0);

    // Six posted entries, a relaxed request, a request ordered behind all six, two more entries
    for (int i = 0; i < 6; i++) begin
      enqueue(0, 0, 1'b0, 1'b1);
    end
    enqueue(1, 0, 1'b0, 1'b0);
    enqueue(1, 0, 1'b1, 1'b0);
    enqueue(0, 0, 1'b0, 1'b1);
    enqueue(0, 0, 1'b0, 1'b1);
    wait_quiet();
    check(commit_count[0] == 5, $sformatf("five posted TLPs before link down, %0d sent", commit_count[0]));
    check(commit_count[1] == 1, "relaxed request sent, ordered one waits for the sixth posted entry");

    // Take InitFC while the link is down and send nothing
    dl_link_up <= 1'b0;
    step(1);
    model_link_down();
    step(5);
    send_fc(0, 3, 0);
    send_fc(1, 0, 0);
    send_fc(2, 0, 0);
    step(20);
    check(commit_count[0] == 5 && commit_count[1] == 1, "nothing picked while the link is down");

    // Resume at the same head indices
    dl_link_up <= 1'b1;
    wait_quiet();
    check(commit_count[0] == 8, $sformatf("three posted TLPs after InitFC 3, %0d sent in all", commit_count[0]));
    check(commit_count[1] == 2, "ordered request follows the sixth posted entry");
    check_consumed("after link up");

    // A fabric reset empties the queues and restarts their numbering
    fabric_reset(discarded);
    send_fc(0, 6, 0);
    for (int i = 0; i < 8; i++) begin
      enqueue(0, 0, 1'b0, 1'b1);
    end
    wait_quiet();
    check(commit_count[0] == 11, $sformatf("three more posted TLPs after the fabric reset, %0d in all",
                                           commit_count[0]));
    check_consumed("after the fabric reset");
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

    dl_link_up <= 1'b0;
    step(1);
    model_link_down();
    step(5);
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
    $display("[%0d] random traffic with extra shadow cycles and fabric resets", cycle);
    start(8, 40, 4, 20, 6, 30);
    enqueued        = 0;
    resets          = 0;
    discarded_total = 0;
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

      // Return credits in small steps
      if ($urandom_range(7, 0) == 0) begin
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
    $display("  sent %0d, %0d, %0d, %0d across %0d fabric resets; released %0d", commit_count[0],
             commit_count[1], commit_count[2], commit_count[3], resets, rel_np_count);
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
    test_give_back();
    test_give_back_window();
    test_give_back_after_link_down();
    test_injection(1'b0);
    test_injection(1'b1);
    test_random(20000);
    if (failures == 0) begin
      $display("ENGINE PASS");
    end else begin
      $display("ENGINE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
