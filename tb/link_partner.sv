// Link partner model on the data link interface
`timescale 1ns / 1ps

module link_partner
  import tlp_pkg::*;
  import natron_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         dl_rx_valid,
  input  logic         dl_rx_ready,
  output logic [127:0] dl_rx_data,
  output logic         dl_rx_sop,
  output logic         dl_rx_eop,
  output logic [3:0]   dl_rx_keep,

  input  logic         dl_tx_valid,
  output logic         dl_tx_ready,
  input  logic [127:0] dl_tx_data,
  input  logic         dl_tx_sop,
  input  logic         dl_tx_eop,
  input  logic [3:0]   dl_tx_keep,

  output logic         dl_fc_valid,
  output logic [1:0]   dl_fc_type,
  output logic [7:0]   dl_fc_hdr,
  output logic [11:0]  dl_fc_data,
  output logic         dl_link_up,
  input  logic [7:0]   dl_rxfc_ph,
  input  logic [11:0]  dl_rxfc_pd,
  input  logic [7:0]   dl_rxfc_nph,
  input  logic [11:0]  dl_rxfc_npd
);

  // Completion answers that a test can ask for
  localparam int CO_NORMAL = 0;
  localparam int CO_UR     = 1;
  localparam int CO_CA     = 2;
  localparam int CO_POISON = 3;
  localparam int CO_DROP   = 4;
  localparam int CO_BAD_TAG = 5;
  localparam int CO_LATE    = 6;

  // Test knobs
  int rx_gap_pct    = 0;
  int tx_ready_pct  = 100;
  int drain_delay   = 2;
  bit hold_class [3];
  int cpl_delay     = 8;
  bit cpl_hold      = 0;
  int cpl_split     = 64;
  int init_hdr  [3];
  int init_data [3];
  int cpl_override[$];
  bit auto_link     = 1;
  bit keep_link     = 0;
  bit trace         = 0;
  int init_delay    = 8;
  int late_delay    = 3000;
  int overrun_left  = 0;
  real fab_period_ns = 1.0;

  // Credits of this model's receive buffer, as advertised and as the port sampled them
  int adv_hdr  [3];
  int adv_data [3];
  int dut_hdr  [3];
  int dut_data [3];
  int used_hdr [3];
  int used_data[3];
  bit inf_hdr  [3];
  bit inf_data [3];
  int held_hdr [3];
  int held_data[3];
  bit update_pending [3];

  typedef struct {
    longint due;
    int     cls;
    int     hdr;
    int     data;
  } release_t;
  release_t releases[$];
  release_t held_releases[$];

  // Receive credits of the port used by this model: PH, PD, NPH, NPD
  int rx_used [4];

  // Link bring-up sequence, after a wait of init_delay cycles
  int init_step = -1;
  int init_wait = 0;
  bit down_request = 0;
  localparam int RX_CAP [4] = '{32, 128, 32, 2};

  // Latency measurement
  bit     lat_armed  [3];
  longint lat_mark   [3];
  int     lat_result [3];

  // Send side
  tlp     send_q[$];
  tlp     cur;
  bit     cur_busy = 0;
  int     cur_beat;
  int     next_index = 0;
  bit     in_reset   = 0;
  longint mwr_sop_cycles[$];
  int     rx_tlps_accepted = 0;

  // Receive side
  logic [31:0] tx_dws[$];
  bit          tx_in_tlp = 0;
  longint      tx_sop_cycle;
  longint      cpld_sop_cycles[$];
  int          tx_tlps = 0;
  longint      down_cycle = -1000;
  bit          tx_dropping = 0;
  real         tx_sop_time;
  int          tx_sop_mps = 128;
  real         cpl_sop_time [logic [7:0]];
  int          cpl_seen = 0;

  // Answers to the port's own requests
  typedef struct {
    longint due;
    tlp     req;
    tlp     exp;
  } answer_t;
  answer_t     answers[$];
  answer_t     late[$];

  // The port's requests on the link by tag, each with the time at which it counts as timed out
  real         np_tags [logic [7:0]];
  tlp          np_reqs [logic [7:0]];
  int          np_failed_sent = 0;
  logic [7:0]  dev_actual [logic [63:0]];
  logic [31:0] cfg_actual [logic [25:0]];
  int          posted_seen = 0;
  int          mwr_seen [logic [63:0]];
  int          poisoned_cpls = 0;
  int          np_seen     = 0;

  initial begin
    init_hdr  = '{32, 32, 0};
    init_data = '{1024, 64, 0};
    for (int c = 0; c < 3; c++) begin
      hold_class[c]     = 0;
      lat_armed[c]      = 0;
      lat_result[c]     = -1;
      update_pending[c] = 0;
      held_hdr[c]       = 0;
      held_data[c]      = 0;
    end
    for (int i = 0; i < 4; i++) begin
      rx_used[i] = 0;
    end
    dl_rx_valid = 0;
    dl_rx_data  = '0;
    dl_rx_sop   = 0;
    dl_rx_eop   = 0;
    dl_rx_keep  = '0;
    dl_tx_ready = 0;
    dl_fc_valid = 0;
    dl_fc_type  = '0;
    dl_fc_hdr   = '0;
    dl_fc_data  = '0;
    dl_link_up  = 0;
  end

  // Queue a TLP for dl_rx
  function automatic void send(tlp t);
    send_q.push_back(t);
  endfunction

  function automatic bit rx_idle();
    return send_q.size() == 0 && !cur_busy && answers.size() == 0 && late.size() == 0;
  endfunction

  // Start InitFC and link up
  function automatic void start_link();
    init_step = 0;
    init_wait = 0;
  endfunction

  // Take the link down and forget the state that goes with it
  function automatic void link_down();
    down_request = 1;
  endfunction

  function automatic void take_link_down();
    dl_link_up   <= 0;
    down_request = 0;
    down_cycle   = tl_cycle;
    forget_link_state();
  endfunction

  function automatic void forget_link_state();
    for (int c = 0; c < 3; c++) begin
      used_hdr[c]       = 0;
      used_data[c]      = 0;
      update_pending[c] = 0;
      held_hdr[c]       = 0;
      held_data[c]      = 0;
    end
    for (int i = 0; i < 4; i++) begin
      rx_used[i] = 0;
    end
    releases.delete();
    answers.delete();
    np_tags.delete();
    np_reqs.delete();
    for (int i = send_q.size() - 1; i >= 0; i--) begin
      if (send_q[i].fc_class() == FC_CPL) begin
        send_q.delete(i);
      end
    end
    if (tx_in_tlp) tx_dropping = 1;
  endfunction

  // Give back held credits of one class at the next edge
  function automatic void release_held(int cls, int hdr, int data);
    held_releases.push_back('{due: 0, cls: cls, hdr: hdr, data: data});
  endfunction

  // Check a TLP of the port's receive credits
  function automatic bit can_send(tlp t);
    int dc;
    dc = t.data_credits();
    case (t.fc_class())
      FC_P:  return credit_ok(dl_rxfc_ph, rx_used[0], 1, 8) && credit_ok(dl_rxfc_pd, rx_used[1], dc, 12);
      FC_NP: return credit_ok(dl_rxfc_nph, rx_used[2], 1, 8) && credit_ok(dl_rxfc_npd, rx_used[3], dc, 12);
      default: return 1;
    endcase
  endfunction

  // Pick the next TLP that ordering and credits allow
  function automatic int pick();
    bit np_blocked;
    np_blocked = 0;
    foreach (send_q[i]) begin
      case (send_q[i].fc_class())
        FC_P: begin
          return (can_send(send_q[i]) || overrun_left > 0) ? i : -1;
        end
        FC_NP: begin
          if (!np_blocked) begin
            if (can_send(send_q[i]) || overrun_left > 0) begin
              return i;
            end
            np_blocked = 1;
          end
        end
        default: begin
          return i;
        end
      endcase
    end
    return -1;
  endfunction

  // Record a TLP as it starts on dl_rx
  function automatic void on_send(tlp t);
    kind_e k;
    t.index      = next_index++;
    t.sent_cycle = tl_cycle;
    k = t.kind();
    if (trace) note($sformatf("dl_rx %0d: %s", t.index, t.describe()));
    case (t.fc_class())
      FC_P: begin
        rx_used[0] = (rx_used[0] + 1) & 8'hFF;
        rx_used[1] = (rx_used[1] + t.data_credits()) & 12'hFFF;
      end
      FC_NP: begin
        rx_used[2] = (rx_used[2] + 1) & 8'hFF;
        rx_used[3] = (rx_used[3] + t.data_credits()) & 12'hFFF;
      end
      default: ;
    endcase
    if (k == K_MWR && t.maybe) begin
      host_write_maybe(t);
    end else if (k == K_MWR && t.expect_write) begin
      host_write(t);
    end
    if (k == K_MRD && t.maybe) begin
      dma_read_sent(t, 0);
      reads[t.tag()].may_vanish = 1;
    end else if (k == K_MRD && !t.expect_drop) begin
      dma_read_sent(t, t.expect_ur);
    end
    if ((k == K_MSG || k == K_MSGD) && !t.expect_drop && t.msg_code() >= 8'h20 && t.msg_code() <= 8'h27) begin
      msg_entry m;
      m         = new();
      m.index   = t.index;
      m.line    = int'(t.msg_code()[1:0]);
      m.level   = !t.msg_code()[2];
      m.applied = 0;
      msgs.push_back(m);
    end
    if (t.cpu_read >= 0) begin
      for (int b = t.cpu_beat; b <= t.cpu_beat_last; b++) begin
        cpl_index[longint'(t.cpu_read) * 4096 + b] = t.index;
      end
    end
  endfunction

  // Drive dl_rx
  always @(posedge clk) begin
    automatic int i;
    automatic bit pick_now;
    automatic bit beat_now;
    pick_now = chance(100 - rx_gap_pct);
    beat_now = chance(100 - rx_gap_pct);
    if (dl_rx_valid && dl_rx_ready && cur_busy) begin
      if (cur_beat == 0) begin
        rx_tlps_accepted++;
        if (cur.kind() == K_MWR) begin
          mwr_sop_cycles.push_back(tl_cycle);
        end
      end
      cur_beat++;
      if (4 * cur_beat >= cur.dw.size()) begin
        cur      = null;
        cur_busy = 0;
      end
    end
    if (!rst_n) begin
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      if (cur_busy && cur.fc_class() != FC_CPL) begin
        send_q.push_front(cur);
      end
      cur      = null;
      cur_busy = 0;
      dl_rx_valid <= 0;
    end else begin
      if (!cur_busy && dl_link_up && pick_now) begin
        i = pick();
        if (i >= 0) begin
          cur      = send_q[i];
          cur_busy = 1;
          cur_beat = 0;
          if (!can_send(cur)) begin
            overrun_left--;
            note($sformatf("dl_rx: %s sent beyond the port's credits", cur.describe()));
          end
          send_q.delete(i);
          on_send(cur);
        end
      end
      if (cur_busy && !(cur_beat > 0 && dl_rx_valid && !dl_rx_ready) && (cur_beat == 0 || beat_now)) begin
        automatic logic [127:0] data;
        automatic logic [3:0]   keep;
        data = '0;
        keep = '0;
        for (int d = 0; d < 4; d++) begin
          if (4 * cur_beat + d < cur.dw.size()) begin
            data[32 * d +: 32] = cur.dw[4 * cur_beat + d];
            keep[d]            = 1'b1;
          end
        end
        dl_rx_valid <= 1;
        dl_rx_data  <= data;
        dl_rx_keep  <= keep;
        dl_rx_sop   <= (cur_beat == 0);
        dl_rx_eop   <= (4 * (cur_beat + 1) >= cur.dw.size());
      end else if (!(dl_rx_valid && !dl_rx_ready)) begin
        dl_rx_valid <= 0;
      end
    end
  end

  // Drive flow control and link state
  always @(posedge clk) begin
    automatic int c;

    // Sample what the port sees at this edge
    if (dl_fc_valid) begin
      c = int'(dl_fc_type);
      if (c < 3) begin
        if (!dl_link_up) begin
          inf_hdr[c]   = (dl_fc_hdr == 8'd0);
          inf_data[c]  = (dl_fc_data == 12'd0);
          used_hdr[c]  = 0;
          used_data[c] = 0;
        end
        dut_hdr[c]  = int'(dl_fc_hdr);
        dut_data[c] = int'(dl_fc_data);
        if (lat_armed[c] && lat_mark[c] < 0 && dl_link_up) begin
          lat_mark[c] = tl_cycle;
        end
      end
    end

    // Apply held credits that a test gave back
    while (held_releases.size() > 0) begin
      c = held_releases[0].cls;
      adv_hdr[c]   = (adv_hdr[c] + held_releases[0].hdr) & 8'hFF;
      adv_data[c]  = (adv_data[c] + held_releases[0].data) & 12'hFFF;
      held_hdr[c]  -= held_releases[0].hdr;
      held_data[c] -= held_releases[0].data;
      update_pending[c] = 1;
      void'(held_releases.pop_front());
    end

    // Return credits whose time has come
    while (releases.size() > 0 && releases[0].due <= tl_cycle) begin
      c = releases[0].cls;
      if (hold_class[c]) begin
        held_hdr[c]  += releases[0].hdr;
        held_data[c] += releases[0].data;
      end else begin
        adv_hdr[c]  = (adv_hdr[c] + releases[0].hdr) & 8'hFF;
        adv_data[c] = (adv_data[c] + releases[0].data) & 12'hFFF;
        update_pending[c] = 1;
      end
      void'(releases.pop_front());
    end

    dl_fc_valid <= 0;
    if (down_request) begin
      take_link_down();
    end else if (!rst_n) begin
      if (dl_link_up && keep_link) begin
        // Keep the link up, and count from zero limits as the port does after its reset
        forget_link_state();
        for (c = 0; c < 3; c++) begin
          dut_hdr[c]  = 0;
          dut_data[c] = 0;
          inf_hdr[c]  = 0;
          inf_data[c] = 0;
          adv_hdr[c]  = init_hdr[c];
          adv_data[c] = init_data[c];
        end
        init_step = -1;
      end else begin
        if (dl_link_up) begin
          take_link_down();
        end
        init_step = auto_link ? 0 : -1;
      end
      init_wait = 0;
    end else if (init_step == 0 && init_wait < init_delay) begin
      init_wait++;
    end else if (init_step >= 0 && init_step < 3) begin
      init_wait = 0;
      c = init_step;
      adv_hdr[c]  = init_hdr[c];
      adv_data[c] = init_data[c];
      dl_fc_valid <= 1;
      dl_fc_type  <= 2'(c);
      dl_fc_hdr   <= 8'(init_hdr[c]);
      dl_fc_data  <= 12'(init_data[c]);
      init_step++;
    end else if (init_step == 3) begin
      dl_link_up <= 1;
      init_step = -1;
      for (int i = 0; i < 4; i++) begin
        rx_used[i] = 0;
      end
    end else if (dl_link_up) begin
      for (c = 0; c < 3; c++) begin
        if (update_pending[c]) begin
          dl_fc_valid <= 1;
          dl_fc_type  <= 2'(c);
          dl_fc_hdr   <= inf_hdr[c] ? 8'd0 : 8'(adv_hdr[c]);
          dl_fc_data  <= inf_data[c] ? 12'd0 : 12'(adv_data[c]);
          update_pending[c] = 0;
          break;
        end
      end
    end
  end

  // Send answers to the port's requests
  always @(posedge clk) begin
    while (late.size() > 0 && late[0].due <= tl_cycle) begin
      answer(late[0].req, late[0].exp);
      void'(late.pop_front());
    end
    while (!cpl_hold && answers.size() > 0 && answers[0].due <= tl_cycle) begin
      answer(answers[0].req, answers[0].exp);
      void'(answers.pop_front());
    end
  end

  // Build the completions for one request of the port
  function automatic void answer(tlp req, tlp exp);
    kind_e       k;
    int          mode;
    logic [63:0] lo;
    logic [63:0] hi;
    logic [63:0] cur_addr;
    logic [63:0] chunk_end;
    logic [63:0] base16;
    logic [31:0] data[$];
    logic [31:0] none[$];
    tlp          c;
    logic [25:0] key;
    k    = req.kind();
    mode = (cpl_override.size() > 0) ? cpl_override.pop_front() : CO_NORMAL;

    // Keep a request without a real answer outstanding until it times out, or until its late answer
    if (mode != CO_DROP && mode != CO_LATE && mode != CO_BAD_TAG && np_reqs.exists(req.tag())
        && np_reqs[req.tag()] == req) begin
      np_tags.delete(req.tag());
      np_reqs.delete(req.tag());
    end
    if (mode == CO_DROP) begin
      return;
    end
    if (mode == CO_LATE) begin
      late.push_back('{due: tl_cycle + late_delay, req: req, exp: exp});
      return;
    end
    if (mode == CO_BAD_TAG) begin
      data.delete();
      data.push_back(32'hDEAD_BEEF);
      c = make_cpl(PARTNER_ID, CPL_SC, 4, req.requester(), req.tag() ^ 8'h80, 7'd0, data);
      send(c);
      return;
    end
    if (mode == CO_UR || mode == CO_CA) begin
      c = make_cpl(PARTNER_ID, (mode == CO_UR) ? CPL_UR : CPL_CA, 4, req.requester(), req.tag(), 7'd0, none);
      c.cpu_read      = exp.cpu_read;
      c.cpu_beat      = exp.cpu_beat;
      c.cpu_beat_last = exp.cpu_beat + req.length() / 4;
      send(c);
      return;
    end
    if (k == K_CFGRD0 || k == K_CFGRD1 || k == K_CFGWR0 || k == K_CFGWR1) begin
      key = {req.cfg_bdf(), req.cfg_reg()};
      data.delete();
      if (k == K_CFGRD0 || k == K_CFGRD1) begin
        data.push_back(cfg_actual.exists(key) ? cfg_actual[key] : config_pattern(req.cfg_bdf(), req.cfg_reg()));
      end
      c = make_cpl(PARTNER_ID, CPL_SC, 4, req.requester(), req.tag(), 7'd0, data);
      if (mode == CO_POISON) c.dw[0][14] = 1'b1;
      c.cpu_read      = exp.cpu_read;
      c.cpu_beat      = 0;
      c.cpu_beat_last = 0;
      send(c);
      return;
    end

    // Memory read: completions split at the partner's boundary
    req.byte_range(lo, hi);
    base16   = req.addr() & ~64'hF;
    cur_addr = lo;
    while (cur_addr < hi) begin
      chunk_end = hi;
      if (cpl_split > 0 && ((cur_addr & ~64'(cpl_split - 1)) + 64'(cpl_split)) < hi) begin
        chunk_end = (cur_addr & ~64'(cpl_split - 1)) + 64'(cpl_split);
      end
      data.delete();
      for (logic [63:0] w = cur_addr & ~64'h3; w < chunk_end; w += 4) begin
        logic [31:0] word;
        for (int b = 0; b < 4; b++) begin
          word[8 * b +: 8] = dev_actual.exists(w + 64'(b)) ? dev_actual[w + 64'(b)] : device_pattern(w + 64'(b));
        end
        data.push_back(word);
      end
      c = make_cpl(PARTNER_ID, CPL_SC, int'(hi - cur_addr), req.requester(), req.tag(), cur_addr[6:0], data);
      if (mode == CO_POISON && cur_addr == lo) c.dw[0][14] = 1'b1;
      c.cpu_read      = exp.cpu_read;
      c.cpu_beat      = exp.cpu_beat + int'((cur_addr - base16) >> 4);
      c.cpu_beat_last = exp.cpu_beat + int'((chunk_end - 1 - base16) >> 4);
      send(c);
      cur_addr = chunk_end;
    end
  endfunction

  // Check the format of one TLP from dl_tx
  function automatic void check_format(tlp t);
    kind_e k;
    k = t.kind();
    if (k == K_BAD) begin
      fail($sformatf("dl_tx: unknown Fmt/Type %b/%b", t.fmt(), t.ftype()));
      return;
    end
    if (t.td()) fail("dl_tx: TD set, the port sends no digest");
    if (t.dw.size() != t.hdr_dw() + t.payload_dw()) begin
      fail($sformatf("dl_tx: %s has %0d DW, header and Length give %0d", t.describe(), t.dw.size(), t.hdr_dw() + t.payload_dw()));
    end
    if (t.dw[0][23] || t.dw[0][19] || t.dw[0][17:16] != 2'b00 || t.dw[0][11:10] != 2'b00) begin
      fail($sformatf("dl_tx: reserved or unused DW0 bits set in %h", t.dw[0]));
    end
    if (k == K_MWR || k == K_MRD) begin
      logic [63:0] a;
      a = t.addr();
      if ((t.hdr_dw() == 4) != (a[63:32] != 0)) begin
        fail($sformatf("dl_tx: %0d DW header for address %h", t.hdr_dw(), a));
      end
      if (t.length() == 1 && t.last_be() != 4'd0) fail("dl_tx: one-DW request with a Last BE");
      if (t.length() > 1 && (t.first_be() == 4'd0 || t.last_be() == 4'd0)) fail("dl_tx: multi-DW request with an empty BE");
      if ((a & 64'hFFF) + 64'(4 * t.length()) > 64'h1000) fail($sformatf("dl_tx: %s crosses 4 KB", t.describe()));
      if (k == K_MWR && 4 * t.length() > tx_sop_mps) fail($sformatf("dl_tx: %s exceeds MPS", t.describe()));
    end

    // Take MPS as it was at the first beat, since a fabric reset during the TLP sets it back to 128 bytes
    if ((k == K_CPLD) && 4 * t.length() > tx_sop_mps) fail($sformatf("dl_tx: %s exceeds MPS", t.describe()));
  endfunction

  // Check the credit rule for one TLP, then count it
  function automatic void check_credit(tlp t);
    int c;
    int dc;
    c  = t.fc_class();
    dc = t.data_credits();
    if (!inf_hdr[c] && !credit_ok(dut_hdr[c], used_hdr[c], 1, 8)) begin
      fail($sformatf("dl_tx: %s sent without header credit (class %0d limit %0d consumed %0d)",
                     t.describe(), c, dut_hdr[c], used_hdr[c]));
    end
    if (dc > 0 && !inf_data[c] && !credit_ok(dut_data[c], used_data[c], dc, 12)) begin
      fail($sformatf("dl_tx: %s sent without data credit (class %0d limit %0d consumed %0d need %0d)",
                     t.describe(), c, dut_data[c], used_data[c], dc));
    end
    used_hdr[c]  = (used_hdr[c] + 1) & 8'hFF;
    used_data[c] = (used_data[c] + dc) & 12'hFFF;
    releases.push_back('{due: tl_cycle + drain_delay, cls: c, hdr: 1, data: dc});
  endfunction

  // Find an expected TLP, in order within its source
  function automatic int find_expected(tlp t, ref tlp q[$], output string why);
    why = "";
    foreach (q[i]) begin
      if (tlp_mismatch(t, q[i]) == "") begin
        for (int j = 0; j < i; j++) begin
          if ((q[j].kind() == K_CFGWR0 || q[j].kind() == K_CFGWR1) == (t.kind() == K_CFGWR0 || t.kind() == K_CFGWR1)) begin
            why = $sformatf("passed the earlier %s", q[j].describe());
            return -1;
          end
        end
        return i;
      end
    end
    why = "none expected";
    if (q.size() > 0) begin
      tlp    head;
      string head_text;
      string difference;
      head       = q[0];
      head_text  = head.describe();
      difference = tlp_mismatch(t, head);
      why        = {"expected ", head_text, ": ", difference};
    end
    return -1;
  endfunction

  function automatic bit take_maybe(tlp t);
    if (tx_sop_cycle > maybe_until) begin
      return 0;
    end
    foreach (maybe_tlps[i]) begin
      if (tlp_mismatch(t, maybe_tlps[i]) == "") begin
        maybe_tlps.delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Name a TLP that was discarded at link-down, for the failure message
  function automatic string discarded_note(tlp t);
    int i;
    i = discarded_match(t);
    return (i < 0) ? "" : ", which was queued when the link went down and must have been discarded";
  endfunction

  // Handle one complete TLP from dl_tx
  function automatic void on_tx_tlp(tlp t);
    kind_e k;
    int    i;
    string why;
    tx_tlps++;
    if (trace) note($sformatf("dl_tx: %s", t.describe()));
    check_format(t);
    check_credit(t);
    k = t.kind();
    if (lat_armed[t.fc_class()] && lat_mark[t.fc_class()] >= 0) begin
      lat_result[t.fc_class()] = int'(tx_sop_cycle - 1 - lat_mark[t.fc_class()]);
      lat_armed[t.fc_class()]  = 0;
    end
    case (k)
      K_MWR: begin
        posted_seen++;
        mwr_seen[t.addr()] = mwr_seen.exists(t.addr()) ? mwr_seen[t.addr()] + 1 : 1;
        if (exp_p.size() > 0 && tlp_mismatch(t, exp_p[0]) == "") begin
          void'(exp_p.pop_front());
        end else if (!take_maybe(t)) begin
          string why;
          why = "none expected";
          if (exp_p.size() > 0) begin
            tlp    head;
            string head_text;
            string difference;
            head       = exp_p[0];
            head_text  = head.describe();
            difference = tlp_mismatch(t, head);
            why        = {"expected ", head_text, ": ", difference};
          end
          fail($sformatf("dl_tx: unexpected %s (%s)%s", t.describe(), why, discarded_note(t)));
          return;
        end
        for (int b = 0; b < 4 * t.length(); b++) begin
          if (t.byte_enabled(b)) begin
            dev_actual[t.addr() + 64'(b)] = t.payload_byte(b);
          end
        end
      end
      K_MRD, K_CFGRD0, K_CFGRD1, K_CFGWR0, K_CFGWR1: begin
        tlp e;
        np_seen++;
        if (np_tags.exists(t.tag()) && $realtime < np_tags[t.tag()]) begin
          fail($sformatf("dl_tx: tag %h reused while outstanding", t.tag()));
        end
        i = find_expected(t, exp_np, why);
        if (i >= 0) begin
          e = exp_np[i];
          exp_np.delete(i);
        end else begin
          for (int j = 0; j < maybe_tlps.size() && tx_sop_cycle <= maybe_until; j++) begin
            if (tlp_mismatch(t, maybe_tlps[j], 1) == "") begin
              e = maybe_tlps[j];
              maybe_tlps.delete(j);
              break;
            end
          end
          if (e == null) begin
            i = failed_match(t);
            if (i >= 0) begin
              e = failed_tlps[i];
              failed_tlps.delete(i);
              np_failed_sent++;
              note($sformatf("dl_tx: %s left after its CPU request had ended with SLVERR", t.describe()));
            end
          end
          if (e == null) begin
            fail($sformatf("dl_tx: unexpected %s (%s)%s", t.describe(), why, discarded_note(t)));
            return;
          end
        end

        // Count the request as outstanding for one completion timeout, less 32 fab_clk cycles for the time it
        // may have waited for dl_tx_ready after the port let it go
        np_tags[t.tag()] = (cpl_timeout == 16'd0) ? 1.0e30
                         : $realtime + (real'(cpl_timeout) * 1024.0 - 32.0) * fab_period_ns;
        np_reqs[t.tag()] = t;
        if (e.stamp >= 0.0 && exp_p.size() > 0 && exp_p[0].stamp >= 0.0 && exp_p[0].stamp < e.stamp) begin
          fail($sformatf("dl_tx: %s passed %s, whose B came before the read was accepted", t.describe(), exp_p[0].describe()));
        end
        if (k == K_CFGWR0 || k == K_CFGWR1) begin
          logic [25:0] key;
          logic [31:0] word;
          key  = {t.cfg_bdf(), t.cfg_reg()};
          word = cfg_actual.exists(key) ? cfg_actual[key] : config_pattern(t.cfg_bdf(), t.cfg_reg());
          for (int b = 0; b < 4; b++) begin
            if (t.first_be()[b]) word[8 * b +: 8] = t.payload(0)[8 * b +: 8];
          end
          cfg_actual[key] = word;
        end
        answers.push_back('{due: tl_cycle + cpl_delay, req: t, exp: e});
      end
      K_CPL, K_CPLD, K_CPLLK: begin
        cpl_seen++;
        cpl_sop_time[t.cpl_tag()] = tx_sop_time;
        check_dma_completion(t);
      end
      default: begin
        fail($sformatf("dl_tx: the port sent %s", t.describe()));
      end
    endcase
  endfunction

  // Check one completion of a DMA read
  function automatic void check_dma_completion(tlp t);
    dma_request  r;
    logic [63:0] dw_start;
    logic [63:0] chunk_end;
    int          len;
    if (!reads.exists(t.cpl_tag())) begin
      fail($sformatf("dl_tx: completion for no outstanding DMA read: %s", t.describe()));
      return;
    end
    r = reads[t.cpl_tag()];
    if (r.discarded) begin
      fail($sformatf("dl_tx: %s for a DMA read whose completions must have been discarded", t.describe()));
      reads.delete(t.cpl_tag());
      return;
    end
    if (t.completer() != PORT_ID) fail($sformatf("dl_tx: completer ID %h", t.completer()));
    if (t.cpl_requester() != PARTNER_ID) fail($sformatf("dl_tx: %s for requester %h", t.describe(), t.cpl_requester()));
    if (t.tc() != r.tc || t.attr()[1:0] != r.attr[1:0]) begin
      fail($sformatf("dl_tx: %s TC/Attr %0d/%0d, request had %0d/%0d", t.describe(), t.tc(), t.attr(), r.tc, r.attr));
    end
    if (r.next == r.lo && exp_p.size() > 0 && exp_p[0].stamp >= 0.0 && exp_p[0].stamp < r.sent_time) begin
      fail($sformatf("dl_tx: %s passed %s, whose B came before the request arrived", t.describe(), exp_p[0].describe()));
    end
    if (r.expect_ur || r.expect_ca || ((r.unsure || r.may_vanish) && t.status() != CPL_SC)) begin
      if (t.status() != (r.expect_ca ? CPL_CA : CPL_UR) && !r.unsure) begin
        fail($sformatf("dl_tx: %s, expected a %s completion", t.describe(), r.expect_ca ? "CA" : "UR"));
      end
      if (t.has_data() || (t.status() == CPL_UR && (t.byte_count() != 4 || t.lower_addr() != 7'd0))) begin
        fail($sformatf("dl_tx: %s, expected a Cpl without data, Byte Count 4 and Lower Address 0", t.describe()));
      end
      reads.delete(t.cpl_tag());
      dma_reads_done++;
      return;
    end
    if (t.status() != CPL_SC || !t.has_data()) begin
      fail($sformatf("dl_tx: %s, expected a successful completion with data", t.describe()));
      reads.delete(t.cpl_tag());
      return;
    end
    if (t.ep()) poisoned_cpls++;
    if (t.ep() && !r.poison_ok) fail($sformatf("dl_tx: poisoned %s", t.describe()));
    if (!t.ep() && r.expect_poison) fail($sformatf("dl_tx: %s left with EP 0, but a row of it holds a double-bit error", t.describe()));
    if (t.bcm()) fail("dl_tx: BCM set");
    if (t.byte_count() != int'(r.hi - r.next)) begin
      fail($sformatf("dl_tx: %s byte count, expected %0d", t.describe(), r.hi - r.next));
    end
    if (t.lower_addr() != r.next[6:0]) begin
      fail($sformatf("dl_tx: %s lower address, expected %h", t.describe(), r.next[6:0]));
    end
    dw_start  = r.next & ~64'h3;
    len       = t.length();
    chunk_end = dw_start + 64'(4 * len);
    if (chunk_end > r.hi) begin
      if (chunk_end - r.hi >= 4) fail($sformatf("dl_tx: %s runs past the request", t.describe()));
      chunk_end = r.hi;
    end else if (chunk_end < r.hi && (chunk_end & 64'(rcb_bytes() - 1)) != 0) begin
      fail($sformatf("dl_tx: %s ends at %h, not on the RCB", t.describe(), chunk_end));
    end
    if (!(t.ep() && r.poison_ok) && !r.unsure) begin
      for (logic [63:0] a = r.next; a < chunk_end; a++) begin
        logic [7:0]  got;
        logic [7:0]  want;
        logic [63:0] offset;
        int          position;
        offset   = a - r.lo;
        position = int'(offset);
        got      = t.payload_byte(int'(a - dw_start));
        want     = r.data[position];
        if (got !== want && !r.byte_unsure[position]) begin
          fail($sformatf("dl_tx: %s data at %h is %h, expected %h", t.describe(), a, got, want));
          break;
        end
      end
    end
    r.completions++;
    dma_completions++;
    r.next = chunk_end;
    if (r.next >= r.hi) begin
      if (r.completions != r.expected_completions) begin
        fail($sformatf("dl_tx: DMA read tag %h at %h of %0d bytes took %0d completions, expected %0d",
                       r.tag, r.lo, r.hi - r.lo, r.completions, r.expected_completions));
      end
      reads.delete(t.cpl_tag());
      dma_reads_done++;
    end
  endfunction

  // Collect dl_tx beats into TLPs
  always @(posedge clk) begin
    if (!rst_n) begin
      tx_in_tlp   = 0;
      tx_dropping = 0;
    end else if (dl_tx_valid && dl_tx_ready) begin
      if (dl_tx_sop) begin
        if (tx_in_tlp) fail("dl_tx: sop inside a TLP");
        tx_in_tlp = 1;
        tx_sop_cycle = tl_cycle;
        tx_sop_time  = $realtime;
        tx_sop_mps   = mps_bytes();
        tx_dws.delete();
        if (!dl_link_up && tl_cycle > down_cycle + 4) begin
          fail("dl_tx: TLP started while the link is down");
        end
        tx_dropping = !dl_link_up;
      end else if (!tx_in_tlp) begin
        fail("dl_tx: beat without sop");
      end
      if (!dl_tx_eop && dl_tx_keep != 4'hF) fail($sformatf("dl_tx: keep %b before the last beat", dl_tx_keep));
      if (dl_tx_eop && !(dl_tx_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
        fail($sformatf("dl_tx: keep %b on the last beat", dl_tx_keep));
      end
      for (int d = 0; d < 4; d++) begin
        if (dl_tx_keep[d]) tx_dws.push_back(dl_tx_data[32 * d +: 32]);
      end
      if (dl_tx_eop && tx_in_tlp) begin
        automatic tlp t;
        tx_in_tlp = 0;
        t = new();
        t.dw = tx_dws;
        if (tx_dropping) begin
          tx_dropping = 0;
          note($sformatf("dl_tx: %s finished after the link went down, discarded", (t.dw.size() >= 3) ? t.describe() : "TLP"));
        end else if (t.dw.size() < 3) begin
          fail("dl_tx: TLP shorter than a header");
        end else begin
          if (t.kind() == K_CPLD) cpld_sop_cycles.push_back(tx_sop_cycle);
          on_tx_tlp(t);
        end
      end
    end
    dl_tx_ready <= chance(tx_ready_pct);
  end

endmodule
