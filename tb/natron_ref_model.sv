// Natron-TL reference model
`timescale 1ns / 1ps

package natron_ref_model;
  import tlp_pkg::*;

  // Fixed design values, with CPU_QUEUE_DEPTH at the default of natron_tl, which the bench never overrides
  localparam int CPU_QUEUE_DEPTH = 2;
  localparam logic [31:0] PCR_ID_VALUE = 32'h4E54_4C01;
  localparam logic [15:0] PORT_ID      = 16'h0000;
  localparam logic [15:0] PARTNER_ID   = 16'h0100;

  // Port control register offsets
  localparam logic [11:0] PCR_ID              = 12'h000;
  localparam logic [11:0] PCR_STATUS          = 12'h004;
  localparam logic [11:0] PCR_ECC_INJECT      = 12'h010;
  localparam logic [11:0] PCR_LOCKSTEP_INJECT = 12'h014;
  localparam logic [11:0] PCR_ECC_CORRECTED   = 12'h018;
  localparam logic [11:0] PCR_ECC_UNCORRECTED = 12'h01C;
  localparam logic [11:0] PCR_CPL_TIMEOUT     = 12'h020;

  // Configuration window and capability offsets
  localparam logic [63:0] ECAM_BASE      = 64'h0000_0000_1000_0000;
  localparam logic [11:0] CFG_COMMAND    = 12'h004;
  localparam logic [11:0] CFG_BUS        = 12'h018;
  localparam logic [11:0] CFG_MEM_WIN    = 12'h020;
  localparam logic [11:0] CFG_PREF_WIN   = 12'h024;
  localparam logic [11:0] CFG_PREF_BASE_UPPER  = 12'h028;
  localparam logic [11:0] CFG_PREF_LIMIT_UPPER = 12'h02C;
  localparam logic [11:0] CFG_DEV_CTRL   = 12'h048;
  localparam logic [11:0] CFG_LINK_CTRL  = 12'h050;
  localparam logic [11:0] CFG_LINK_CTRL2 = 12'h070;
  localparam logic [11:0] AER_UNC_STATUS = 12'h104;
  localparam logic [11:0] AER_UNC_MASK   = 12'h108;
  localparam logic [11:0] AER_UNC_SEV    = 12'h10C;
  localparam logic [11:0] AER_COR_STATUS = 12'h110;
  localparam logic [11:0] AER_COR_MASK   = 12'h114;
  localparam logic [11:0] AER_CAP_CTRL   = 12'h118;
  localparam logic [11:0] AER_ROOT_CMD   = 12'h12C;
  localparam logic [11:0] AER_ROOT_STATUS = 12'h130;

  // AER bit positions
  localparam int UNC_POISONED    = 12;
  localparam int UNC_CPL_TIMEOUT = 14;
  localparam int UNC_UNEXP_CPL   = 16;
  localparam int UNC_RX_OVERFLOW = 17;
  localparam int UNC_MALFORMED   = 18;
  localparam int UNC_UNSUPPORTED = 20;
  localparam int UNC_INTERNAL    = 22;
  localparam int COR_INTERNAL    = 14;
  localparam int COR_ADVISORY    = 13;

  // Access decode on s_axi
  typedef enum int {D_PCR, D_CFG_LOCAL, D_CFG0, D_CFG1, D_CFG_NONE, D_MEM, D_DECERR} decode_e;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // One CPU request on s_axi and its expected outcome
  class cpu_req;
    int           num;
    bit           is_write;
    logic [3:0]   id;
    logic [63:0]  addr;
    int           len;
    int           size;
    logic [127:0] wdata[$];
    logic [15:0]  wstrb[$];
    decode_e      target;
    logic [1:0]   exp_resp;
    bit           any_resp;
    bit           allow_slverr;
    logic [127:0] exp_data[$];
    logic [127:0] exp_mask[$];
    bit           done;
    bit           lost;
    logic [1:0]   resp;
    logic [127:0] rdata[$];
    longint       accept_cycle;
    longint       done_cycle;
    int           beats_seen;
    tlp           tlps[$];

    function new();
      done         = 0;
      lost         = 0;
      any_resp     = 0;
      allow_slverr = 0;
      beats_seen   = 0;
      size         = 4;
      len          = 0;
    endfunction
  endclass

  // One DMA read sent on dl_rx and the completions it still expects
  class dma_request;
    int          index;
    logic [7:0]  tag;
    logic [63:0] lo;
    logic [63:0] hi;
    logic [63:0] next;
    logic [2:0]  attr;
    logic [2:0]  tc;
    bit          expect_ur;
    bit          expect_ca;
    bit          unsure;
    real         sent_time;
    bit          poison_ok;
    int          completions;
    int          expected_completions;
    logic [7:0]  data[$];
    longint      sent_cycle;
    bit          ar_seen;
    bit          may_vanish;
    bit          discarded;
    bit          expect_poison;
    bit          byte_unsure[$];
  endclass

  // One posted write still waiting for its AXI responses
  class posted_entry;
    int          index;
    logic [63:0] lo;
    logic [63:0] hi;
    logic [63:0] next;
  endclass

  // One received INTx message waiting to take effect
  class msg_entry;
    int index;
    int line;
    bit level;
    bit applied;
  endclass

  // Programmed configuration of the port
  logic [31:0] cfg_written [logic [11:0]];
  logic [15:0] cpl_timeout = 16'd1000;
  bit          link_usable = 0;
  bit          link_unsure = 0;
  bit          drop_next_mmio = 0;

  // Expected images and outstanding work
  logic [7:0]  host_mem    [logic [63:0]];
  bit          host_unsure [logic [63:0]];
  logic [7:0]  dev_mem     [logic [63:0]];
  logic [31:0] dev_cfg     [logic [25:0]];
  tlp          exp_p[$];
  tlp          exp_np[$];
  tlp          maybe_tlps[$];
  longint      maybe_until = -1;
  tlp          discarded_tlps[$];
  tlp          failed_tlps[$];
  posted_entry pend[$];
  msg_entry    msgs[$];
  dma_request  reads[logic [7:0]];
  int          cpl_index [longint];
  int          dma_reads_done = 0;
  int          dma_completions = 0;

  // Expected AER state since the last clear
  logic [31:0] unc_expect = '0;
  logic [31:0] unc_allow  = '0;
  logic [31:0] cor_expect = '0;
  logic [31:0] cor_allow  = '0;
  int          ecc_corrected   = 0;
  int          ecc_uncorrected = 0;

  // Configuration fields
  function automatic logic [31:0] cfg_reg(logic [11:0] off);
    if (cfg_written.exists(off)) begin
      return cfg_written[off];
    end
    case (off)
      CFG_DEV_CTRL:  return 32'h0000_2810;
      CFG_LINK_CTRL2: return 32'h0000_0004;
      AER_UNC_MASK:  return 32'h0040_0000;
      AER_UNC_SEV:   return 32'h0046_0000;
      AER_COR_MASK:  return 32'h0000_4000;
      default:      return 32'd0;
    endcase
  endfunction

  function automatic bit mse();
    return cfg_reg(CFG_COMMAND)[1];
  endfunction

  function automatic bit bme();
    return cfg_reg(CFG_COMMAND)[2];
  endfunction

  function automatic logic [7:0] secondary_bus();
    return cfg_reg(CFG_BUS)[15:8];
  endfunction

  function automatic logic [7:0] subordinate_bus();
    return cfg_reg(CFG_BUS)[23:16];
  endfunction

  function automatic int mps_bytes();
    return (cfg_reg(CFG_DEV_CTRL)[7:5] == 3'd0) ? 128 : 256;
  endfunction

  function automatic int rcb_bytes();
    return cfg_reg(CFG_LINK_CTRL)[3] ? 128 : 64;
  endfunction

  function automatic bit in_windows(logic [63:0] a);
    logic [31:0] mem;
    logic [31:0] pref;
    logic [63:0] base;
    logic [63:0] limit;
    mem  = cfg_reg(CFG_MEM_WIN);
    pref = cfg_reg(CFG_PREF_WIN);
    base  = {32'd0, mem[15:4], 20'd0};
    limit = {32'd0, mem[31:20], 20'hFFFFF};
    if (base <= limit && a >= base && a <= limit) begin
      return 1;
    end
    base  = {cfg_reg(CFG_PREF_BASE_UPPER), pref[15:4], 20'd0};
    limit = {cfg_reg(CFG_PREF_LIMIT_UPPER), pref[31:20], 20'hFFFFF};
    return base <= limit && a >= base && a <= limit;
  endfunction

  // Decode one CPU address
  function automatic decode_e decode(logic [63:0] a);
    logic [7:0] bus;
    logic [4:0] dev;
    logic [2:0] fn;
    if (a < 64'h1000) begin
      return D_PCR;
    end
    if (a >= ECAM_BASE && a < ECAM_BASE + 64'h1000_0000) begin
      bus = a[27:20];
      dev = a[19:15];
      fn  = a[14:12];
      if (bus == 8'd0 && dev == 5'd0 && fn == 3'd0) begin
        return D_CFG_LOCAL;
      end
      if (bus == secondary_bus() && bus != 8'd0) begin
        return (dev == 5'd0) ? D_CFG0 : D_CFG_NONE;
      end
      if (bus > secondary_bus() && bus <= subordinate_bus()) begin
        return D_CFG1;
      end
      return D_CFG_NONE;
    end
    if (mse() && in_windows(a)) begin
      return D_MEM;
    end
    return D_DECERR;
  endfunction

  // Apply a local configuration write that the port acknowledged
  function automatic void cfg_write(logic [11:0] off, logic [31:0] data, logic [3:0] be);
    logic [31:0] value;
    value = cfg_reg(off);
    for (int b = 0; b < 4; b++) begin
      if (be[b]) begin
        value[8 * b +: 8] = data[8 * b +: 8];
      end
    end
    if (off == AER_UNC_STATUS || off == AER_COR_STATUS || off == AER_ROOT_STATUS) begin
      return;
    end
    cfg_written[off] = value;
  endfunction

  // Expected value and checked bits of a local configuration read
  function automatic void cfg_expect(logic [11:0] off, output logic [31:0] value, output logic [31:0] mask);
    logic [31:0] w;
    w     = cfg_reg(off);
    value = '0;
    mask  = '1;
    case (off)
      12'h000: value = 32'h7201_1E5C;
      12'h004: value = 32'h0010_0000 | (w & 32'h0000_0546);
      12'h008: value = 32'h0604_0000;
      12'h00C: value = 32'h0001_0000 | (w & 32'h0000_00FF);
      12'h018: value = w & 32'h00FF_FFFF;
      12'h01C: begin value = 32'd0; mask = 32'h0FFF_FFFF; end
      12'h020: value = w & 32'hFFF0_FFF0;
      12'h024: value = (w & 32'hFFF0_FFF0) | 32'h0001_0001;
      12'h028, 12'h02C: value = w;
      12'h034: value = 32'h0000_0040;
      12'h03C: value = w & 32'h0043_00FF;
      12'h040: value = 32'h0042_0010;
      12'h044: value = 32'h0000_8001;
      12'h048: begin value = w & 32'h0000_79FF; mask = 32'h0000_FFFF; end
      12'h04C: value = 32'h0010_0044;
      12'h050: begin
        value = (w & 32'h0000_00D8) | 32'h0004_0000 | (link_usable ? 32'h2040_0000 : 32'h0);
        if (link_unsure) mask = 32'h0000_FFFF;
      end
      12'h05C: value = w & 32'h0000_000F;
      12'h06C: value = 32'h0000_001E;
      12'h070: value = w & 32'h0000_000F;
      12'h100: value = 32'h0002_0001;
      12'h104, 12'h110, 12'h130, 12'h134, 12'h118: mask = 32'd0;
      12'h108: value = w & 32'h0057_5000;
      12'h10C: value = w & 32'h0057_5000;
      12'h114: value = w & 32'h0000_4000;
      12'h12C: value = w & 32'h0000_0007;
      default: value = 32'd0;
    endcase
  endfunction

  // Expected value and checked bits of a port control register read
  function automatic void pcr_expect(logic [11:0] off, output logic [31:0] value, output logic [31:0] mask);
    value = '0;
    mask  = '1;
    case (off)
      PCR_ID: value = PCR_ID_VALUE;
      PCR_STATUS: begin
        value = link_usable ? 32'h8 : 32'h0;
        mask  = link_unsure ? 32'h0 : 32'h8;
      end
      PCR_ECC_INJECT: mask = 32'h8000_0000;
      PCR_LOCKSTEP_INJECT: mask = 32'h0000_0001;
      PCR_ECC_CORRECTED: begin value = 32'(ecc_corrected); mask = 32'h0000_FFFF; end
      PCR_ECC_UNCORRECTED: begin value = 32'(ecc_uncorrected); mask = 32'h0000_FFFF; end
      PCR_CPL_TIMEOUT: begin value = {16'd0, cpl_timeout}; mask = 32'h0000_FFFF; end
      default: value = 32'd0;
    endcase
  endfunction

  // Host memory as the DMA writes leave it
  function automatic logic [7:0] host_byte(logic [63:0] a);
    return host_mem.exists(a) ? host_mem[a] : host_pattern(a);
  endfunction

  function automatic logic [7:0] dev_byte(logic [63:0] a);
    return dev_mem.exists(a) ? dev_mem[a] : device_pattern(a);
  endfunction

  function automatic logic [31:0] dev_cfg_word(logic [15:0] bdf, logic [9:0] reg_dw);
    logic [25:0] key;
    key = {bdf, reg_dw};
    return dev_cfg.exists(key) ? dev_cfg[key] : config_pattern(bdf, reg_dw);
  endfunction

  // Record a DMA write whose outcome a reset leaves open
  function automatic void host_write_maybe(tlp t);
    for (int i = 0; i < 4 * t.length(); i++) begin
      if (t.byte_enabled(i)) begin
        host_mem[t.addr() + 64'(i)]    = t.payload_byte(i);
        host_unsure[t.addr() + 64'(i)] = 1;
      end
    end
  endfunction

  // Record a DMA write as it starts on dl_rx
  function automatic void host_write(tlp t);
    logic [63:0] lo;
    logic [63:0] hi;
    posted_entry e;
    t.byte_range(lo, hi);
    for (int i = t.skip_bytes; i < 4 * t.length(); i++) begin
      if (t.byte_enabled(i)) begin
        host_mem[t.addr() + 64'(i)] = t.payload_byte(i);
        host_unsure.delete(t.addr() + 64'(i));
      end
    end
    e       = new();
    e.index = t.index;
    e.lo    = lo;
    e.hi    = hi;
    e.next  = lo;
    pend.push_back(e);
  endfunction

  // Mark bytes whose final value a reset or an error leaves open
  function automatic void host_make_unsure(logic [63:0] lo, logic [63:0] hi);
    for (logic [63:0] a = lo; a < hi; a++) begin
      host_unsure[a] = 1;
    end
  endfunction

  // Retire posted writes covered by one AXI write burst
  function automatic bit posted_burst_done(logic [63:0] blo, logic [63:0] bhi);
    foreach (pend[i]) begin
      if (pend[i].next >= blo && pend[i].next < bhi) begin
        pend[i].next = (pend[i].hi < bhi) ? pend[i].hi : bhi;
        while (pend.size() > 0 && pend[0].next >= pend[0].hi) begin
          void'(pend.pop_front());
        end
        for (int j = pend.size() - 1; j >= 0; j--) begin
          if (pend[j].next >= pend[j].hi) begin
            pend.delete(j);
          end
        end
        return 1;
      end
    end
    return 0;
  endfunction

  // True when every posted write sent before index has its responses
  function automatic bit posted_done_before(int index);
    return pend.size() == 0 || pend[0].index > index;
  endfunction

  function automatic int oldest_posted();
    return (pend.size() == 0) ? -1 : pend[0].index;
  endfunction

  // Forget outstanding writes after a reset discarded them
  function automatic void posted_flush();
    foreach (pend[i]) begin
      host_make_unsure(pend[i].lo, pend[i].hi);
    end
    pend.delete();
  endfunction

  // Completion boundaries of a DMA read, as large as MPS allows
  function automatic int completion_count(logic [63:0] lo, logic [63:0] hi, int mps, int rcb);
    logic [63:0] cur;
    logic [63:0] limit;
    int          count;
    cur   = lo;
    count = 0;
    while (cur < hi) begin
      limit = (cur & ~64'h3) + 64'(mps);
      if (hi <= limit) begin
        cur = hi;
      end else begin
        cur = limit & ~64'(rcb - 1);
      end
      count++;
    end
    return count;
  endfunction

  // Register a DMA read as it starts on dl_rx
  function automatic void dma_read_sent(tlp t, bit expect_ur);
    dma_request r;
    r           = new();
    r.index     = t.index;
    r.tag       = t.tag();
    t.byte_range(r.lo, r.hi);
    r.next      = r.lo;
    r.attr      = t.attr();
    r.tc        = t.tc();
    r.expect_ur = expect_ur;
    r.expect_ca = 0;
    r.sent_time = $realtime;
    r.unsure    = 0;
    r.poison_ok = 0;
    r.completions = 0;
    r.ar_seen   = 0;
    r.may_vanish    = 0;
    r.discarded     = 0;
    r.expect_poison = 0;
    r.sent_cycle = tl_cycle;
    r.expected_completions = completion_count(r.lo, r.hi, mps_bytes(), rcb_bytes());
    for (logic [63:0] a = r.lo; a < r.hi; a++) begin
      r.data.push_back(host_byte(a));
      r.byte_unsure.push_back(host_unsure.exists(a));
    end
    if (reads.exists(r.tag)) begin
      fail($sformatf("bench reused DMA read tag %h", r.tag));
    end
    reads[r.tag] = r;
  endfunction

  // Expected MWr TLPs for one CPU write beat
  function automatic void cpu_write_tlps(logic [63:0] beat_addr, logic [127:0] data, logic [15:0] strb,
                                         ref tlp out[$]);
    int first;
    int last;
    bit contiguous;
    logic [63:0] base;
    base = beat_addr & ~64'hF;
    if (strb == 16'd0) begin
      return;
    end
    first = 0;
    while (!strb[first]) first++;
    last = 15;
    while (!strb[last]) last--;
    contiguous = 1;
    for (int i = first; i <= last; i++) begin
      if (!strb[i]) contiguous = 0;
    end
    if (contiguous) begin
      out.push_back(mmio_tlp(base, data, strb, first / 4, last / 4));
      return;
    end
    for (int h = 0; h < 2; h++) begin
      int f;
      int l;
      if (strb[8 * h +: 8] != 8'd0) begin
        f = 8 * h;
        while (!strb[f]) f++;
        l = 8 * h + 7;
        while (!strb[l]) l--;
        out.push_back(mmio_tlp(base, data, strb, f / 4, l / 4));
      end
    end
  endfunction

  function automatic tlp mmio_tlp(logic [63:0] base, logic [127:0] data, logic [15:0] strb, int first_dw, int last_dw);
    tlp          t;
    int          len;
    logic [3:0]  fbe;
    logic [3:0]  lbe;
    logic [63:0] a;
    t   = new();
    len = last_dw - first_dw + 1;
    fbe = strb[4 * first_dw +: 4];
    lbe = (len == 1) ? 4'd0 : strb[4 * last_dw +: 4];
    a   = base + 64'(4 * first_dw);
    t.dw.push_back(dw0((a[63:32] != 0) ? FMT_4DW_DATA : FMT_3DW_DATA, TYPE_MEM, 3'd0, 3'd0, 0, 0, len));
    t.dw.push_back({PORT_ID, 8'd0, lbe, fbe});
    put_addr(t, a);
    for (int d = first_dw; d <= last_dw; d++) begin
      t.dw.push_back(data[32 * d +: 32]);
    end
    return t;
  endfunction

  // Expected MRd TLPs of a CPU read, split by the queue depth
  function automatic void cpu_read_tlps(logic [63:0] addr, int len, int size, int read_num, ref tlp out[$]);
    tlp          t;
    int          beats;
    logic [63:0] a;
    logic [3:0]  fbe;
    if (size < 4) begin
      if (size == 3) begin
        t = make_mrd(addr & ~64'h7, 2, 4'hF, 4'hF, PORT_ID, 8'd0, 3'd0);
      end else begin
        fbe = ((4'h1 << (1 << size)) - 4'h1) << addr[1:0];
        if (size == 2) fbe = 4'hF;
        t = make_mrd(addr & ~64'h3, 1, fbe, 4'h0, PORT_ID, 8'd0, 3'd0);
      end
      t.cpu_read = read_num;
      t.cpu_beat = 0;
      out.push_back(t);
      return;
    end
    beats = len + 1;
    for (int b = 0; b < beats; b += CPU_QUEUE_DEPTH) begin
      int n;
      n = (beats - b < CPU_QUEUE_DEPTH) ? beats - b : CPU_QUEUE_DEPTH;
      a = (addr & ~64'hF) + 64'(16 * b);
      t = make_mrd(a, 4 * n, 4'hF, 4'hF, PORT_ID, 8'd0, 3'd0);
      t.cpu_read = read_num;
      t.cpu_beat = b;
      out.push_back(t);
    end
  endfunction

  // Configuration request expected on dl_tx
  function automatic tlp cfg_tlp(bit write, bit type1, logic [63:0] a, logic [31:0] data, logic [3:0] be);
    tlp t;
    t = new();
    t.dw.push_back(dw0(write ? FMT_3DW_DATA : FMT_3DW, type1 ? TYPE_CFG1 : TYPE_CFG0, 3'd0, 3'd0, 0, 0, 1));
    t.dw.push_back({PORT_ID, 8'd0, 4'd0, be});
    t.dw.push_back({a[27:12], 4'd0, a[11:8], a[7:2], 2'b00});
    if (write) begin
      t.dw.push_back(data);
    end
    return t;
  endfunction

  // Compare a TLP from dl_tx with the expected one, tag aside
  function automatic string tlp_mismatch(tlp got, tlp exp, bit header_only = 0);
    kind_e k;
    k = exp.kind();
    if (got.kind() != k) return $sformatf("kind %s, expected %s", got.kind().name(), k.name());
    if (got.length() != exp.length()) return $sformatf("length %0d, expected %0d", got.length(), exp.length());
    if (got.first_be() != exp.first_be() || got.last_be() != exp.last_be()) begin
      return $sformatf("byte enables %h/%h, expected %h/%h", got.first_be(), got.last_be(), exp.first_be(), exp.last_be());
    end
    if (got.requester() != exp.requester()) return $sformatf("requester %h, expected %h", got.requester(), exp.requester());
    if (k == K_MWR || k == K_MRD) begin
      if (got.addr() != exp.addr()) return $sformatf("address %h, expected %h", got.addr(), exp.addr());
      if (got.hdr_dw() != exp.hdr_dw()) return $sformatf("%0d DW header, expected %0d", got.hdr_dw(), exp.hdr_dw());
    end else begin
      if (got.dw[2] != exp.dw[2]) return $sformatf("configuration address %h, expected %h", got.dw[2], exp.dw[2]);
    end
    if (got.tc() != 3'd0) return $sformatf("TC %0d", got.tc());
    if (got.attr() != 3'd0) return $sformatf("Attr %0d", got.attr());
    if (k == K_MWR && got.tag() != 8'd0) return $sformatf("MWr tag %h", got.tag());
    if (k != K_MWR && got.tag() > 8'd7) return $sformatf("tag %h above 7", got.tag());
    if (got.ep() != exp.ep()) return $sformatf("EP %0d, expected %0d", got.ep(), exp.ep());
    if (got.has_data() && !header_only) begin
      for (int i = 0; i < 4 * got.length(); i++) begin
        if (got.byte_enabled(i) && got.payload_byte(i) !== exp.payload_byte(i)) begin
          return $sformatf("payload byte %0d is %h, expected %h", i, got.payload_byte(i), exp.payload_byte(i));
        end
      end
    end
    return "";
  endfunction

  // Predict the outcome of a CPU request at its acceptance
  function automatic void predict(cpu_req r, int read_num, ref tlp exp_tlps[$]);
    decode_e     d;
    logic [31:0] value;
    logic [31:0] mask;
    logic [63:0] a;
    int          lane;
    d        = decode(r.addr);
    r.target = d;
    r.exp_data.delete();
    r.exp_mask.delete();
    exp_tlps.delete();
    case (d)
      D_DECERR: r.exp_resp = RESP_DECERR;
      D_MEM, D_CFG0, D_CFG1: r.exp_resp = (link_usable && !link_unsure) ? RESP_OKAY : RESP_SLVERR;
      default: r.exp_resp = RESP_OKAY;
    endcase
    if (link_unsure && (d == D_MEM || d == D_CFG0 || d == D_CFG1)) begin
      r.allow_slverr = 1;
      r.exp_resp     = RESP_OKAY;
    end
    lane = int'(r.addr[3:2]);

    // Register and configuration accesses are single DWs
    if ((d == D_PCR || d == D_CFG_LOCAL || d == D_CFG0 || d == D_CFG1 || d == D_CFG_NONE) &&
        (r.len != 0 || r.size > 2 || int'(r.addr[1:0]) + (1 << r.size) > 4)) begin
      r.exp_resp     = RESP_SLVERR;
      r.allow_slverr = 0;
      for (int b = 0; b <= r.len; b++) begin
        r.exp_data.push_back('0);
        r.exp_mask.push_back('0);
      end
      return;
    end

    // Writes: TLPs to expect
    if (r.is_write) begin
      if (d == D_MEM) begin
        for (int b = 0; b <= r.len; b++) begin
          cpu_write_tlps((r.addr & ~64'hF) + 64'(16 * b), r.wdata[b], r.wstrb[b], exp_tlps);
        end
      end else if (d == D_CFG0 || d == D_CFG1) begin
        exp_tlps.push_back(cfg_tlp(1, d == D_CFG1, r.addr, r.wdata[0][32 * lane +: 32], r.wstrb[0][4 * lane +: 4]));
        exp_tlps[0].cpu_read = r.num;
      end
      return;
    end

    // Reads: data and TLPs to expect
    for (int b = 0; b <= r.len; b++) begin
      logic [127:0] data;
      logic [127:0] dmask;
      data  = '0;
      dmask = '0;
      case (d)
        D_PCR: begin
          pcr_expect(r.addr[11:0] & 12'hFFC, value, mask);
          data[32 * lane +: 32]  = value;
          dmask[32 * lane +: 32] = mask;
        end
        D_CFG_LOCAL: begin
          cfg_expect(r.addr[11:0] & 12'hFFC, value, mask);
          data[32 * lane +: 32]  = value;
          dmask[32 * lane +: 32] = mask;
        end
        D_CFG0, D_CFG1: begin
          data[32 * lane +: 32]  = dev_cfg_word(r.addr[27:12], r.addr[11:2]);
          dmask[32 * lane +: 32] = '1;
        end
        D_CFG_NONE: begin
          data[32 * lane +: 32]  = '1;
          dmask[32 * lane +: 32] = '1;
        end
        D_MEM: begin
          a = (r.addr & ~64'hF) + 64'(16 * b);
          for (int i = 0; i < 16; i++) begin
            data[8 * i +: 8] = dev_byte(a + 64'(i));
          end
          if (r.size < 4) begin
            for (int i = 0; i < 16; i++) begin
              if (64'(i) >= (r.addr & 64'hF) && 64'(i) < (r.addr & 64'hF) + 64'(1 << r.size)) begin
                dmask[8 * i +: 8] = 8'hFF;
              end
            end
          end else begin
            dmask = '1;
          end
        end
        default: begin
          dmask = '1;
        end
      endcase
      r.exp_data.push_back(data);
      r.exp_mask.push_back(dmask);
    end
    if (d == D_MEM) begin
      cpu_read_tlps(r.addr, r.len, r.size, read_num, exp_tlps);
    end else if (d == D_CFG0 || d == D_CFG1) begin
      exp_tlps.push_back(cfg_tlp(0, d == D_CFG1, r.addr, 32'd0, 4'((1 << (1 << r.size)) - 1) << r.addr[1:0]));
      exp_tlps[0].cpu_read = read_num;
    end
  endfunction

  // Apply the effects of an acknowledged CPU write
  function automatic void cpu_write_done(cpu_req r);
    logic [63:0] a;
    int          lane;
    lane = int'(r.addr[3:2]);
    case (r.target)
      D_MEM: begin
        for (int b = 0; b <= r.len; b++) begin
          a = (r.addr & ~64'hF) + 64'(16 * b);
          for (int i = 0; i < 16; i++) begin
            if (r.wstrb[b][i]) dev_mem[a + 64'(i)] = r.wdata[b][8 * i +: 8];
          end
        end
      end
      D_CFG_LOCAL: cfg_write(r.addr[11:0] & 12'hFFC, r.wdata[0][32 * lane +: 32], r.wstrb[0][4 * lane +: 4]);
      D_CFG0, D_CFG1: begin
        logic [25:0] key;
        logic [31:0] word;
        key  = {r.addr[27:12], r.addr[11:2]};
        word = dev_cfg_word(r.addr[27:12], r.addr[11:2]);
        for (int i = 0; i < 4; i++) begin
          if (r.wstrb[0][4 * lane + i]) word[8 * i +: 8] = r.wdata[0][32 * lane + 8 * i +: 8];
        end
        dev_cfg[key] = word;
      end
      D_PCR: begin
        if ((r.addr[11:0] & 12'hFFC) == PCR_CPL_TIMEOUT && r.wstrb[0][4 * lane +: 2] == 2'b11) begin
          cpl_timeout = r.wdata[0][32 * lane +: 16];
        end
      end
      default: ;
    endcase
  endfunction

  // Discard every TLP queued for the link when dl_link_up falls
  // Expected requests move to the discarded list, and outstanding DMA reads may reach the fabric but never
  // complete.
  function automatic void discard_link_queue();
    foreach (exp_p[i]) discarded_tlps.push_back(exp_p[i]);
    foreach (exp_np[i]) discarded_tlps.push_back(exp_np[i]);
    foreach (maybe_tlps[i]) discarded_tlps.push_back(maybe_tlps[i]);
    exp_p.delete();
    exp_np.delete();
    maybe_tlps.delete();
    foreach (reads[t]) begin
      reads[t].discarded = 1;
    end
  endfunction

  // Take back the requests of a CPU access that ended with SLVERR before they were sent
  // A request whose read timed out while it was queued is dropped, unless the engine had already picked it.
  function automatic void cpu_request_failed(int num, int beat);
    for (int i = exp_np.size() - 1; i >= 0; i--) begin
      int beats;
      beats = (exp_np[i].length() + 3) / 4;
      if (exp_np[i].cpu_read == num && beat >= exp_np[i].cpu_beat && beat < exp_np[i].cpu_beat + beats) begin
        failed_tlps.push_back(exp_np[i]);
        exp_np.delete(i);
      end
    end
  endfunction

  function automatic int failed_match(tlp t);
    foreach (failed_tlps[i]) begin
      if (tlp_mismatch(t, failed_tlps[i], 1) == "") return i;
    end
    return -1;
  endfunction

  function automatic int discarded_match(tlp t);
    foreach (discarded_tlps[i]) begin
      if (tlp_mismatch(t, discarded_tlps[i], 1) == "") return i;
    end
    return -1;
  endfunction

  // Start a new interval of AER expectations
  function automatic void clear_aer_expect();
    unc_expect = '0;
    unc_allow  = '0;
    cor_expect = '0;
    cor_allow  = 32'(1) << COR_ADVISORY;
  endfunction

endpackage
