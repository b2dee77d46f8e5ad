// Reset bridge check
`timescale 1ns/1ps

module rst_bridge_tb;

  localparam real TL_HALF  = 0.5882;
  localparam real FAB_HALF = 0.5;

  logic tl_clk      = 1'b0;
  logic fab_clk     = 1'b0;
  logic tl_rst_pin  = 1'b0;
  logic fab_rst_pin = 1'b0;
  logic scan_mode   = 1'b0;

  always #(TL_HALF) tl_clk = ~tl_clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // Design under test: both directions, wired as in the top
  logic tl_rst_sync_n;
  logic fab_rst_sync_n;
  logic tl_logic_rst_n;
  logic tl_own_rst_n;
  logic fab_logic_rst_n;
  logic fab_own_rst_n;
  logic fab_rst_tl_n;
  logic fab_rst_tl_seen;
  logic tl_rst_fab_n;
  logic tl_rst_fab_seen;
  logic tl_busy;
  logic fab_busy;

  natron_rst_sync u_tl_rst_sync (
    .clk       (tl_clk),
    .arst_n    (tl_rst_pin),
    .scan_mode (scan_mode),
    .rst_n     (tl_rst_sync_n)
  );

  natron_rst_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .arst_n    (fab_rst_pin),
    .scan_mode (scan_mode),
    .rst_n     (fab_rst_sync_n)
  );

  natron_rst_bridge u_tl_rst_bridge (
    .src_clk         (tl_clk),
    .src_rst_n       (tl_rst_sync_n),
    .scan_mode       (scan_mode),
    .src_logic_rst_n (tl_logic_rst_n),
    .src_end_rst_n   (tl_own_rst_n),
    .dst_clk         (fab_clk),
    .dst_busy        (fab_busy),
    .dst_hold        (tl_rst_fab_seen),
    .dst_rst_n       (tl_rst_fab_n)
  );

  natron_rst_bridge u_fab_rst_bridge (
    .src_clk         (fab_clk),
    .src_rst_n       (fab_rst_sync_n),
    .scan_mode       (scan_mode),
    .src_logic_rst_n (fab_logic_rst_n),
    .src_end_rst_n   (fab_own_rst_n),
    .dst_clk         (tl_clk),
    .dst_busy        (tl_busy),
    .dst_hold        (fab_rst_tl_seen),
    .dst_rst_n       (fab_rst_tl_n)
  );

  logic tl_q_rst_n;
  logic fab_q_rst_n;

  assign tl_q_rst_n  = tl_own_rst_n & fab_rst_tl_n;
  assign fab_q_rst_n = fab_own_rst_n & tl_rst_fab_n;

  // Failure reporting
  bit checking = 1'b0;
  int failures = 0;
  int fail_edge = 0;
  int fail_defer = 0;
  int fail_pointer = 0;
  int fail_order = 0;
  int fail_closed = 0;
  int fail_scan = 0;

  int fail_count [string];

  // Print the first few failures of each check
  function automatic void fail(string check, string text);
    failures++;
    fail_count[check] = fail_count.exists(check) ? fail_count[check] + 1 : 1;
    if (fail_count[check] <= 5) begin
      $display("FAIL %s: %s at %0.3f ns", check, text, $realtime);
    end
  endfunction

  // Transfers that read a domain's queue ends, which the far reset must not cut
  int tl_transfer;
  int fab_transfer;

  always @(posedge tl_clk) begin
    if (checking && tl_transfer != 0 && !fab_rst_tl_n) begin
      fail_defer++;
      fail("defer", "fab_rst_tl_n applied during a link-side transfer");
    end
    if (!tl_logic_rst_n || !tl_q_rst_n) begin
      tl_transfer <= 0;
    end else if (tl_transfer != 0) begin
      tl_transfer <= tl_transfer - 1;
    end else if (!fab_rst_tl_seen && $urandom_range(3, 0) == 0) begin
      tl_transfer <= $urandom_range(40, 1);
    end
  end

  always @(posedge fab_clk) begin
    if (checking && fab_transfer != 0 && !tl_rst_fab_n) begin
      fail_defer++;
      fail("defer", "tl_rst_fab_n applied during a fabric-side transfer");
    end
    if (!fab_logic_rst_n || !fab_q_rst_n) begin
      fab_transfer <= 0;
    end else if (fab_transfer != 0) begin
      fab_transfer <= fab_transfer - 1;
    end else if (!tl_rst_fab_seen && $urandom_range(3, 0) == 0) begin
      fab_transfer <= $urandom_range(40, 1);
    end
  end

  assign tl_busy  = tl_transfer != 0;
  assign fab_busy = fab_transfer != 0;

  // Queue pointers: each domain writes a Gray pointer that the other reads through two flops
  logic [5:0] tl_wr_ptr;
  logic [5:0] tl_wr_gray;
  logic [5:0] fab_wr_ptr;
  logic [5:0] fab_wr_gray;
  logic [5:0] tl_gray_fab [2];
  logic [5:0] fab_gray_tl [2];

  function automatic logic [5:0] to_binary(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  always @(posedge tl_clk) begin
    if (!tl_q_rst_n) begin
      tl_wr_ptr  <= '0;
      tl_wr_gray <= '0;
    end else begin
      if (tl_logic_rst_n && $urandom_range(1, 0) == 1) begin
        tl_wr_ptr <= tl_wr_ptr + 6'd1;
      end
      tl_wr_gray <= tl_wr_ptr ^ (tl_wr_ptr >> 1);
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_q_rst_n) begin
      fab_wr_ptr  <= '0;
      fab_wr_gray <= '0;
    end else begin
      if (fab_logic_rst_n && $urandom_range(1, 0) == 1) begin
        fab_wr_ptr <= fab_wr_ptr + 6'd1;
      end
      fab_wr_gray <= fab_wr_ptr ^ (fab_wr_ptr >> 1);
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_q_rst_n) begin
      tl_gray_fab[0] <= '0;
      tl_gray_fab[1] <= '0;
    end else begin
      tl_gray_fab[0] <= tl_wr_gray;
      tl_gray_fab[1] <= tl_gray_fab[0];
    end
  end

  always @(posedge tl_clk) begin
    if (!tl_q_rst_n) begin
      fab_gray_tl[0] <= '0;
      fab_gray_tl[1] <= '0;
    end else begin
      fab_gray_tl[0] <= fab_wr_gray;
      fab_gray_tl[1] <= fab_gray_tl[0];
    end
  end

  // Check that a live reader only ever sees its pointer step forward, by at most one step of the writer per
  // reader cycle: one on the faster fabric clock, two on the link side
  logic [5:0] fab_read_prev;
  logic       fab_live_prev = 1'b0;
  logic [5:0] tl_read_prev;
  logic       tl_live_prev = 1'b0;

  always @(posedge fab_clk) begin
    logic [5:0] step;
    step = to_binary(tl_gray_fab[1]) - fab_read_prev;
    if (checking && fab_live_prev && fab_logic_rst_n && fab_q_rst_n && step > 6'd1) begin
      fail_pointer++;
      fail("pointer", $sformatf("fabric reader saw the tl pointer move from %0d to %0d", fab_read_prev,
                                to_binary(tl_gray_fab[1])));
    end
    fab_read_prev <= to_binary(tl_gray_fab[1]);
    fab_live_prev <= fab_logic_rst_n & fab_q_rst_n;
  end

  always @(posedge tl_clk) begin
    logic [5:0] step;
    step = to_binary(fab_gray_tl[1]) - tl_read_prev;
    if (checking && tl_live_prev && tl_logic_rst_n && tl_q_rst_n && step > 6'd2) begin
      fail_pointer++;
      fail("pointer", $sformatf("link-side reader saw the fabric pointer move from %0d to %0d", tl_read_prev,
                                to_binary(fab_gray_tl[1])));
    end
    tl_read_prev <= to_binary(fab_gray_tl[1]);
    tl_live_prev <= tl_logic_rst_n & tl_q_rst_n;
  end

  // Check that every far reset and acknowledge changes right after an edge of its own clock
  realtime tl_edge;
  realtime fab_edge;

  always @(posedge tl_clk) tl_edge = $realtime;
  always @(posedge fab_clk) fab_edge = $realtime;

  always @(fab_rst_tl_n or fab_rst_tl_seen or tl_own_rst_n) begin
    if (checking && !scan_mode && $realtime != tl_edge) begin
      fail_edge++;
      fail("edge", "a link-side reset output changed away from a tl_clk edge");
    end
  end

  always @(tl_rst_fab_n or tl_rst_fab_seen or fab_own_rst_n) begin
    if (checking && !scan_mode && $realtime != fab_edge) begin
      fail_edge++;
      fail("edge", "a fabric-side reset output changed away from a fab_clk edge");
    end
  end

  // Check the order of one domain's handshake: own ends after the far ends, and closed until the far
  // ends are released again
  bit tl_episode;
  bit tl_end_done;
  bit tl_far_done;
  bit fab_episode;
  bit fab_end_done;
  bit fab_far_done;
  int tl_opened;
  int fab_opened;

  always @(negedge tl_rst_pin) begin
    tl_episode  = 1'b1;
    tl_end_done = 1'b0;
    tl_far_done = 1'b0;
  end

  always @(negedge fab_rst_pin) begin
    fab_episode  = 1'b1;
    fab_end_done = 1'b0;
    fab_far_done = 1'b0;
  end

  always @(negedge tl_own_rst_n) begin
    if (checking && tl_rst_fab_n) begin
      fail_order++;
      fail("order", "link-side queue ends reset while the fabric ends are out of reset");
    end
  end

  always @(negedge fab_own_rst_n) begin
    if (checking && fab_rst_tl_n) begin
      fail_order++;
      fail("order", "fabric queue ends reset while the link-side ends are out of reset");
    end
  end

  always @(posedge tl_clk) begin
    if (tl_episode && !tl_own_rst_n) tl_end_done = 1'b1;
    if (fab_episode && !fab_rst_tl_n) fab_far_done = 1'b1;
  end

  always @(posedge fab_clk) begin
    if (fab_episode && !fab_own_rst_n) fab_end_done = 1'b1;
    if (tl_episode && !tl_rst_fab_n) tl_far_done = 1'b1;
  end

  always @(posedge tl_logic_rst_n) begin
    if (checking && !scan_mode && tl_episode) begin
      if (!tl_end_done || !tl_far_done || !tl_rst_fab_n || !tl_own_rst_n) begin
        fail_closed++;
        fail("closed", "link side opened before its handshake completed");
      end
    end
    tl_episode = 1'b0;
    tl_opened++;
  end

  always @(posedge fab_logic_rst_n) begin
    if (checking && !scan_mode && fab_episode) begin
      if (!fab_end_done || !fab_far_done || !fab_rst_tl_n || !fab_own_rst_n) begin
        fail_closed++;
        fail("closed", "fabric side opened before its handshake completed");
      end
    end
    fab_episode = 1'b0;
    fab_opened++;
  end

  // Measure how long each domain stays closed after its reset input rises
  realtime tl_release;
  realtime fab_release;
  real     tl_closed_max  = 0.0;
  real     fab_closed_max = 0.0;
  int      tl_deferred    = 0;
  int      fab_deferred   = 0;

  always @(posedge tl_rst_pin) begin
    tl_release = $realtime;
    if (tl_own_rst_n) tl_deferred++;
  end

  always @(posedge fab_rst_pin) begin
    fab_release = $realtime;
    if (fab_own_rst_n) fab_deferred++;
  end

  always @(posedge tl_logic_rst_n) begin
    if (checking && ($realtime - tl_release) / (2.0 * TL_HALF) > tl_closed_max) begin
      tl_closed_max = ($realtime - tl_release) / (2.0 * TL_HALF);
    end
  end

  always @(posedge fab_logic_rst_n) begin
    if (checking && ($realtime - fab_release) / (2.0 * FAB_HALF) > fab_closed_max) begin
      fab_closed_max = ($realtime - fab_release) / (2.0 * FAB_HALF);
    end
  end

  // Stimulus
  task automatic wait_open(string where);
    fork
      begin
        wait (tl_logic_rst_n && fab_logic_rst_n && tl_q_rst_n && fab_q_rst_n);
      end
      begin
        repeat (400) @(posedge tl_clk);
        fail_closed++;
        fail("closed", $sformatf("%s: the domains never opened again", where));
      end
    join_any
    disable fork;
  endtask

  // Assert a reset at a fraction of the other clock's period, hold it for some cycles of its own clock, and
  // release it at another fraction
  task automatic pulse(bit link_side, bit fabric_side, real phase, int cycles);
    real release_phase;
    release_phase = $urandom_range(999, 0) / 1000.0;
    if (link_side) begin
      @(posedge fab_clk);
      #(phase * 2.0 * FAB_HALF);
      tl_rst_pin = 1'b0;
      if (fabric_side) begin
        #(phase * 0.3);
        fab_rst_pin = 1'b0;
      end
      repeat (cycles) @(posedge tl_clk);
      #(release_phase * 2.0 * TL_HALF);
      tl_rst_pin = 1'b1;
      if (fabric_side) begin
        repeat ($urandom_range(3, 0)) @(posedge fab_clk);
        fab_rst_pin = 1'b1;
      end
    end else begin
      @(posedge tl_clk);
      #(phase * 2.0 * TL_HALF);
      fab_rst_pin = 1'b0;
      repeat (cycles) @(posedge fab_clk);
      #(release_phase * 2.0 * FAB_HALF);
      fab_rst_pin = 1'b1;
    end
  endtask

  localparam int PHASES = 32;

  initial begin
    // Bring both domains up from power-on
    repeat (6) @(posedge tl_clk);
    tl_rst_pin  = 1'b1;
    fab_rst_pin = 1'b1;
    wait_open("power-on");
    repeat (20) @(posedge tl_clk);
    checking = 1'b1;

    // Sweep each reset alone, then both, across the other clock
    for (int kind = 0; kind < 3; kind++) begin
      string name;
      name = (kind == 0) ? "tl_rst_n" : (kind == 1) ? "fab_rst_n" : "both resets";
      $display("sweep %s over %0d phases of the other clock", name, PHASES);
      for (int p = 0; p < PHASES; p++) begin
        for (int cycles = 4; cycles <= 10; cycles += 3) begin
          repeat ($urandom_range(60, 5)) @(posedge tl_clk);
          pulse(kind != 1, kind != 0, real'(p) / PHASES, cycles);
          wait_open($sformatf("%s phase %0d", name, p));
        end
      end
    end

    // Check that scan_mode holds every bridge output inactive
    $display("scan_mode with both resets low");
    repeat (20) @(posedge tl_clk);
    checking    = 1'b0;
    scan_mode   = 1'b1;
    tl_rst_pin  = 1'b0;
    fab_rst_pin = 1'b0;
    repeat (8) @(posedge tl_clk);
    if (!tl_logic_rst_n || !tl_own_rst_n || !fab_logic_rst_n || !fab_own_rst_n || !fab_rst_tl_n || !tl_rst_fab_n
        || fab_rst_tl_seen || tl_rst_fab_seen) begin
      fail_scan++;
      fail("scan", "a reset reached the logic in scan_mode");
    end

    $display("link side opened %0d times, at most %0.1f tl_clk cycles after tl_rst_n rose, %0d times released %s",
             tl_opened, tl_closed_max, tl_deferred, "before the acknowledge");
    $display("fabric side opened %0d times, at most %0.1f fab_clk cycles after fab_rst_n rose, %0d times released %s",
             fab_opened, fab_closed_max, fab_deferred, "before the acknowledge");
    $display("failures: edge %0d, defer %0d, pointer %0d, order %0d, closed %0d, scan %0d",
             fail_edge, fail_defer, fail_pointer, fail_order, fail_closed, fail_scan);
    if (failures == 0) begin
      $display("RST BRIDGE PASS");
    end else begin
      $display("RST BRIDGE FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
