// Transmit path unit testbench
module tb_tx_path #(
  parameter int DEPTH = 4
);

  import natron_pkg::*;

  // Clocks and resets
  logic tl_clk  = 1'b0;
  logic fab_clk = 1'b0;
  logic tl_rst_n;
  logic fab_rst_n;

  always #588 tl_clk = ~tl_clk;
  always #500 fab_clk = ~fab_clk;

  logic clk_tx;
  logic tx_clk_en;
  logic tx_wake;
  logic commit_wake;

  // Regional gate of the transmit region, as the top builds it
  logic gate_open;

  // Apply a fabric reset to the tl ends as the top does: hold new starts at once, reset the tl
  // ends for at least 4 cycles once no TLP is open, and keep the fabric ends in reset until then
  logic fab_rst_seen_n = 1'b0;
  logic fab_rst_tl_n   = 1'b0;
  logic fab_reset_owed = 1'b1;
  int   tl_end_reset_cycles = 0;
  logic tx_start_hold;
  logic tx_tlp_open;
  bit   hold_request = 1'b0;

  always @(posedge tl_clk) begin
    fab_rst_seen_n <= fab_rst_n;
    if (!fab_rst_seen_n) fab_reset_owed <= 1'b1;
    if (fab_rst_tl_n) begin
      if (fab_reset_owed && !tx_tlp_open) begin
        fab_rst_tl_n        <= 1'b0;
        tl_end_reset_cycles <= 0;
      end
    end else begin
      tl_end_reset_cycles <= tl_end_reset_cycles + 1;
      if (fab_rst_seen_n && tl_end_reset_cycles >= 4) begin
        fab_rst_tl_n   <= 1'b1;
        fab_reset_owed <= 1'b0;
      end
    end
  end

  assign tx_start_hold = fab_reset_owed | hold_request;

  always @(posedge tl_clk) begin
    tx_clk_en <= tx_wake | commit_wake | ~(tl_rst_n & fab_rst_n & fab_rst_tl_n);
  end

  always_latch begin
    if (!tl_clk) gate_open = tx_clk_en;
  end

  assign clk_tx = tl_clk & gate_open;

  // Device under test
  tx_head_t [7:0] tx_heads;
  logic [31:0]    tx_head_seq;
  logic [1:0][7:0] tx_posted_marks;
  logic           commit_valid;
  logic [1:0]     commit_class;
  logic           commit_discard;
  logic           dl_tx_valid;
  logic           dl_tx_ready;
  logic [127:0]   dl_tx_data;
  logic           dl_tx_sop;
  logic           dl_tx_eop;
  logic [3:0]     dl_tx_keep;
  logic           urq_wr_valid = 1'b0;
  logic           urq_wr_ready;
  logic [95:0]    urq_wr_hdr;
  logic           mmio_valid = 1'b0;
  logic           mmio_ready;
  logic [63:0]    mmio_addr;
  logic [15:0]    mmio_be;
  logic [127:0]   mmio_data;
  logic           npreq_valid = 1'b0;
  logic           npreq_ready;
  logic [2:0]     npreq_kind;
  logic [63:0]    npreq_addr;
  logic [9:0]     npreq_len_dw;
  logic [3:0]     npreq_first_be;
  logic [3:0]     npreq_last_be;
  logic [7:0]     npreq_tag;
  logic [31:0]    npreq_data;
  logic           dcpl_req_valid = 1'b0;
  logic           dcpl_req_ready;
  logic [15:0]    dcpl_requester_id;
  logic [7:0]     dcpl_tag;
  logic [2:0]     dcpl_tc;
  logic [2:0]     dcpl_attr;
  logic [11:0]    dcpl_addr;
  logic [9:0]     dcpl_len_dw;
  logic [3:0]     dcpl_first_be;
  logic [3:0]     dcpl_last_be;
  logic           dcpl_data_valid = 1'b0;
  logic           dcpl_data_ready;
  logic [127:0]   dcpl_data;
  logic           dcpl_data_last;
  logic           dcpl_data_err;
  logic           cfg_mps_256 = 1'b1;
  logic           cfg_rcb_128 = 1'b0;
  logic [2:0]     inj_queue = 3'd0;
  logic           inj_double = 1'b0;
  logic           inj_fab = 1'b0;
  logic           inj_toggle_tl = 1'b0;
  logic [7:0]     events_tl;
  logic [3:0]     events_fab;

  tx_path #(.CPU_QUEUE_DEPTH(DEPTH)) dut (
    .clk_tx            (clk_tx),
    .clk_rx            (tl_clk),
    .clk_tl_free       (tl_clk),
    .clk_fab           (fab_clk),
    .tl_rst_n          (tl_rst_n),
    .tl_own_rst_n      (tl_rst_n),
    .fab_own_rst_n     (fab_rst_n & ~fab_reset_owed),
    .fab_rst_tl_n      (fab_rst_tl_n),
    .tl_rst_fab_n      (tl_rst_n),
    .tl_arst_n         (tl_rst_n),
    .tx_clk_en         (tx_clk_en),
    .rx_clk_en         (1'b1),
    .tx_wake           (tx_wake),
    .dl_tx_valid       (dl_tx_valid),
    .dl_tx_ready       (dl_tx_ready),
    .dl_tx_data        (dl_tx_data),
    .dl_tx_sop         (dl_tx_sop),
    .dl_tx_eop         (dl_tx_eop),
    .dl_tx_keep        (dl_tx_keep),
    .tx_heads          (tx_heads),
    .tx_head_seq       (tx_head_seq),
    .tx_posted_marks   (tx_posted_marks),
    .commit_valid      (commit_valid),
    .commit_class      (commit_class),
    .commit_discard    (commit_discard),
    .link_up           (1'b1),
    .tx_start_hold     (tx_start_hold),
    .tx_tlp_open       (tx_tlp_open),
    .urq_wr_valid      (urq_wr_valid),
    .urq_wr_ready      (urq_wr_ready),
    .urq_wr_hdr        (urq_wr_hdr),
    .mmio_valid        (mmio_valid),
    .mmio_ready        (mmio_ready),
    .mmio_addr         (mmio_addr),
    .mmio_be           (mmio_be),
    .mmio_data         (mmio_data),
    .npreq_valid       (npreq_valid),
    .npreq_ready       (npreq_ready),
    .npreq_kind        (npreq_kind),
    .npreq_addr        (npreq_addr),
    .npreq_len_dw      (npreq_len_dw),
    .npreq_first_be    (npreq_first_be),
    .npreq_last_be     (npreq_last_be),
    .npreq_tag         (npreq_tag),
    .npreq_data        (npreq_data),
    .dcpl_req_valid    (dcpl_req_valid),
    .dcpl_req_ready    (dcpl_req_ready),
    .dcpl_requester_id (dcpl_requester_id),
    .dcpl_tag          (dcpl_tag),
    .dcpl_tc           (dcpl_tc),
    .dcpl_attr         (dcpl_attr),
    .dcpl_addr         (dcpl_addr),
    .dcpl_len_dw       (dcpl_len_dw),
    .dcpl_first_be     (dcpl_first_be),
    .dcpl_last_be      (dcpl_last_be),
    .dcpl_data_valid   (dcpl_data_valid),
    .dcpl_data_ready   (dcpl_data_ready),
    .dcpl_data         (dcpl_data),
    .dcpl_data_last    (dcpl_data_last),
    .dcpl_data_err     (dcpl_data_err),
    .dcpl_data_drop    (1'b0),
    .cfg_mps_256       (cfg_mps_256),
    .cfg_rcb_128       (cfg_rcb_128),
    .inj_queue         (inj_queue),
    .inj_double        (inj_double),
    .inj_fab           (inj_fab),
    .inj_toggle_tl     (inj_toggle_tl),
    .events_tl         (events_tl),
    .events_fab        (events_fab)
  );

  // ---------------------------------------------------------------
  // Engine stand-in: in-order picks, commit four cycles later
  // ---------------------------------------------------------------

  logic [7:0] picked [4];
  logic [4:1] stage_valid;
  logic [1:0] stage_class [5];
  logic       stage_discard [5];
  longint     cycle = 0;
  longint     pick_cycle [$];
  bit         engine_hold = 1'b0;
  bit         engine_discard = 1'b0;
  int         discarded = 0;
  tx_head_t   pick_info [4][$];
  bit         check_tags = 1'b1;
  int         mmio_entries = 0;
  int         entries_closed = 0;

  always @(posedge tl_clk) cycle <= cycle + 1;

  assign commit_wake  = stage_valid[3];
  assign commit_valid = stage_valid[4];
  assign commit_class = stage_class[4];
  assign commit_discard = stage_discard[4];

  // Decide on the falling edge, from values that are stable until the next rising edge
  logic       pick_found;
  logic [1:0] pick_cls;

  always @(negedge tl_clk) begin
    pick_found = 1'b0;
    pick_cls = 2'd0;
    for (int c = 0; c < 4; c++) begin
      logic [7:0] ahead;
      ahead = picked[c] - tx_head_seq[8*c +: 8];
      if (!pick_found && !engine_hold && tl_rst_n && fab_rst_tl_n &&
          ((ahead == 8'd0 && tx_heads[2*c].valid) || (ahead == 8'd1 && tx_heads[2*c+1].valid))) begin
        pick_found = 1'b1;
        pick_cls = 2'(c);
      end
    end
  end

  always @(posedge tl_clk) begin
    if (!tl_rst_n || !fab_rst_tl_n) begin
      stage_valid <= '0;
      for (int c = 0; c < 4; c++) picked[c] <= '0;
    end else begin
      if (pick_found) begin
        tx_head_t head;
        head = (picked[pick_cls] == tx_head_seq[8*pick_cls +: 8]) ? tx_heads[2*pick_cls] : tx_heads[2*pick_cls+1];
        picked[pick_cls] <= picked[pick_cls] + 1'b1;
        pick_cycle.push_back(cycle);
        // A posted head marked ordered is a dropped entry, which closes its entry and sends nothing
        if (pick_cls == CLASS_P && head.ordered) begin
          if (head.data_credits != 5'd0) begin
            $error("dropped posted entry with %0d data credits", head.data_credits);
            errors++;
          end
          if (head.posted_tag[0]) entries_closed++;
        end else if (engine_discard) begin
          // A discarded TLP is struck from the expected list at its pick
          if (expected[pick_cls].size() == 0) begin
            $error("class %0d discarded with no TLP expected", pick_cls);
            errors++;
          end else begin
            void'(expected[pick_cls].pop_front());
          end
          if (pick_cls == CLASS_P && head.posted_tag[0]) entries_closed++;
          discarded++;
        end else begin
          pick_info[pick_cls].push_back(head);
        end
        if (check_tags && pick_cls != CLASS_P && head.posted_tag != 8'(mmio_entries)) begin
          $error("class %0d head stamped %0d, want %0d", pick_cls, head.posted_tag, 8'(mmio_entries));
          errors++;
        end
      end
      stage_valid    <= {stage_valid[3:1], pick_found};
      stage_class[1]   <= pick_cls;
      stage_discard[1] <= engine_discard;
      for (int s = 2; s <= 4; s++) begin
        stage_class[s]   <= stage_class[s-1];
        stage_discard[s] <= stage_discard[s-1];
      end
    end
  end

  // ---------------------------------------------------------------
  // Expected TLPs per class and the link partner
  // ---------------------------------------------------------------

  typedef logic [31:0] dw_list_t [$];
  dw_list_t expected [4][$];
  int       errors = 0;
  int       received [4];
  longint   first_sop_cycle [$];
  longint   eop_cycle [$];
  dw_list_t current;
  bit       ready_random = 1'b0;
  bit       ready_block = 1'b0;
  bit       ignore_tlps = 1'b0;
  bit       in_tlp = 1'b0;

  // Framing holds across every reset but the link side's own
  always @(negedge tl_clk) begin
    if (!tl_rst_n) begin
      in_tlp = 1'b0;
    end else if (dl_tx_valid && dl_tx_ready) begin
      if (dl_tx_sop == in_tlp) begin
        $error("framing broken: sop %0d inside a TLP %0d", dl_tx_sop, in_tlp);
        errors++;
      end
      in_tlp = !dl_tx_eop;
    end
  end

  always @(posedge tl_clk) begin
    dl_tx_ready <= ready_block ? 1'b0 : ready_random ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // No TLP may start once the hold has been seen for a cycle
  int     hold_age = 0;
  longint open_cycles = 0;

  always @(posedge tl_clk) begin
    hold_age <= tx_start_hold ? hold_age + 1 : 0;
    if (tx_tlp_open) open_cycles <= open_cycles + 1;
  end

  // Sample on the falling edge what the next rising edge transfers
  always @(negedge tl_clk) begin
    if (dl_tx_valid && dl_tx_ready) begin
      if (dl_tx_sop) begin
        current = {};
        first_sop_cycle.push_back(cycle);
        if (hold_age >= 2 && !ready_random) begin
          $error("TLP started %0d cycles into a start hold", hold_age);
          errors++;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (dl_tx_keep[i]) current.push_back(dl_tx_data[32*i +: 32]);
      end
      if (dl_tx_eop && !ignore_tlps) begin
        int c;
        dw_list_t want;
        eop_cycle.push_back(cycle);
        // UR completions carry status UR in this bench
        c = (current[0][28:24] == 5'b01010) ? ((current[1][15:13] == 3'b001) ? 3 : 2) :
            (current[0][30] && current[0][28:24] == 5'b00000) ? 0 : 1;
        received[c]++;
        if (pick_info[c].size() == 0) begin
          $error("class %0d TLP sent without a pick", c);
          errors++;
        end else begin
          tx_head_t head;
          logic [4:0] credits;
          logic ordered;
          head = pick_info[c].pop_front();
          credits = (c == 0) ? 5'd1 : (c == 3 || !current[0][30]) ? 5'd0 :
                    (c == 1) ? 5'd1 : 5'((current[0][9:0] + 10'd3) >> 2);
          ordered = (c == 0) ? 1'b0 : (c == 2) ? ~current[0][13] : 1'b1;
          if (head.data_credits != credits || head.ordered != ordered) begin
            $error("class %0d head credits %0d ordered %0d, want %0d %0d", c, head.data_credits,
                   head.ordered, credits, ordered);
            errors++;
          end
          if (c == 0 && head.posted_tag[0]) entries_closed++;
        end
        if (expected[c].size() == 0) begin
          $error("unexpected TLP of class %0d: %h", c, current[0]);
          errors++;
        end else begin
          want = expected[c].pop_front();
          if (want != current) begin
            $error("class %0d TLP mismatch\n  got  %p\n  want %p", c, current, want);
            errors++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Reference TLPs
  // ---------------------------------------------------------------

  function automatic logic [31:0] memory_dw(logic [7:0] tag, logic [11:0] byte_addr);
    return {tag, 8'h5A, 4'h0, byte_addr[11:2], 2'b00};
  endfunction

  function automatic void expect_mwr(logic [63:0] address, int length, logic [3:0] first_be,
                                     logic [3:0] last_be, logic [127:0] data, int first_dw);
    dw_list_t tlp;
    logic is_4dw;
    is_4dw = (address[63:32] != 0);
    tlp.push_back({3'b010 | {2'b00, is_4dw}, 5'd0, 14'd0, 10'(length)});
    tlp.push_back({16'h0000, 8'h00, last_be, first_be});
    if (is_4dw) tlp.push_back(address[63:32]);
    tlp.push_back({address[31:2], 2'b00});
    for (int i = 0; i < length; i++) tlp.push_back(data[32*(first_dw+i) +: 32]);
    expected[0].push_back(tlp);
  endfunction

  function automatic void expect_mmio(logic [63:0] line, logic [15:0] be, logic [127:0] data);
    int first;
    int last;
    bit contiguous;
    first = -1;
    last = -1;
    for (int i = 0; i < 16; i++) if (be[i]) begin if (first < 0) first = i; last = i; end
    contiguous = (first >= 0) && ($countones(be) == last - first + 1);
    if (be == 0) begin
      // No TLP for a beat without strobes
    end else if (contiguous) begin
      int f;
      int l;
      f = first / 4;
      l = last / 4;
      expect_mwr(line + 64'(4*f), l - f + 1, be[4*f +: 4], (l > f) ? be[4*l +: 4] : 4'd0, data, f);
    end else begin
      for (int h = 0; h < 2; h++) begin
        logic [7:0] half;
        half = be[8*h +: 8];
        if (half != 0) begin
          int f;
          f = (half[3:0] != 0) ? 2*h : 2*h + 1;
          if (half[3:0] != 0 && half[7:4] != 0)
            expect_mwr(line + 64'(8*h), 2, half[3:0], half[7:4], data, f);
          else
            expect_mwr(line + 64'(4*f), 1, (half[3:0] != 0) ? half[3:0] : half[7:4], 4'd0, data, f);
        end
      end
    end
  endfunction

  function automatic void expect_completions(logic [15:0] rid, logic [7:0] tag, logic [11:0] addr,
                                             int length, logic [3:0] first_be, logic [3:0] last_be,
                                             int fail_dw, int poison_row);
    int mps;
    int rcb;
    int cur;
    int remain;
    int bytes;
    int fb;
    int lb;
    bit first;
    mps = cfg_mps_256 ? 64 : 32;
    rcb = cfg_rcb_128 ? 32 : 16;
    cur = addr[11:2];
    remain = length;
    fb = 0;
    for (int i = 3; i >= 0; i--) if (first_be[i]) fb = i;
    lb = 3;
    for (int i = 0; i < 4; i++) if (last_be[i]) lb = i;
    if (length == 1) begin
      int hi;
      hi = 0;
      for (int i = 0; i < 4; i++) if (first_be[i]) hi = i;
      bytes = (first_be == 0) ? 1 : hi - fb + 1;
    end else begin
      bytes = 4*length - fb - (3 - lb);
    end
    first = 1'b1;
    while (remain > 0) begin
      int n;
      dw_list_t tlp;
      // The rest goes whole if it fits in MPS, else the completion ends at the last RCB boundary within MPS
      n = (remain <= mps) ? remain : ((cur + mps) / rcb) * rcb - cur;
      if (fail_dw >= 0 && fail_dw < cur + n - addr[11:2]) begin
        tlp.push_back({3'b000, 5'b01010, 24'd0});
        tlp.push_back({16'h0000, 3'b100, 1'b0, 12'(bytes)});
        tlp.push_back({rid, tag, 1'b0, 5'(cur), first ? 2'(fb) : 2'd0});
        expected[2].push_back(tlp);
        return;
      end
      tlp.push_back({3'b010, 5'b01010, 9'd0, (first && poison_row >= 0) ? 1'b1 : 1'b0, 4'd0, 10'(n)});
      tlp.push_back({16'h0000, 3'b000, 1'b0, 12'(bytes)});
      tlp.push_back({rid, tag, 1'b0, 5'(cur), first ? 2'(fb) : 2'd0});
      for (int i = 0; i < n; i++) tlp.push_back(memory_dw(tag, 12'(4*(cur + i))));
      // The injected double-bit error stays in the poisoned data
      if (first && poison_row >= 0) tlp[3 + 4*poison_row] ^= 32'd3;
      expected[2].push_back(tlp);
      bytes -= 4*n - (first ? fb : 0);
      cur += n;
      remain -= n;
      first = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Fabric-side drivers
  // ---------------------------------------------------------------

  task automatic mmio_write(logic [63:0] line, logic [15:0] be, logic [127:0] data, bit check = 1'b1);
    @(negedge fab_clk);
    mmio_valid = 1'b1;
    mmio_addr  = line;
    mmio_be    = be;
    mmio_data  = data;
    while (!mmio_ready) @(negedge fab_clk);
    @(posedge fab_clk);
    mmio_entries++;
    #1 mmio_valid = 1'b0;
    if (check) expect_mmio(line, be, data);
  endtask

  task automatic np_request(logic [2:0] kind, logic [63:0] address, int length, logic [3:0] first_be,
                            logic [3:0] last_be, logic [7:0] tag, logic [31:0] data);
    dw_list_t tlp;
    bit is_cfg;
    bit is_4dw;
    @(negedge fab_clk);
    npreq_valid    = 1'b1;
    npreq_kind     = kind;
    npreq_addr     = address;
    npreq_len_dw   = 10'(length);
    npreq_first_be = first_be;
    npreq_last_be  = last_be;
    npreq_tag      = tag;
    npreq_data     = data;
    while (!npreq_ready) @(negedge fab_clk);
    @(posedge fab_clk);
    #1 npreq_valid = 1'b0;
    is_cfg = (kind != 0);
    is_4dw = !is_cfg && address[63:32] != 0;
    if (!is_cfg) begin
      tlp.push_back({2'b00, is_4dw, 5'd0, 14'd0, 10'(length)});
      tlp.push_back({16'h0000, tag, last_be, first_be});
      if (is_4dw) tlp.push_back(address[63:32]);
      tlp.push_back({address[31:2], 2'b00});
    end else begin
      bit is_write;
      is_write = (kind == 2 || kind == 4);
      tlp.push_back({1'b0, is_write, 1'b0, (kind >= 3) ? 5'b00101 : 5'b00100, 14'd0, 10'd1});
      tlp.push_back({16'h0000, tag, 4'd0, first_be});
      tlp.push_back({address[27:12], 4'd0, address[11:2], 2'b00});
      if (is_write) tlp.push_back(data);
    end
    expected[1].push_back(tlp);
  endtask

  time dcpl_accept_time [$];

  task automatic dma_read(logic [7:0] tag, logic [11:0] addr, int length, logic [3:0] first_be,
                          logic [3:0] last_be, int fail_line = -1, int poison_row = -1,
                          logic [2:0] attr = 3'd0);
    int lines;
    expect_completions(16'h0100 + 16'(tag), tag, addr, length, first_be, last_be,
                       (fail_line < 0) ? -1 : ((fail_line == 0) ? 0 : (fail_line * 4) - int'(addr[3:2])), poison_row);
    @(negedge fab_clk);
    dcpl_req_valid    = 1'b1;
    dcpl_requester_id = 16'h0100 + 16'(tag);
    dcpl_tag          = tag;
    dcpl_tc           = 3'd0;
    dcpl_attr         = attr;
    dcpl_addr         = addr;
    dcpl_len_dw       = 10'(length);
    dcpl_first_be     = first_be;
    dcpl_last_be      = last_be;
    while (!dcpl_req_ready) @(negedge fab_clk);
    @(posedge fab_clk);
    dcpl_accept_time.push_back($time);
    #1 dcpl_req_valid = 1'b0;
    lines = (addr[3:2] + length + 3) / 4;
    for (int i = 0; i < lines; i++) begin
      logic [11:0] line;
      line = {addr[11:4], 4'h0} + 12'(16*i);
      // Arm the injection while the previous row is written, so that it hits this row
      if (i == poison_row) inject(ECCQ_TX_PAYLOAD, 1'b1);
      @(negedge fab_clk);
      dcpl_data_valid = 1'b1;
      for (int j = 0; j < 4; j++) dcpl_data[32*j +: 32] = memory_dw(tag, line + 12'(4*j));
      dcpl_data_last = (i == lines - 1);
      dcpl_data_err  = (i == fail_line);
      while (!dcpl_data_ready) @(negedge fab_clk);
      @(posedge fab_clk);
      #1 dcpl_data_valid = 1'b0;
    end
  endtask

  task automatic inject(logic [2:0] queue, bit double);
    @(negedge fab_clk);
    inj_queue  = queue;
    inj_double = double;
    inj_fab    = 1'b1;
    @(negedge fab_clk);
    inj_fab = 1'b0;
  endtask

  task automatic drain(int limit = 3000);
    int idle;
    idle = 0;
    while (idle < 40 && limit > 0) begin
      @(posedge tl_clk);
      limit--;
      if (dl_tx_valid) idle = 0; else idle++;
    end
  endtask

  function automatic int pending_expected();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  task automatic check_drained(string name);
    drain();
    if (pending_expected() != 0) begin
      $error("%s: %0d expected TLPs not seen", name, pending_expected());
      errors++;
      for (int c = 0; c < 4; c++) expected[c] = {};
    end
    $display("[%0t] %s done, errors so far %0d", $time, name, errors);
  endtask

  // Count error events
  int single_events = 0;
  int double_events = 0;

  always @(negedge tl_clk) begin
    if (tx_clk_en && events_tl[EV_ECC_SINGLE]) single_events++;
    if (tx_clk_en && events_tl[EV_ECC_DOUBLE]) double_events++;
  end

  // ---------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------

  initial begin
    tl_rst_n  = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge tl_clk);
    tl_rst_n  = 1'b1;
    fab_rst_n = 1'b1;
    repeat (20) @(posedge tl_clk);
    @(negedge tl_clk);
    if ($isunknown({dl_tx_valid, tx_wake, urq_wr_ready, mmio_ready, npreq_ready, dcpl_req_ready,
                    dcpl_data_ready, events_tl, events_fab, tx_head_seq}) ||
        $isunknown({tx_heads[0].valid, tx_heads[1].valid, tx_heads[2].valid, tx_heads[3].valid,
                    tx_heads[4].valid, tx_heads[5].valid, tx_heads[6].valid, tx_heads[7].valid})) begin
      $error("control output unknown after reset");
      errors++;
    end

    // Latency of one request per class, from closed gates with the head already prefetched
    for (int c = 0; c < 4; c++) begin
      $display("case: class %0d latency from closed gates", c);
      engine_hold = 1'b1;
      case (c)
        0: mmio_write(64'h0000_0000_8000_0000, 16'h00FF, 128'h0123);
        1: np_request(3'd0, 64'h0000_0000_8000_0040, 4, 4'hF, 4'hF, 8'h11, 32'd0);
        2: dma_read(8'h10, 12'h040, 16, 4'hF, 4'hF);
        default: begin
          dw_list_t tlp;
          @(negedge tl_clk);
          urq_wr_valid = 1'b1;
          urq_wr_hdr   = {16'h0200, 8'h3F, 8'h00, 16'h0000, 3'b001, 13'd4, 32'h0A00_0000};
          tlp.push_back(32'h0A00_0000);
          tlp.push_back({16'h0000, 3'b001, 13'd4});
          tlp.push_back({16'h0200, 8'h3F, 8'h00});
          expected[3].push_back(tlp);
          while (!urq_wr_ready) @(negedge tl_clk);
          @(posedge tl_clk);
          #1 urq_wr_valid = 1'b0;
        end
      endcase
      repeat (60) @(posedge tl_clk);
      if (tx_clk_en) begin
        $error("transmit region still clocked while idle");
        errors++;
      end
      pick_cycle = {};
      first_sop_cycle = {};
      engine_hold = 1'b0;
      check_drained("latency");
      $display("latency class %0d: %0d cycles from pick to first beat", c, first_sop_cycle[0] - pick_cycle[0]);
      if (first_sop_cycle[0] - pick_cycle[0] != 5) begin
        $error("first beat %0d cycles after the pick, want 5", first_sop_cycle[0] - pick_cycle[0]);
        errors++;
      end
    end

    $display("case: non-posted formats");
    np_request(3'd0, 64'h0000_0012_3456_7000, 32, 4'hF, 4'h7, 8'h12, 32'd0);
    np_request(3'd1, 64'h1018_9ABC, 1, 4'hF, 4'h0, 8'h13, 32'd0);
    np_request(3'd2, 64'h1000_8104, 1, 4'h3, 4'h0, 8'h14, 32'hCAFE_F00D);
    np_request(3'd3, 64'h1230_0FFC, 1, 4'hF, 4'h0, 8'h15, 32'd0);
    np_request(3'd4, 64'h1230_0010, 1, 4'h1, 4'h0, 8'h16, 32'h1234_5678);
    check_drained("np formats");

    $display("case: MMIO writes");
    mmio_write(64'h0000_0000_8000_0000, 16'hFFFF, 128'h33333333_22222222_11111111_00000000);
    mmio_write(64'h0000_0000_8000_0010, 16'h0F0F, 128'h77777777_66666666_55555555_44444444);
    mmio_write(64'h0000_0000_8000_0020, 16'h8001, 128'hBBBBBBBB_AAAAAAAA_99999999_88888888);
    mmio_write(64'h0000_0000_8000_0030, 16'h0FF8, 128'hFFFFFFFF_EEEEEEEE_DDDDDDDD_CCCCCCCC);
    mmio_write(64'h0000_0000_8000_0040, 16'h5555, 128'h03030303_02020202_01010101_00000000);
    mmio_write(64'h0000_0004_0000_0050, 16'h00F0, 128'h13131313_12121212_11111111_10101010);
    mmio_write(64'h0000_0004_0000_0060, 16'hFFF0, 128'h23232323_22222222_21212121_20202020);
    mmio_write(64'h0000_0000_8000_0070, 16'h0005, 128'h33333333_32323232_31313131_30303030);
    check_drained("mmio");

    $display("case: completions");
    dma_read(8'h21, 12'h000, 64, 4'hF, 4'hF);
    dma_read(8'h22, 12'h200, 128, 4'hF, 4'hF);
    dma_read(8'h23, 12'h044, 64, 4'hE, 4'h3);
    dma_read(8'h24, 12'h3F8, 5, 4'h8, 4'h1);
    dma_read(8'h25, 12'h10C, 1, 4'h6, 4'h0);
    dma_read(8'h26, 12'h104, 2, 4'h0, 4'h0);
    check_drained("completions mps 256 rcb 64");
    cfg_mps_256 = 1'b0;
    cfg_rcb_128 = 1'b1;
    dma_read(8'h27, 12'h000, 64, 4'hF, 4'hF);
    dma_read(8'h28, 12'h0A4, 40, 4'hF, 4'hF);
    check_drained("completions mps 128 rcb 128");
    cfg_mps_256 = 1'b1;
    cfg_rcb_128 = 1'b0;

    $display("case: completer abort");
    dma_read(8'h31, 12'h000, 128, 4'hF, 4'hF, 20);
    dma_read(8'h32, 12'h048, 16, 4'hF, 4'hF, 0);
    dma_read(8'h33, 12'h100, 4, 4'hF, 4'hF);
    check_drained("completer abort");

    $display("case: UR completions");
    for (int i = 0; i < 3; i++) begin
      dw_list_t tlp;
      @(negedge tl_clk);
      urq_wr_valid = 1'b1;
      urq_wr_hdr   = {16'h0200, 8'(8'h40 + i), 8'h00, 16'h0000, 3'b001, 13'd4, 32'h0A00_0000};
      tlp = {};
      tlp.push_back(32'h0A00_0000);
      tlp.push_back({16'h0000, 3'b001, 13'd4});
      tlp.push_back({16'h0200, 8'(8'h40 + i), 8'h00});
      expected[3].push_back(tlp);
      while (!urq_wr_ready) @(negedge tl_clk);
      @(posedge tl_clk);
      #1 urq_wr_valid = 1'b0;
    end
    check_drained("ur");

    $display("case: ECC injection");
    inject(ECCQ_TX_HEADER, 1'b0);
    np_request(3'd0, 64'h0000_0000_8000_1000, 1, 4'hF, 4'h0, 8'h51, 32'd0);
    check_drained("header single");
    dma_read(8'h52, 12'h000, 16, 4'hF, 4'hF, -1, 0);
    check_drained("payload double");
    // Every row is checked before the header leaves, so a late row still poisons the completion
    dma_read(8'h55, 12'h000, 64, 4'hF, 4'hF, -1, 9);
    dma_read(8'h56, 12'h100, 64, 4'hF, 4'hF);
    check_drained("payload double in row 9");
    inject(ECCQ_MMIO, 1'b1);
    mmio_write(64'h0000_0000_8000_0100, 16'hFFFF, 128'h1, 1'b0);
    check_drained("mmio double");
    // A dropped completion header must not shift the rows of the next one
    inject(ECCQ_TX_HEADER, 1'b1);
    fork
      begin
        dma_read(8'h53, 12'h000, 8, 4'hF, 4'hF);
        dma_read(8'h54, 12'h040, 9, 4'hF, 4'hF);
      end
    join
    void'(expected[2].pop_front());
    check_drained("completion header double");
    // A row whose end-of-TLP tag is lost leaves the buffer full with no tag in it, and the
    // completion at its head must still start
    engine_hold = 1'b1;
    fork
      begin
        dma_read(8'h57, 12'h000, 64, 4'hF, 4'hF);
        dma_read(8'h58, 12'h100, 64, 4'hF, 4'hF);
      end
      begin
        logic [128:0] word;
        do @(negedge tl_clk); while (!(dut.u_payload_queue.raw_valid && dut.u_payload_queue.fixed_word[128]));
        word = dut.u_payload_queue.fixed_word;
        force dut.u_payload_queue.fixed_word = {1'b0, word[127:0]};
        @(negedge tl_clk);
        release dut.u_payload_queue.fixed_word;
      end
    join
    repeat (60) @(posedge tl_clk);
    engine_hold = 1'b0;
    check_drained("lost end-of-TLP tag");

    if (single_events != 1 || double_events != 4) begin
      $error("events: %0d single, %0d double, want 1 and 4", single_events, double_events);
      errors++;
    end

    if (entries_closed != mmio_entries) begin
      $error("%0d entries closed by posted heads, %0d written", entries_closed, mmio_entries);
      errors++;
    end

    $display("case: back-to-back 256-byte completions");
    engine_hold = 1'b1;
    first_sop_cycle = {};
    eop_cycle = {};
    for (int i = 0; i < 8; i++) dma_read(8'h60 + 8'(i), 12'(256 * (i % 8)), 64, 4'hF, 4'hF, -1, (i == 3) ? 9 : -1);
    repeat (20) @(posedge tl_clk);
    engine_hold = 1'b0;
    check_drained("throughput");
    $display("completion rate: %0.2f cycles per 256 bytes",
             real'(eop_cycle[7] - first_sop_cycle[0] + 1) / 8.0);
    if (eop_cycle[7] - first_sop_cycle[0] + 1 > 8 * 17) begin
      $error("8 completions of 256 bytes took %0d cycles", eop_cycle[7] - first_sop_cycle[0] + 1);
      errors++;
    end
    for (int i = 1; i < 8; i++) begin
      if (first_sop_cycle[i] != eop_cycle[i-1] + 1) begin
        $error("completion %0d started %0d cycles after the previous one ended", i,
               first_sop_cycle[i] - eop_cycle[i-1]);
        errors++;
      end
    end

    // Build 256-byte completions at most every 18 fab_clk cycles, a tenth faster than the
    // link sends them, so that the link always finds the next one queued
    $display("case: streamed 256-byte completions");
    first_sop_cycle = {};
    eop_cycle = {};
    dcpl_accept_time = {};
    for (int i = 0; i < 24; i++) dma_read(8'hA0 + 8'(i), 12'(256 * (i % 8)), 64, 4'hF, 4'hF);
    check_drained("streamed");
    $display("completion rate, streamed: %0.2f cycles per 256 bytes after the first 4",
             real'(eop_cycle[23] - first_sop_cycle[4] + 1) / 20.0);
    $display("completion build rate: %0.2f fab_clk cycles per 256 bytes",
             real'(dcpl_accept_time[23] - dcpl_accept_time[4]) / 19.0 / 1000.0);
    if (eop_cycle[23] - first_sop_cycle[4] + 1 > 20 * 17) begin
      $error("20 streamed completions of 256 bytes took %0d cycles", eop_cycle[23] - first_sop_cycle[4] + 1);
      errors++;
    end
    if (dcpl_accept_time[23] - dcpl_accept_time[4] > 19 * 18 * 1000) begin
      $error("19 streamed completions were built in %0d ps", dcpl_accept_time[23] - dcpl_accept_time[4]);
      errors++;
    end

    $display("case: start hold");
    hold_request = 1'b1;
    open_cycles = 0;
    fork
      mmio_write(64'h0000_0000_8000_0400, 16'hFFFF, 128'h0404_0303_0202_0101);
      np_request(3'd0, 64'h0000_0000_8000_0440, 2, 4'hF, 4'hF, 8'hC0, 32'd0);
      dma_read(8'hC1, 12'h000, 64, 4'hF, 4'hF);
    join
    repeat (100) @(posedge tl_clk);
    if (open_cycles != 0 || pending_expected() != 3) begin
      $error("start hold: %0d TLPs of 3 still queued, open for %0d cycles", pending_expected(), open_cycles);
      errors++;
    end
    hold_request = 1'b0;
    check_drained("start hold");
    // A hold raised inside a completion lets it finish and starts nothing after it
    for (int i = 0; i < 3; i++) dma_read(8'hC2 + 8'(i), 12'(256 * i), 64, 4'hF, 4'hF);
    do @(negedge tl_clk); while (!(in_tlp && current.size() > 20));
    hold_request = 1'b1;
    received[2] = 0;
    repeat (100) @(posedge tl_clk);
    if (received[2] != 1 || pending_expected() != 2) begin
      $error("hold inside a completion: %0d finished, %0d still queued, want 1 and 2", received[2],
             pending_expected());
      errors++;
    end
    hold_request = 1'b0;
    check_drained("hold inside a completion");

    $display("case: discarded commits");
    engine_hold = 1'b1;
    mmio_write(64'h0000_0000_8000_0500, 16'h0F0F, 128'h0808_0707_0606_0505);
    np_request(3'd0, 64'h0000_0000_8000_0540, 1, 4'hF, 4'h0, 8'hD0, 32'd0);
    dma_read(8'hD1, 12'h000, 64, 4'hF, 4'hF);
    dma_read(8'hD2, 12'h104, 21, 4'hF, 4'h3);
    begin
      dw_list_t tlp;
      @(negedge tl_clk);
      urq_wr_valid = 1'b1;
      urq_wr_hdr   = {16'h0200, 8'h4D, 8'h00, 16'h0000, 3'b001, 13'd4, 32'h0A00_0000};
      tlp.push_back(32'h0A00_0000);
      tlp.push_back({16'h0000, 3'b001, 13'd4});
      tlp.push_back({16'h0200, 8'h4D, 8'h00});
      expected[3].push_back(tlp);
      while (!urq_wr_ready) @(negedge tl_clk);
      @(posedge tl_clk);
      #1 urq_wr_valid = 1'b0;
    end
    repeat (40) @(posedge tl_clk);
    for (int c = 0; c < 4; c++) received[c] = 0;
    discarded = 0;
    engine_discard = 1'b1;
    engine_hold = 1'b0;
    while (pending_expected() != 0) @(posedge tl_clk);
    engine_discard = 1'b0;
    repeat (60) @(posedge tl_clk);
    if (received[0] + received[1] + received[2] + received[3] != 0 || discarded != 6) begin
      $error("discard: %0d TLPs sent, %0d discarded, want 0 and 6",
             received[0] + received[1] + received[2] + received[3], discarded);
      errors++;
    end
    mmio_write(64'h0000_0000_8000_0580, 16'hFFFF, 128'h0C0C_0B0B_0A0A_0909);
    np_request(3'd0, 64'h0000_0000_8000_05C0, 1, 4'hF, 4'h0, 8'hD3, 32'd0);
    dma_read(8'hD4, 12'h200, 64, 4'hF, 4'hF);
    check_drained("discard then send");
    // Discards go on at one beat per cycle while the link holds a beat in the output registers
    ready_block = 1'b1;
    mmio_write(64'h0000_0004_0000_0600, 16'hFFFF, 128'h1010_0F0F_0E0E_0D0D);
    repeat (30) @(posedge tl_clk);
    engine_hold = 1'b1;
    dma_read(8'hD5, 12'h000, 64, 4'hF, 4'hF);
    repeat (40) @(posedge tl_clk);
    open_cycles = 0;
    engine_discard = 1'b1;
    engine_hold = 1'b0;
    while (pending_expected() != 1) @(posedge tl_clk);
    engine_discard = 1'b0;
    repeat (40) @(posedge tl_clk);
    if (open_cycles != 16) begin
      $error("discarded 256-byte completion open for %0d cycles, want 16", open_cycles);
      errors++;
    end
    ready_block = 1'b0;
    dma_read(8'hD6, 12'h300, 64, 4'hF, 4'hF);
    check_drained("discard under back-pressure");

    $display("case: mixed traffic with back-pressure");
    check_tags = 1'b0;
    ready_random = 1'b1;
    fork
      for (int i = 0; i < 12; i++) dma_read(8'h70 + 8'(i), 12'(64 * i), 16 + i, 4'hF, 4'hF);
      for (int i = 0; i < 16; i++) mmio_write(64'h8000_0000 + 64'(16 * i), 16'(16'hFFFF >> i), {4{32'(i)}});
      for (int i = 0; i < 8; i++) np_request(3'd0, 64'h8000_0000 + 64'(64 * i), 1, 4'hF, 4'h0, 8'(i), 32'd0);
    join
    check_drained("mixed");

    for (int which = 0; which < 2; which++) begin
      string side;
      side = (which == 0) ? "fabric" : "link";
      $display("case: %s reset in mid-traffic", side);
      cfg_mps_256 = 1'b1;
      cfg_rcb_128 = 1'b0;
      fork : traffic
        for (int i = 0; i < 4; i++) dma_read(8'h80 + 8'(i), 12'(256 * i), 64, 4'hF, 4'hF);
        for (int i = 0; i < 8; i++) mmio_write(64'h8000_0000 + 64'(16 * i), 16'hFFFF, {4{32'(i)}});
      join_none
      // Hit the middle of a completion
      do @(negedge tl_clk); while (!(in_tlp && current.size() > 20 && current[0][28:24] == 5'b01010));
      // Only the link-side reset cuts the open TLP off, and a fabric reset lets it finish exactly
      ignore_tlps = (which == 1);
      received[2] = 0;
      $display("reset asserted %0d DW into a completion", current.size());
      @(negedge fab_clk);
      if (which == 0) fab_rst_n = 1'b0; else tl_rst_n = 1'b0;
      disable traffic;
      mmio_valid = 1'b0;
      npreq_valid = 1'b0;
      dcpl_req_valid = 1'b0;
      dcpl_data_valid = 1'b0;
      repeat (2) @(negedge fab_clk);
      if (mmio_ready || npreq_ready || dcpl_req_ready || dcpl_data_ready) begin
        $error("a fabric port is ready during reset");
        errors++;
      end
      repeat (6) @(posedge tl_clk);
      fab_rst_n = 1'b1;
      tl_rst_n = 1'b1;
      drain();
      if (which == 0 && received[2] == 0) begin
        $error("the completion open at the fabric reset did not finish");
        errors++;
      end
      for (int c = 0; c < 4; c++) begin
        expected[c] = {};
        pick_info[c] = {};
      end
      ignore_tlps = 1'b0;
      mmio_entries = 0;
      entries_closed = 0;
      // Accesses right after the release
      fork
        mmio_write(64'h0000_0000_8000_0200, 16'h0FF0, 128'h4444_3333_2222_1111);
        np_request(3'd2, 64'h1001_0008, 1, 4'hF, 4'h0, 8'h90, 32'h5555_6666);
        dma_read(8'h91, 12'h080, 64, 4'hF, 4'hF);
      join
      check_drained({side, " reset"});
    end

    $display("case: random strobes and reads");
    for (int round = 0; round < 4; round++) begin
      cfg_mps_256 = round[0];
      cfg_rcb_128 = round[1];
      fork
        for (int i = 0; i < 60; i++) begin
          logic [11:0] start;
          int length;
          start  = 12'($urandom_range(0, 1023) * 4);
          length = $urandom_range(1, 160);
          if (int'(start[11:2]) + length > 1024) length = 1024 - int'(start[11:2]);
          dma_read(8'(i), start, length, 4'($urandom_range(0, 15)) | ((length > 1) ? 4'h8 : 4'h0),
                   (length > 1) ? (4'($urandom_range(0, 15)) | 4'h1) : 4'h0,
                   ($urandom_range(0, 9) == 0) ? $urandom_range(0, (length + 3) / 4) : -1);
        end
        for (int i = 0; i < 120; i++) begin
          mmio_write({($urandom_range(0, 3) == 0) ? 32'd1 : 32'd0, 32'($urandom)} & ~64'hF, 16'($urandom),
                     {32'($urandom), 32'($urandom), 32'($urandom), 32'($urandom)});
        end
      join
      check_drained($sformatf("random round %0d", round));
    end
    ready_random = 1'b0;

    if (entries_closed != mmio_entries) begin
      $error("%0d entries closed by posted heads, %0d written", entries_closed, mmio_entries);
      errors++;
    end

    if (errors == 0) $display("PASS tx_path unit test");
    else $display("FAIL tx_path unit test: %0d errors", errors);
    $finish;
  end

  initial begin
    #4ms;
    $error("timeout");
    $finish;
  end

endmodule
