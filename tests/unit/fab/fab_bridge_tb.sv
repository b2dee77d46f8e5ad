// Fabric bridge unit testbench
`timescale 1ps/1ps
module fab_bridge_tb #(
  parameter int DEPTH = 4
);

  // Clocks, resets and the rx region gate
  logic tl_clk = 1'b0;
  logic fab_clk = 1'b0;
  always #588 tl_clk = ~tl_clk;
  always #500 fab_clk = ~fab_clk;

  logic tl_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // Synchronized resets and their handshakes as the top builds them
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
  logic fab_write_open;

  natron_rst_sync u_tl_sync  (.clk(tl_clk),  .arst_n(tl_rst_n),  .scan_mode(1'b0), .rst_n(tl_rst_sync_n));
  natron_rst_sync u_fab_sync (.clk(fab_clk), .arst_n(fab_rst_n), .scan_mode(1'b0), .rst_n(fab_rst_sync_n));

  natron_rst_bridge u_tl_rst_bridge (
    .src_clk         (tl_clk),
    .src_rst_n       (tl_rst_sync_n),
    .scan_mode       (1'b0),
    .src_logic_rst_n (tl_logic_rst_n),
    .src_end_rst_n   (tl_own_rst_n),
    .dst_clk         (fab_clk),
    .dst_busy        (fab_write_open),
    .dst_hold        (tl_rst_fab_seen),
    .dst_rst_n       (tl_rst_fab_n)
  );

  // The link side never defers the fabric reset here, because there is no transmit path
  natron_rst_bridge u_fab_rst_bridge (
    .src_clk         (fab_clk),
    .src_rst_n       (fab_rst_sync_n),
    .scan_mode       (1'b0),
    .src_logic_rst_n (fab_logic_rst_n),
    .src_end_rst_n   (fab_own_rst_n),
    .dst_clk         (tl_clk),
    .dst_busy        (1'b0),
    .dst_hold        (fab_rst_tl_seen),
    .dst_rst_n       (fab_rst_tl_n)
  );

  logic cplq_wake;
  logic rx_model_wake;
  logic rx_clk_en = 1'b0;
  logic rx_gate = 1'b0;
  logic clk_rx;
  logic tl_region_rst_n;

  assign tl_region_rst_n = tl_logic_rst_n & ~fab_rst_tl_seen & fab_rst_tl_n;

  always @(posedge tl_clk) rx_clk_en <= cplq_wake | rx_model_wake | ~tl_region_rst_n;
  always @(negedge tl_clk) rx_gate <= rx_clk_en;
  assign clk_rx = tl_clk & rx_gate;

  // Port signals
  logic [3:0]   s_axi_awid;
  logic [63:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awvalid = 0;
  logic         s_axi_awready;
  logic [127:0] s_axi_wdata;
  logic [15:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid = 0;
  logic         s_axi_wready;
  logic [3:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1;
  logic [3:0]   s_axi_arid;
  logic [63:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arvalid = 0;
  logic         s_axi_arready;
  logic [3:0]   s_axi_rid;
  logic [127:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1;
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1;
  bit           jitter = 0;
  logic [3:0]   m_axi_bid = 0;
  logic [1:0]   m_axi_bresp = 0;
  logic         m_axi_bvalid = 0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1;
  logic [3:0]   m_axi_rid = 0;
  logic [127:0] m_axi_rdata = 0;
  logic [1:0]   m_axi_rresp = 0;
  logic         m_axi_rlast = 0;
  logic         m_axi_rvalid = 0;
  logic         m_axi_rready;
  logic [3:0]   irq_intx;
  logic         irq_err;
  logic         rxp_hdr_valid = 0;
  logic         rxp_hdr_ready;
  logic [127:0] rxp_hdr = 0;
  logic         rxp_hdr_dbe = 0;
  logic         rxp_row_valid = 0;
  logic         rxp_row_ready;
  logic [127:0] rxp_row_data = 0;
  logic         rxp_row_last = 0;
  logic         rxp_row_dbe = 0;
  logic         rxnp_hdr_valid = 0;
  logic         rxnp_hdr_ready;
  logic [127:0] rxnp_hdr = 0;
  logic         rxnp_hdr_dbe = 0;
  logic [7:0]   posted_retired;
  logic         cplq_wr_valid = 0;
  logic         cplq_wr_ready;
  logic [127:0] cplq_wr_data = 0;
  logic [7:0]   cplq_wr_tag = 0;
  logic [2:0]   cplq_wr_status = 0;
  logic         cplq_wr_poisoned = 0;
  logic         cplq_wr_first = 0;
  logic         cplq_wr_last = 0;
  logic [3:0]   cplq_wr_dw_count = 0;
  logic         cpl_pend_valid;
  logic [7:0]   cpl_pend_seq;
  logic [7:0]   cpl_pend_tag;
  logic         cpl_pend_ordered;
  logic [7:0]   rel_cpl_count = 0;
  logic [7:0]   rel_cpl_end;
  logic         mmio_valid;
  logic         mmio_ready = 1;
  logic [63:0]  mmio_addr;
  logic [15:0]  mmio_be;
  logic [127:0] mmio_data;
  logic         npreq_valid;
  logic         npreq_ready = 1;
  logic [2:0]   npreq_kind;
  logic [63:0]  npreq_addr;
  logic [9:0]   npreq_len_dw;
  logic [3:0]   npreq_first_be;
  logic [3:0]   npreq_last_be;
  logic [7:0]   npreq_tag;
  logic [31:0]  npreq_data;
  logic [3:0]   np_left_count = '0;
  logic [7:0]   np_left_sent = '1;
  logic [7:0]   tag_cancel;
  logic         dcpl_req_valid;
  logic         dcpl_req_ready = 1;
  logic [15:0]  dcpl_requester_id;
  logic [7:0]   dcpl_tag;
  logic [2:0]   dcpl_tc;
  logic [2:0]   dcpl_attr;
  logic [11:0]  dcpl_addr;
  logic [9:0]   dcpl_len_dw;
  logic [3:0]   dcpl_first_be;
  logic [3:0]   dcpl_last_be;
  logic         dcpl_data_valid;
  logic         dcpl_data_ready = 1;
  logic [127:0] dcpl_data;
  logic         dcpl_data_last;
  logic         dcpl_data_err;
  logic         dcpl_data_drop;
  logic         cfg_mps_256;
  logic         cfg_rcb_128;
  logic         cfg_bme;
  logic [2:0]   inj_queue;
  logic         inj_double;
  logic         inj_ecc_fab;
  logic         inj_ecc_toggle;
  logic         inj_ecc_toggle_tl;
  logic         inj_lockstep_toggle;
  logic [1:0]   link_state = 2'b01;
  logic [7:0]   tl_events = 0;
  logic [7:0]   fab_events = 0;

  logic [1:0] inj_sync;
  always @(posedge tl_clk) inj_sync <= {inj_sync[0], inj_ecc_toggle};
  assign inj_ecc_toggle_tl = inj_sync[1];

  fab_bridge #(.CPU_QUEUE_DEPTH(DEPTH)) dut (
    .clk_fab (fab_clk), .clk_rx (clk_rx), .fab_rst_n (fab_logic_rst_n), .fab_own_rst_n (fab_own_rst_n),
    .tl_rst_fab_n (tl_rst_fab_n), .tl_rst_fab_seen (tl_rst_fab_seen), .write_open (fab_write_open),
    .tl_own_rst_n (tl_own_rst_n), .fab_rst_tl_n (fab_rst_tl_n), .fab_arst_n (fab_rst_n),
    .rel_cpl_count (rel_cpl_end),
    .rx_clk_en (rx_clk_en), .cplq_wake (cplq_wake),
    .s_axi_awlock (1'b0), .s_axi_awcache (4'd0), .s_axi_awprot (3'd0),
    .s_axi_arlock (1'b0), .s_axi_arcache (4'd0), .s_axi_arprot (3'd0),
    .cplq_wr_posted_tag (8'd0), .cplq_wr_ordered (1'b1),
    .*
  );

  int errors = 0;
  bit taken;
  bit hdr_taken;
  bit row_taken;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Target memory behind the link: each DW holds a pattern of its address
  function automatic logic [31:0] pattern(input logic [63:0] addr);
    return addr[31:0] ^ 32'hA5A5_0000;
  endfunction

  // Completion model: the rx path writes beats, the engine releases them
  typedef struct {
    logic [127:0] data;
    logic [7:0]   tag;
    logic [2:0]   status;
    logic         first;
    logic         last;
    logic [3:0]   dw;
  } beat_t;

  beat_t cpl_beats[$];
  int    drop_tags[$];
  bit    device_silent = 0;
  bit    swap_pair = 0;
  bit    ur_next = 0;

  assign rx_model_wake = (cpl_beats.size() != 0) | cplq_wr_valid;

  always @(posedge clk_rx) begin
    if (cplq_wr_valid && cplq_wr_ready) begin
      cplq_wr_valid <= 1'b0;
    end
    if ((!cplq_wr_valid || cplq_wr_ready) && cpl_beats.size() != 0 && tl_logic_rst_n) begin
      beat_t b;
      b = cpl_beats.pop_front();
      cplq_wr_valid    <= 1'b1;
      cplq_wr_data     <= b.data;
      cplq_wr_tag      <= b.tag;
      cplq_wr_status   <= b.status;
      cplq_wr_first    <= b.first;
      cplq_wr_last     <= b.last;
      cplq_wr_dw_count <= b.dw;
    end
  end

  always @(posedge tl_clk) begin
    if (!tl_rst_sync_n) begin
      rel_cpl_count <= 0;
    end else if (cpl_pend_valid && rel_cpl_count == cpl_pend_seq) begin
      rel_cpl_count <= rel_cpl_count + 1;
    end
  end

  // Hold the release count that the queue end sees until that end is reset, as the top does
  logic       rel_hold = 1'b0;
  logic [7:0] rel_cpl_held = 0;

  always @(posedge tl_clk) begin
    rel_hold <= ~tl_logic_rst_n & tl_own_rst_n;
    if (!rel_hold) rel_cpl_held <= rel_cpl_count;
  end

  assign rel_cpl_end = rel_hold ? rel_cpl_held : rel_cpl_count;

  // Device model answering non-posted requests
  typedef struct {
    logic [2:0]  kind;
    logic [63:0] addr;
    logic [9:0]  len;
    logic [3:0]  first_be;
    logic [7:0]  tag;
    logic [31:0] data;
  } np_t;

  np_t np_log[$];
  np_t held[$];
  logic [31:0] cfg_store;

  task automatic answer(input np_t r);
    beat_t b;
    int dws;
    dws = (r.kind == 3'd2 || r.kind == 3'd4) ? 0 : int'(r.len);
    if (ur_next) begin
      b = '{data: '0, tag: r.tag, status: 3'b001, first: 1, last: 1, dw: 0};
      cpl_beats.push_back(b);
      ur_next = 0;
      return;
    end
    if (dws == 0) begin
      b = '{data: '0, tag: r.tag, status: 0, first: 1, last: 1, dw: 0};
      cpl_beats.push_back(b);
      return;
    end
    for (int i = 0; i < dws; i += 4) begin
      b.data = '0;
      for (int j = 0; j < 4; j++) begin
        if (i + j < dws) begin
          b.data[32*j +: 32] = (r.kind == 3'd0) ? pattern(r.addr + 64'(4 * (i + j))) : cfg_store;
        end
      end
      b.tag    = r.tag;
      b.status = 0;
      b.first  = (i == 0);
      b.last   = (i + 4 >= dws);
      b.dw     = 4'((dws - i) > 4 ? 4 : (dws - i));
      cpl_beats.push_back(b);
    end
  endtask

  // Report every request as sent once it is taken, as the transmit path does when the request starts
  always @(posedge fab_clk) begin
    if (!fab_logic_rst_n || !tl_rst_fab_n) begin
      np_left_count <= '0;
    end else if (npreq_valid && npreq_ready) begin
      np_left_count <= np_left_count + 1'b1;
    end
  end

  always @(posedge fab_clk) begin
    if (npreq_valid && npreq_ready) begin
      np_t r;
      r = '{kind: npreq_kind, addr: npreq_addr, len: npreq_len_dw, first_be: npreq_first_be,
            tag: npreq_tag, data: npreq_data};
      np_log.push_back(r);
      if (r.kind == 3'd2 || r.kind == 3'd4) begin
        cfg_store = r.data;
      end
      if (swap_pair) begin
        held.push_back(r);
        if (held.size() == 2) begin
          answer(held[1]);
          answer(held[0]);
          held.delete();
        end
      end else if (!device_silent) begin
        answer(r);
      end
    end
  end

  // MMIO write log
  logic [63:0]  mmio_addr_log[$];
  logic [15:0]  mmio_be_log[$];
  logic [127:0] mmio_data_log[$];

  always @(posedge fab_clk) begin
    if (mmio_valid && mmio_ready) begin
      mmio_addr_log.push_back(mmio_addr);
      mmio_be_log.push_back(mmio_be);
      mmio_data_log.push_back(mmio_data);
    end
  end

  // CPU master tasks
  task automatic cpu_write(input logic [63:0] addr, input int beats, input logic [2:0] size,
                           input logic [127:0] data[], input logic [15:0] strb[], output logic [1:0] resp);
    @(negedge fab_clk);
    s_axi_awid <= 4'd3; s_axi_awaddr <= addr; s_axi_awlen <= 8'(beats - 1);
    s_axi_awsize <= size; s_axi_awburst <= 2'b01; s_axi_awvalid <= 1;
    do begin #100; taken = s_axi_awready; @(negedge fab_clk); end while (!taken);
    s_axi_awvalid <= 0;
    for (int i = 0; i < beats; i++) begin
      s_axi_wdata <= data[i]; s_axi_wstrb <= strb[i]; s_axi_wlast <= (i == beats - 1); s_axi_wvalid <= 1;
      do begin #100; taken = s_axi_wready; @(negedge fab_clk); end while (!taken);
    end
    s_axi_wvalid <= 0;
    do begin @(negedge fab_clk); #100; end while (!s_axi_bvalid);
    check(s_axi_bid == 4'd3, "bid");
    resp = s_axi_bresp;
  endtask

  task automatic cpu_read(input logic [63:0] addr, input int beats, input logic [2:0] size,
                          output logic [127:0] data[], output logic [1:0] resp[]);
    data = new[beats];
    resp = new[beats];
    @(negedge fab_clk);
    s_axi_arid <= 4'd5; s_axi_araddr <= addr; s_axi_arlen <= 8'(beats - 1);
    s_axi_arsize <= size; s_axi_arburst <= 2'b01; s_axi_arvalid <= 1;
    do begin #100; taken = s_axi_arready; @(negedge fab_clk); end while (!taken);
    s_axi_arvalid <= 0;
    for (int i = 0; i < beats; i++) begin
      do begin @(negedge fab_clk); #100; end while (!(s_axi_rvalid && s_axi_rready));
      data[i] = s_axi_rdata;
      resp[i] = s_axi_rresp;
      check(s_axi_rid == 4'd5, "rid");
      check(s_axi_rlast == (i == beats - 1), $sformatf("rlast beat %0d", i));
    end
  endtask

  task automatic reg_read(input logic [63:0] addr, output logic [31:0] value);
    logic [127:0] d[];
    logic [1:0]   r[];
    cpu_read(addr, 1, 3'd2, d, r);
    value = d[0][32*addr[3:2] +: 32];
    check(r[0] == 2'b00, $sformatf("register read resp at %h", addr));
  endtask

  task automatic reg_write(input logic [63:0] addr, input logic [31:0] value);
    logic [127:0] d[];
    logic [15:0]  s[];
    logic [1:0]   r;
    d = new[1];
    s = new[1];
    d[0] = {4{value}};
    s[0] = 16'hF << (4 * addr[3:2]);
    cpu_write(addr, 1, 3'd2, d, s, r);
    check(r == 2'b00, $sformatf("register write resp at %h", addr));
  endtask

  // DMA memory model on m_axi
  int   b_hold = 0;
  int   aw_lens[$];
  logic [63:0] aw_addrs[$];
  logic [127:0] w_data_log[$];
  logic [15:0]  w_strb_log[$];
  int   w_last_count = 0;
  int   b_due = 0;

  always @(negedge fab_clk) begin
    if (jitter) begin
      m_axi_wready  <= ($urandom_range(3) != 0);
      m_axi_awready <= ($urandom_range(1) != 0);
      s_axi_rready  <= ($urandom_range(2) != 0);
      mmio_ready    <= ($urandom_range(1) != 0);
    end else begin
      m_axi_wready  <= 1;
      m_axi_awready <= 1;
      s_axi_rready  <= 1;
      mmio_ready    <= 1;
    end
  end

  always @(posedge fab_clk) begin
    if (m_axi_awvalid && m_axi_awready) begin
      aw_addrs.push_back(m_axi_awaddr);
      aw_lens.push_back(int'(m_axi_awlen));
      check(m_axi_awid == 0 && m_axi_awsize == 3'd4 && m_axi_awburst == 2'b01, "aw fields");
    end
    if (m_axi_wvalid && m_axi_wready) begin
      w_data_log.push_back(m_axi_wdata);
      w_strb_log.push_back(m_axi_wstrb);
      if (m_axi_wlast) begin
        b_due++;
      end
    end
    if (m_axi_bvalid && m_axi_bready) begin
      m_axi_bvalid <= 0;
    end else if (!m_axi_bvalid && b_due > 0 && b_hold == 0) begin
      m_axi_bvalid <= 1;
      b_due--;
    end
  end

  int ar_queue[$];
  logic [63:0] ar_addr_queue[$];
  int r_beat = 0;

  always @(posedge fab_clk) begin
    if (m_axi_arvalid && m_axi_arready) begin
      ar_queue.push_back(int'(m_axi_arlen));
      ar_addr_queue.push_back(m_axi_araddr);
    end
    if (m_axi_rvalid && m_axi_rready) begin
      m_axi_rvalid <= 0;
    end
    if ((!m_axi_rvalid || m_axi_rready) && ar_queue.size() != 0) begin
      logic [63:0] a;
      a = ar_addr_queue[0] + 64'(16 * r_beat);
      m_axi_rvalid <= 1;
      m_axi_rdata  <= {pattern(a + 12), pattern(a + 8), pattern(a + 4), pattern(a)};
      m_axi_rlast  <= (r_beat == ar_queue[0]);
      if (r_beat == ar_queue[0]) begin
        r_beat = 0;
        void'(ar_queue.pop_front());
        void'(ar_addr_queue.pop_front());
      end else begin
        r_beat++;
      end
    end
  end

  // Posted header and row drivers
  task automatic send_posted(input logic [127:0] hdr, input logic [127:0] rows[]);
    fork
      begin
        @(negedge fab_clk);
        rxp_hdr <= hdr; rxp_hdr_valid <= 1;
        do begin #100; hdr_taken = rxp_hdr_ready; @(negedge fab_clk); end while (!hdr_taken);
        rxp_hdr_valid <= 0;
      end
      begin
        for (int i = 0; i < rows.size(); i++) begin
          @(negedge fab_clk);
          rxp_row_data <= rows[i]; rxp_row_last <= (i == rows.size() - 1); rxp_row_valid <= 1;
          do begin #100; row_taken = rxp_row_ready; @(negedge fab_clk); end while (!row_taken);
          rxp_row_valid <= 0;
        end
      end
    join
  endtask

  function automatic logic [127:0] mwr_header(input logic [63:0] addr, input int len);
    logic [127:0] h;
    h = '0;
    h[31:29] = 3'b011;
    h[9:0]   = 10'(len);
    h[39:32] = 8'hFF;
    h[63:48] = 16'h0100;
    h[95:64] = addr[63:32];
    h[127:96] = {addr[31:2], 2'b00};
    return h;
  endfunction

  // Test sequence
  logic [31:0]  value;
  logic [127:0] rd[];
  logic [1:0]   rr[];
  logic [127:0] wd[];
  logic [15:0]  ws[];
  logic [1:0]   wr;
  logic [63:0]  line;
  int           cycles;

  initial begin
    repeat (6) @(posedge fab_clk);
    fab_rst_n = 1;
    tl_rst_n  = 1;
    repeat (8) @(posedge fab_clk);

    $display("control outputs known after reset");
    check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                       m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
                       rxp_hdr_ready, rxp_row_ready, rxnp_hdr_ready, cplq_wr_ready, cpl_pend_valid,
                       mmio_valid, npreq_valid, dcpl_req_valid, dcpl_data_valid, cplq_wake,
                       irq_intx, irq_err, posted_retired, inj_ecc_fab, inj_ecc_toggle,
                       inj_lockstep_toggle, cfg_bme, cfg_mps_256, cfg_rcb_128}), "unknown control output");

    $display("port control and configuration registers");
    reg_read(64'h000, value);
    check(value == 32'h4E54_4C01, "PCR_ID");
    reg_read(64'h020, value);
    check(value == 32'd1000, "PCR_CPL_TIMEOUT reset");
    reg_read(64'h004, value);
    check(value == 32'h9, $sformatf("PCR_STATUS %h", value));
    reg_read(64'h1000_0000, value);
    check(value == 32'h7201_1E5C, "vendor and device");
    reg_write(64'h1000_0018, 32'h0004_0100);
    reg_write(64'h1000_0020, 32'h40F0_4000);
    reg_write(64'h1000_0004, 32'h0000_0006);
    reg_read(64'h1000_0018, value);
    check(value == 32'h0004_0100, "bus numbers");
    reg_read(64'h1000_0020, value);
    check(value == 32'h40F0_4000, "memory window");
    check(dut.cfg_bme == 1'b1, "bus master enable");

    $display("MMIO write burst");
    wd = new[2];
    ws = new[2];
    wd[0] = 128'h0F0E0D0C_0B0A0908_07060504_03020100;
    wd[1] = 128'h1F1E1D1C_1B1A1918_17161514_13121110;
    ws[0] = 16'hFFF0;
    ws[1] = 16'h0F0F;
    cpu_write(64'h4000_0014, 2, 3'd4, wd, ws, wr);
    check(wr == 2'b00, "mmio bresp");
    check(mmio_addr_log.size() == 2, "two mmio beats");
    check(mmio_addr_log[0] == 64'h4000_0010 && mmio_addr_log[1] == 64'h4000_0020, "mmio addresses");
    check(mmio_be_log[0] == 16'hFFF0 && mmio_be_log[1] == 16'h0F0F, "mmio byte enables");
    check(mmio_data_log[1] == wd[1], "mmio data");

    $display("MMIO reads through the completion queue");
    cpu_read(64'h4000_0100, 8, 3'd4, rd, rr);
    for (int i = 0; i < 8; i++) begin
      line = 64'h4000_0100 + 64'(16 * i);
      check(rr[i] == 2'b00, "read resp");
      check(rd[i] == {pattern(line + 12), pattern(line + 8), pattern(line + 4), pattern(line)},
            $sformatf("read data beat %0d %h", i, rd[i]));
    end
    check(np_log.size() == 8 / DEPTH && np_log[0].len == 10'(4 * DEPTH)
          && np_log[np_log.size() - 1].addr == 64'h4000_0100 + 64'(128 - 16 * DEPTH), "read split");
    np_log.delete();

    cpu_read(64'h4000_0208, 3, 3'd4, rd, rr);
    for (int i = 0; i < 3; i++) begin
      line = 64'h4000_0200 + 64'(16 * i);
      check(rr[i] == 2'b00, "unaligned read resp");
      if (i == 0) begin
        check(rd[i][127:64] == {pattern(line + 12), pattern(line + 8)}, "unaligned first beat");
      end else begin
        check(rd[i] == {pattern(line + 12), pattern(line + 8), pattern(line + 4), pattern(line)},
              $sformatf("unaligned beat %0d", i));
      end
    end
    check(np_log[0].addr == 64'h4000_0208 && np_log.size() == (DEPTH == 2 ? 2 : 1)
          && np_log[0].len == (DEPTH == 2 ? 10'd6 : 10'd10), "unaligned request");
    np_log.delete();

    cpu_read(64'h4000_0304, 1, 3'd2, rd, rr);
    check(rr[0] == 2'b00 && rd[0][63:32] == pattern(64'h4000_0304), "narrow read");
    check(np_log[0].len == 10'd1 && np_log[0].first_be == 4'hF, "narrow request");
    np_log.delete();

    $display("decode errors and configuration requests");
    cpu_read(64'h8000_0000, 2, 3'd4, rd, rr);
    check(rr[0] == 2'b11 && rr[1] == 2'b11, "DECERR read");
    cpu_write(64'h8000_0000, 1, 3'd4, wd, ws, wr);
    check(wr == 2'b11, "DECERR write");
    reg_write(64'h1010_0010, 32'h1234_5678);
    check(np_log.size() == 1 && np_log[0].kind == 3'd2 && np_log[0].addr == 64'h0010_0010,
          $sformatf("CfgWr0 %0d %0d %h", np_log.size(), np_log[0].kind, np_log[0].addr));
    reg_read(64'h1010_0010, value);
    check(value == 32'h1234_5678 && np_log[1].kind == 3'd1, "CfgRd0");
    reg_read(64'h1020_8000, value);
    check(np_log[2].kind == 3'd3 && np_log[2].addr == 64'h0020_8000, "CfgRd1");
    np_log.delete();
    reg_read(64'h1010_8000, value);
    check(value == 32'hFFFF_FFFF && np_log.size() == 0, "no device 1 on the secondary bus");
    reg_read(64'h1090_0000, value);
    check(value == 32'hFFFF_FFFF && np_log.size() == 0, "bus outside the range");

    $display("unsupported request completion");
    ur_next = 1;
    cpu_read(64'h4000_0400, 1, 3'd4, rd, rr);
    check(rr[0] == 2'b10, "UR gives SLVERR");

    $display("completion timeout");
    reg_write(64'h020, 32'd2);
    device_silent = 1;
    cycles = 0;
    fork
      cpu_read(64'h4000_0500, 2, 3'd4, rd, rr);
      forever begin
        @(posedge fab_clk);
        cycles++;
      end
    join_any
    disable fork;
    check(rr[0] == 2'b10 && rr[1] == 2'b10, "timeout gives SLVERR");
    check(cycles > 2048 && cycles < 3200, $sformatf("timeout after %0d cycles", cycles));
    reg_read(64'h1000_0104, value);
    check(value[14], "AER completion timeout");
    device_silent = 0;
    answer(np_log[np_log.size() - 1]);
    repeat (60) @(posedge fab_clk);
    reg_read(64'h1000_0104, value);
    check(value[16], "late completion logged as unexpected");
    reg_write(64'h020, 32'd1000);
    np_log.delete();

    $display("link down");
    link_state = 2'b00;
    repeat (4) @(posedge fab_clk);
    cpu_read(64'h4000_0600, 1, 3'd4, rd, rr);
    check(rr[0] == 2'b10 && np_log.size() == 0, "link down read");
    cpu_write(64'h4000_0600, 1, 3'd4, wd, ws, wr);
    check(wr == 2'b10, "link down write");
    reg_read(64'h004, value);
    check(value == 32'h0, $sformatf("PCR_STATUS link down %h", value));
    link_state = 2'b01;
    repeat (4) @(posedge fab_clk);

    $display("ECC injection into the completion queue");
    reg_write(64'h010, 32'h8000_0105);
    repeat (10) @(posedge fab_clk);
    cpu_read(64'h4000_0700, 1, 3'd4, rd, rr);
    check(rr[0] == 2'b10, "double-bit error gives SLVERR");
    reg_write(64'h010, 32'h8000_0005);
    repeat (10) @(posedge fab_clk);
    cpu_read(64'h4000_0700, 1, 3'd4, rd, rr);
    check(rr[0] == 2'b00 && rd[0][31:0] == pattern(64'h4000_0700), "single-bit error corrected");
    reg_read(64'h018, value);
    check(value == 32'd1, "corrected count");
    reg_read(64'h01C, value);
    check(value == 32'd1, "uncorrected count");

    $display("DMA write at offset 4 and an interrupt behind it");
    begin
      logic [127:0] rows[];
      rows = new[16];
      for (int i = 0; i < 16; i++) begin
        rows[i] = {32'(4 * i + 3), 32'(4 * i + 2), 32'(4 * i + 1), 32'(4 * i)};
      end
      b_hold = 1;
      send_posted(mwr_header(64'h0000_0001_0000_0FC4, 64), rows);
      begin
        logic [127:0] hdr;
        logic [127:0] none[];
        hdr = '0;
        hdr[31:24] = 8'h34;
        hdr[39:32] = 8'h20;
        none = new[0];
        send_posted(hdr, none);
      end
      repeat (40) @(posedge fab_clk);
      check(aw_addrs.size() == 2 && aw_addrs[0] == 64'h1_0000_0FC0 && aw_lens[0] == 3
            && aw_addrs[1] == 64'h1_0000_1000 && aw_lens[1] == 12, "write split at 4 KB");
      check(w_data_log.size() == 17, $sformatf("17 W beats, saw %0d", w_data_log.size()));
      check(w_strb_log[0] == 16'hFFF0 && w_strb_log[16] == 16'h000F, "edge strobes");
      check(w_data_log[1] == {32'd6, 32'd5, 32'd4, 32'd3}, "rotated beat");
      check(irq_intx == 4'b0000 && posted_retired == 8'd0, "nothing retired before B");
      b_hold = 0;
      repeat (20) @(posedge fab_clk);
      check(irq_intx == 4'b0001 && posted_retired == 8'd2, "interrupt after the write response");
    end

    $display("DMA write stream rate");
    begin
      logic [127:0] rows[];
      int start;
      rows = new[16];
      start = $time;
      fork
        for (int n = 0; n < 16; n++) begin
          @(negedge fab_clk);
          rxp_hdr <= mwr_header(64'h2000_0004 + 64'(256 * n), 64); rxp_hdr_valid <= 1;
          do begin #100; hdr_taken = rxp_hdr_ready; @(negedge fab_clk); end while (!hdr_taken);
          rxp_hdr_valid <= 0;
        end
        for (int i = 0; i < 256; i++) begin
          rxp_row_data <= 128'(i); rxp_row_last <= (i % 16 == 15); rxp_row_valid <= 1;
          do begin #100; row_taken = rxp_row_ready; @(negedge fab_clk); end while (!row_taken);
        end
      join
      rxp_row_valid <= 0;
      repeat (30) @(posedge fab_clk);
      $display("FIGURE fab_cycles_per_write %0d", (($time - start) / 1000 - 30) / 16);
      check(posted_retired == 8'd18, $sformatf("retired %0d", posted_retired));
    end

    $display("DMA read");
    begin
      logic [127:0] hdr;
      int beats;
      hdr = '0;
      hdr[31:29] = 3'b001;
      hdr[9:0] = 10'd64;
      hdr[39:32] = 8'hFF;
      hdr[47:40] = 8'h11;
      hdr[63:48] = 16'h0200;
      hdr[95:64] = 32'h0000_0002;
      hdr[127:96] = 32'h0000_0000;
      @(negedge fab_clk);
      rxnp_hdr <= hdr; rxnp_hdr_valid <= 1;
      do begin #100; taken = rxnp_hdr_ready; @(negedge fab_clk); end while (!taken);
      rxnp_hdr_valid <= 0;
      beats = 0;
      do begin
        @(negedge fab_clk);
        #100;
        if (dcpl_data_valid) begin
          line = 64'h2_0000_0000 + 64'(16 * beats);
          check(dcpl_data == {pattern(line + 12), pattern(line + 8), pattern(line + 4), pattern(line)}, "dcpl data");
          beats++;
        end
      end while (!(dcpl_data_valid && dcpl_data_last));
      check(beats == 16, $sformatf("dcpl beats %0d", beats));
    end


    $display("completions out of order");
    swap_pair = 1;
    cpu_read(64'h4000_0A00 + 64'(16 * DEPTH - 16), 2, 3'd4, rd, rr);
    swap_pair = 0;
    for (int i = 0; i < 2; i++) begin
      line = 64'h4000_0A00 + 64'(16 * DEPTH - 16) + 64'(16 * i);
      check(rr[i] == 2'b00 && rd[i] == {pattern(line + 12), pattern(line + 8), pattern(line + 4), pattern(line)},
            $sformatf("swapped completion beat %0d", i));
    end

    $display("completion with an unknown tag");
    reg_write(64'h1000_0104, 32'hFFFF_FFFF);
    cpl_beats.push_back('{data: '1, tag: 8'd200, status: 3'd0, first: 1, last: 1, dw: 4'd4});
    for (int i = 0; i < DEPTH + 2; i++) begin
      cpl_beats.push_back('{data: '1, tag: 8'd6, status: 3'd0, first: (i == 0), last: (i == DEPTH + 1), dw: 4'd4});
    end
    repeat (40) @(posedge fab_clk);
    reg_read(64'h1000_0104, value);
    check(value == 32'h0001_0000, $sformatf("unexpected completion logged %h", value));
    cpu_read(64'h4000_0B00, 1, 3'd4, rd, rr);
    check(rr[0] == 2'b00 && rd[0][31:0] == pattern(64'h4000_0B00), "read after a dropped completion");

    $display("narrow and wrapping bursts");
    cpu_read(64'h4000_0C04, 8, 3'd2, rd, rr);
    for (int i = 0; i < 8; i++) begin
      line = 64'h4000_0C04 + 64'(4 * i);
      check(rr[i] == 2'b00 && rd[i][32*line[3:2] +: 32] == pattern(line), $sformatf("narrow beat %0d", i));
    end
    @(negedge fab_clk);
    s_axi_arid <= 4'd5; s_axi_araddr <= 64'h4000_0D20; s_axi_arlen <= 8'd3;
    s_axi_arsize <= 3'd4; s_axi_arburst <= 2'b10; s_axi_arvalid <= 1;
    do begin #100; taken = s_axi_arready; @(negedge fab_clk); end while (!taken);
    s_axi_arvalid <= 0;
    for (int i = 0; i < 4; i++) begin
      logic [63:0] expect_line;
      expect_line = 64'h4000_0D00 + 64'(((i + 2) % 4) * 16);
      do begin @(negedge fab_clk); #100; end while (!(s_axi_rvalid && s_axi_rready));
      check(s_axi_rresp == 2'b00 && s_axi_rdata[31:0] == pattern(expect_line), $sformatf("wrap beat %0d", i));
    end

    $display("error message and interrupt");
    begin
      logic [127:0] hdr;
      logic [127:0] none[];
      hdr = '0;
      hdr[31:24] = 8'h30;
      hdr[39:32] = 8'h30;
      hdr[63:48] = 16'h0108;
      none = new[0];
      reg_write(64'h1000_012C, 32'h1);
      send_posted(hdr, none);
      repeat (20) @(posedge fab_clk);
      reg_read(64'h1000_0130, value);
      check(value[0] == 1'b1, "ERR_COR received");
      reg_read(64'h1000_0134, value);
      check(value[15:0] == 16'h0108, "correctable error source");
      check(irq_err == 1'b1, "irq_err raised");
      reg_write(64'h1000_0130, 32'h7F);
      repeat (4) @(posedge fab_clk);
      check(irq_err == 1'b0, "irq_err cleared");
    end

    $display("poisoned row");
    begin
      logic [127:0] rows[];
      int first_beat;
      rows = new[2];
      rows[0] = '1;
      rows[1] = '1;
      first_beat = w_data_log.size();
      fork
        begin
          @(negedge fab_clk);
          rxp_hdr <= mwr_header(64'h3000_0000, 8); rxp_hdr_valid <= 1;
          do begin #100; hdr_taken = rxp_hdr_ready; @(negedge fab_clk); end while (!hdr_taken);
          rxp_hdr_valid <= 0;
        end
        for (int i = 0; i < 2; i++) begin
          rxp_row_data <= rows[i]; rxp_row_last <= (i == 1); rxp_row_dbe <= (i == 0); rxp_row_valid <= 1;
          do begin #100; row_taken = rxp_row_ready; @(negedge fab_clk); end while (!row_taken);
        end
      join
      rxp_row_valid <= 0;
      rxp_row_dbe <= 0;
      repeat (10) @(posedge fab_clk);
      check(w_strb_log[first_beat] == 16'h0000 && w_strb_log[first_beat + 1] == 16'hFFFF,
            $sformatf("strobes of a bad row %h %h", w_strb_log[first_beat], w_strb_log[first_beat + 1]));
    end

    $display("stream with back pressure");
    jitter = 1;
    begin
      int first_beat;
      first_beat = w_data_log.size();
      fork
        for (int n = 0; n < 4; n++) begin
          @(negedge fab_clk);
          rxp_hdr <= mwr_header(64'h5000_0008 + 64'(64 * n), 16); rxp_hdr_valid <= 1;
          do begin #100; hdr_taken = rxp_hdr_ready; @(negedge fab_clk); end while (!hdr_taken);
          rxp_hdr_valid <= 0;
        end
        for (int i = 0; i < 16; i++) begin
          rxp_row_data <= {32'(4 * i + 3), 32'(4 * i + 2), 32'(4 * i + 1), 32'(4 * i)};
          rxp_row_last <= (i % 4 == 3); rxp_row_valid <= 1;
          do begin #100; row_taken = rxp_row_ready; @(negedge fab_clk); end while (!row_taken);
        end
      join
      rxp_row_valid <= 0;
      repeat (60) @(posedge fab_clk);
      check(w_data_log.size() == first_beat + 20, "beats under back pressure");
      for (int n = 0; n < 4; n++) begin
        check(w_data_log[first_beat + 5 * n + 1] == {32'(16 * n + 5), 32'(16 * n + 4), 32'(16 * n + 3), 32'(16 * n + 2)},
              $sformatf("rotated beat of write %0d", n));
      end
    end
    cpu_read(64'h4000_0E00, 8, 3'd4, rd, rr);
    for (int i = 0; i < 8; i++) begin
      line = 64'h4000_0E00 + 64'(16 * i);
      check(rr[i] == 2'b00 && rd[i] == {pattern(line + 12), pattern(line + 8), pattern(line + 4), pattern(line)},
            $sformatf("read under back pressure beat %0d", i));
    end
    mmio_addr_log.delete();
    mmio_data_log.delete();
    wd = new[4];
    ws = new[4];
    for (int i = 0; i < 4; i++) begin
      wd[i] = {4{32'(i + 100)}};
      ws[i] = (i == 2) ? 16'h0000 : 16'hFFFF;
    end
    cpu_write(64'h4000_1000, 4, 3'd4, wd, ws, wr);
    check(wr == 2'b00 && mmio_addr_log.size() == 3 && mmio_addr_log[2] == 64'h4000_1030
          && mmio_data_log[2] == wd[3], "MMIO burst under back pressure");
    jitter = 0;

    $display("link-side reset with a read outstanding");
    device_silent = 1;
    fork
      cpu_read(64'h4000_0F00, 2, 3'd4, rd, rr);
      begin
        repeat (30) @(posedge fab_clk);
        tl_rst_n = 0;
        repeat (8) @(posedge tl_clk);
        tl_rst_n = 1;
      end
    join
    device_silent = 0;
    check(rr[0] == 2'b10 && rr[1] == 2'b10, "read ended by the link-side reset");

    // Poll the flag, which clears only when the reset handshake has finished, a few cycles after tl_rst_n rises
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(64'h004, value);
      if (!value[1]) break;
    end
    check(value[1] == 1'b0, "link-side reset over");
    cpu_read(64'h4000_0F00, 2, 3'd4, rd, rr);
    check(rr[0] == 2'b00 && rd[1][31:0] == pattern(64'h4000_0F10), "read after the link-side reset");

    $display("fabric reset");
    fab_rst_n = 0;
    repeat (6) @(posedge fab_clk);
    fab_rst_n = 1;
    repeat (6) @(posedge fab_clk);
    reg_read(64'h020, value);
    check(value == 32'd1000, "registers reset");
    reg_write(64'h1000_0018, 32'h0004_0100);
    reg_write(64'h1000_0020, 32'h40F0_4000);
    reg_write(64'h1000_0004, 32'h0000_0006);
    cpu_read(64'h4000_0F40, 1, 3'd4, rd, rr);
    check(rr[0] == 2'b00 && rd[0][31:0] == pattern(64'h4000_0F40), "read after the fabric reset");

    if (errors == 0) begin
      $display("PASS fab_bridge_tb");
    end else begin
      $display("FAILED fab_bridge_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("FAILED fab_bridge_tb timeout");
    $finish;
  end

endmodule
