// Host memory model on the AXI master port
`timescale 1ns / 1ps

module axi_memory
  import tlp_pkg::*;
  import natron_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   m_axi_awid,
  input  logic [63:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic         m_axi_awlock,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_arid,
  input  logic [63:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arlock,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);

  // Test knobs
  int          b_delay      = 4;
  int          r_delay      = 10;
  bit          hold_b       = 0;
  bit          stall_aw     = 0;
  int          aw_ready_pct = 100;
  int          w_ready_pct  = 100;
  int          ar_ready_pct = 100;
  int          r_gap_pct    = 0;
  logic [63:0] slow_lo      = '0;
  logic [63:0] slow_hi      = '0;
  int          slow_delay   = 0;
  longint      slow_b_cycle = -1;
  logic [63:0] err_lo       = '0;
  logic [63:0] err_hi       = '0;
  int          w_limit      = -1;
  logic [63:0] r_hold_lo    = '0;
  logic [63:0] r_hold_hi    = '0;
  int          r_hold_after = -1;

  // Handshake counts and the hold points that tests wait on
  int          aw_count   = 0;
  int          w_count    = 0;
  int          b_count    = 0;
  bit          r_holding  = 0;
  real         r_last_time = 0.0;

  logic [7:0] mem [logic [63:0]];

  typedef struct {
    logic [3:0]  id;
    logic [63:0] addr;
    int          len;
    int          size;
    int          beat;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    bit           last;
  } wbeat_t;

  typedef struct {
    longint      due;
    logic [3:0]  id;
    bit          slow;
  } bresp_t;

  typedef struct {
    longint      due;
    logic [3:0]  id;
    logic [63:0] addr;
    int          len;
    int          size;
  } rreq_t;

  burst_t aw_pend[$];
  wbeat_t w_buf[$];
  bresp_t b_q[$];
  rreq_t  r_q[$];
  int     r_beat      = 0;
  int     bursts_done = 0;
  int     reads_done  = 0;
  bit     in_reset    = 0;

  initial begin
    m_axi_awready = 0;
    m_axi_wready  = 0;
    m_axi_arready = 0;
    m_axi_bvalid  = 0;
    m_axi_bid     = '0;
    m_axi_bresp   = '0;
    m_axi_rvalid  = 0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = '0;
    m_axi_rlast   = 0;
  end

  function automatic bit idle();
    return aw_pend.size() == 0 && w_buf.size() == 0 && b_q.size() == 0 && r_q.size() == 0 && !m_axi_bvalid && !m_axi_rvalid;
  endfunction

  function automatic logic [7:0] read_byte(logic [63:0] a);
    return mem.exists(a) ? mem[a] : host_pattern(a);
  endfunction

  // Address of beat k of an INCR burst
  function automatic logic [63:0] beat_addr(logic [63:0] a, int size, int k);
    logic [63:0] aligned;
    aligned = a & ~64'((1 << size) - 1);
    return (k == 0) ? a : aligned + 64'(k << size);
  endfunction

  // Check the fields of an address phase
  function automatic void check_address(string ch, logic [63:0] a, int len, int size, logic [1:0] burst, bit lock,
                                        logic [3:0] id, logic [3:0] cache, logic [2:0] prot);
    logic [63:0] last_byte;
    if (burst != 2'b01) fail($sformatf("m_axi: %s burst type %0d, expected INCR", ch, burst));
    if (size != 4) fail($sformatf("m_axi: %s size %0d, expected 16-byte beats", ch, size));
    if (lock) fail($sformatf("m_axi: %s exclusive access", ch));
    if (id != 4'd0) fail($sformatf("m_axi: %s ID %0d, expected 0", ch, id));
    if (cache != 4'b0011 || prot != 3'b010) fail($sformatf("m_axi: %s cache %b prot %b, expected 0011 and 010", ch, cache, prot));
    if (a[3:0] != 4'd0) fail($sformatf("m_axi: %s address %h not on a 16-byte beat", ch, a));
    last_byte = (a & ~64'((1 << size) - 1)) + 64'((len + 1) << size) - 1;
    if (a[63:12] != last_byte[63:12]) fail($sformatf("m_axi: %s at %h length %0d crosses 4 KB", ch, a, len + 1));
  endfunction

  // Write one data beat into memory
  function automatic void write_beat(inout burst_t b, input wbeat_t w);
    logic [63:0] a;
    logic [63:0] row;
    int          lo_lane;
    int          hi_lane;
    a       = beat_addr(b.addr, b.size, b.beat);
    row     = a & ~64'hF;
    lo_lane = int'(a[3:0]);
    hi_lane = int'((a & ~64'((1 << b.size) - 1)) & 64'hF) + (1 << b.size) - 1;
    if (w.last != (b.beat == b.len)) begin
      fail($sformatf("m_axi: WLAST %0d on beat %0d of a %0d-beat burst at %h", w.last, b.beat, b.len + 1, b.addr));
    end
    for (int i = 0; i < 16; i++) begin
      if (w.strb[i]) begin
        if (i < lo_lane || i > hi_lane) begin
          fail($sformatf("m_axi: strobe on lane %0d outside beat at %h", i, a));
        end
        if (!host_unsure.exists(row + 64'(i))) begin
          if (!host_mem.exists(row + 64'(i))) begin
            fail($sformatf("m_axi: write to %h, which no DMA write covers", row + 64'(i)));
          end else if (host_mem[row + 64'(i)] !== w.data[8 * i +: 8]) begin
            fail($sformatf("m_axi: write to %h of %h, expected %h", row + 64'(i), w.data[8 * i +: 8], host_mem[row + 64'(i)]));
          end
        end
        mem[row + 64'(i)] = w.data[8 * i +: 8];
      end
    end
    b.beat++;
  endfunction

  // Write channels
  always @(posedge clk) begin
    if (m_axi_awvalid && m_axi_awready) begin
      automatic burst_t b;
      check_address("AW", m_axi_awaddr, int'(m_axi_awlen), int'(m_axi_awsize), m_axi_awburst, m_axi_awlock,
                    m_axi_awid, m_axi_awcache, m_axi_awprot);
      b.id   = m_axi_awid;
      b.addr = m_axi_awaddr;
      b.len  = int'(m_axi_awlen);
      b.size = int'(m_axi_awsize);
      b.beat = 0;
      aw_pend.push_back(b);
      aw_count++;
    end
    if (m_axi_wvalid && m_axi_wready) begin
      automatic wbeat_t w;
      w_count++;
      w.data = m_axi_wdata;
      w.strb = m_axi_wstrb;
      w.last = m_axi_wlast;
      w_buf.push_back(w);
    end
    while (aw_pend.size() > 0 && w_buf.size() > 0) begin
      automatic burst_t head;
      head = aw_pend[0];
      write_beat(head, w_buf[0]);
      aw_pend[0] = head;
      void'(w_buf.pop_front());
      if (aw_pend[0].beat > aw_pend[0].len) begin
        automatic bresp_t r;
        automatic logic [63:0] lo;
        automatic logic [63:0] hi;
        lo    = aw_pend[0].addr;
        hi    = beat_addr(aw_pend[0].addr, aw_pend[0].size, aw_pend[0].len) + 1;
        r.id  = aw_pend[0].id;
        r.due = fab_cycle + b_delay;
        r.slow = (slow_delay > 0 && lo < slow_hi && hi > slow_lo);
        if (r.slow) r.due = fab_cycle + slow_delay;
        b_q.push_back(r);
        bursts_done++;
        void'(aw_pend.pop_front());
      end
    end
    if (!rst_n) begin
      in_reset = 1;
      aw_pend.delete();
      w_buf.delete();
    end
    m_axi_awready <= !stall_aw && chance(aw_ready_pct);
    m_axi_wready  <= !stall_aw && chance(w_ready_pct) && (w_limit < 0 || w_count < w_limit);
  end

  // Write responses, in order
  always @(posedge clk) begin
    if (m_axi_bvalid && m_axi_bready) begin
      b_count++;
      if (b_q.size() > 0 && b_q[0].slow) slow_b_cycle = fab_cycle;
      void'(b_q.pop_front());
    end
    if (!rst_n) begin
      b_q.delete();
    end else if (in_reset) begin
      m_axi_bvalid <= 0;
    end else if (!(m_axi_bvalid && !m_axi_bready)) begin
      if (b_q.size() > 0 && b_q[0].due <= fab_cycle && !hold_b) begin
        m_axi_bvalid <= 1;
        m_axi_bid    <= b_q[0].id;
        m_axi_bresp  <= 2'b00;
      end else begin
        m_axi_bvalid <= 0;
      end
    end
  end

  // Read channels
  always @(posedge clk) begin
    automatic bit beat_now;
    beat_now = chance(100 - r_gap_pct);
    if (m_axi_arvalid && m_axi_arready) begin
      automatic rreq_t r;
      check_address("AR", m_axi_araddr, int'(m_axi_arlen), int'(m_axi_arsize), m_axi_arburst, m_axi_arlock,
                    m_axi_arid, m_axi_arcache, m_axi_arprot);
      r.due  = fab_cycle + r_delay;
      r.id   = m_axi_arid;
      r.addr = m_axi_araddr;
      r.len  = int'(m_axi_arlen);
      r.size = int'(m_axi_arsize);
      r_q.push_back(r);
    end
    if (m_axi_rvalid && m_axi_rready && r_q.size() > 0) begin
      r_beat++;
      if (r_q[0].addr < r_hold_hi && r_q[0].addr >= r_hold_lo && m_axi_rlast) r_last_time = $realtime;
      if (r_beat > r_q[0].len) begin
        void'(r_q.pop_front());
        r_beat = 0;
        reads_done++;
      end
    end
    if (!rst_n) begin
      r_q.delete();
      r_beat = 0;
    end else if (in_reset) begin
      m_axi_rvalid <= 0;
    end else if (!(m_axi_rvalid && !m_axi_rready)) begin
      r_holding = r_q.size() > 0 && r_hold_after >= 0 && r_beat == r_hold_after
                  && r_q[0].addr < r_hold_hi && r_q[0].addr >= r_hold_lo;
      if (r_q.size() > 0 && r_q[0].due <= fab_cycle && beat_now && !r_holding) begin
        automatic logic [63:0]  a;
        automatic logic [127:0] data;
        a = beat_addr(r_q[0].addr, r_q[0].size, r_beat) & ~64'hF;
        for (int i = 0; i < 16; i++) begin
          data[8 * i +: 8] = read_byte(a + 64'(i));
        end
        m_axi_rvalid <= 1;
        m_axi_rid    <= r_q[0].id;
        m_axi_rdata  <= data;
        m_axi_rresp  <= (a < err_hi && a + 64'd16 > err_lo) ? 2'b10 : 2'b00;
        m_axi_rlast  <= (r_beat == r_q[0].len);
      end else begin
        m_axi_rvalid <= 0;
      end
    end
    m_axi_arready <= chance(ar_ready_pct);
  end

  // Leave reset after every channel has dropped its held response
  always @(posedge clk) begin
    if (rst_n && in_reset && !m_axi_bvalid && !m_axi_rvalid) begin
      in_reset = 0;
    end
  end

endmodule
