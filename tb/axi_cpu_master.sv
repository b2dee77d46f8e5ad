// CPU master model on the AXI slave port
`timescale 1ns / 1ps

module axi_cpu_master
  import tlp_pkg::*;
  import natron_ref_model::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic [3:0]   s_axi_awid,
  output logic [63:0]  s_axi_awaddr,
  output logic [7:0]   s_axi_awlen,
  output logic [2:0]   s_axi_awsize,
  output logic [1:0]   s_axi_awburst,
  output logic         s_axi_awvalid,
  input  logic         s_axi_awready,
  output logic [127:0] s_axi_wdata,
  output logic [15:0]  s_axi_wstrb,
  output logic         s_axi_wlast,
  output logic         s_axi_wvalid,
  input  logic         s_axi_wready,
  input  logic [3:0]   s_axi_bid,
  input  logic [1:0]   s_axi_bresp,
  input  logic         s_axi_bvalid,
  output logic         s_axi_bready,
  output logic [3:0]   s_axi_arid,
  output logic [63:0]  s_axi_araddr,
  output logic [7:0]   s_axi_arlen,
  output logic [2:0]   s_axi_arsize,
  output logic [1:0]   s_axi_arburst,
  output logic         s_axi_arvalid,
  input  logic         s_axi_arready,
  input  logic [3:0]   s_axi_rid,
  input  logic [127:0] s_axi_rdata,
  input  logic [1:0]   s_axi_rresp,
  input  logic         s_axi_rlast,
  input  logic         s_axi_rvalid,
  output logic         s_axi_rready
);

  // Test knobs
  int gap_pct    = 0;
  int bready_pct = 100;
  int rready_pct = 100;

  // Requests waiting to be issued and waiting for responses
  cpu_req aw_q[$];
  cpu_req w_q[$];
  cpu_req ar_q[$];
  cpu_req wr_out[$];
  cpu_req rd_out[$];
  cpu_req aw_cur;
  bit     aw_busy = 0;
  cpu_req w_cur;
  bit     w_busy  = 0;
  cpu_req ar_cur;
  bit     ar_busy = 0;
  int     w_beat;
  bit     aw_done [int];
  bit     w_done  [int];
  int     next_num  = 0;
  int     completed = 0;
  int     lost      = 0;
  bit     in_reset  = 0;
  tlp     exp_tmp[$];

  initial begin
    s_axi_awvalid = 0;
    s_axi_wvalid  = 0;
    s_axi_arvalid = 0;
    s_axi_bready  = 0;
    s_axi_rready  = 0;
    s_axi_awid    = '0;
    s_axi_awaddr  = '0;
    s_axi_awlen   = '0;
    s_axi_awsize  = '0;
    s_axi_awburst = 2'b01;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wlast   = 0;
    s_axi_arid    = '0;
    s_axi_araddr  = '0;
    s_axi_arlen   = '0;
    s_axi_arsize  = '0;
    s_axi_arburst = 2'b01;
  end

  // Refuse a burst that crosses a 4 KB page, which AXI4 forbids
  function automatic void check_page(logic [63:0] addr, int len, int size, string kind);
    if ((addr & 64'hFFF) + ((64'(len) + 1) << size) > 64'h1000) begin
      fail($sformatf("s_axi: %s burst at %h of %0d beats crosses a 4 KB page", kind, addr, len + 1));
    end
  endfunction

  // Queue a write burst
  function automatic cpu_req post_write(logic [63:0] addr, logic [127:0] data[$], logic [15:0] strb[$],
                                        int size, logic [3:0] id);
    cpu_req r;
    r          = new();
    r.num      = next_num++;
    r.is_write = 1;
    r.id       = id;
    r.addr     = addr;
    r.len      = data.size() - 1;
    r.size     = size;
    check_page(addr, r.len, size, "write");
    r.wdata    = data;
    r.wstrb    = strb;
    aw_q.push_back(r);
    w_q.push_back(r);
    return r;
  endfunction

  // Queue a read burst
  function automatic cpu_req post_read(logic [63:0] addr, int len, int size, logic [3:0] id);
    cpu_req r;
    r          = new();
    r.num      = next_num++;
    r.is_write = 0;
    r.id       = id;
    r.addr     = addr;
    r.len      = len;
    r.size     = size;
    check_page(addr, len, size, "read");
    ar_q.push_back(r);
    return r;
  endfunction

  function automatic bit idle();
    return aw_q.size() == 0 && w_q.size() == 0 && ar_q.size() == 0 && wr_out.size() == 0 && rd_out.size() == 0
           && !aw_busy && !w_busy && !ar_busy;
  endfunction

  task automatic wait_done(cpu_req r, int max_cycles = 20000);
    int waited;
    waited = 0;
    while (!r.done && waited < max_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (!r.done) begin
      fail($sformatf("s_axi: %s %0d to %h (%s) got no response in %0d cycles", r.is_write ? "write" : "read", r.num,
                     r.addr, r.target.name(), max_cycles));
      r.done = 1;
      r.lost = 1;
    end
  endtask

  // Single 32-bit register access
  task automatic write32(logic [63:0] addr, logic [31:0] value, output logic [1:0] resp);
    cpu_req       r;
    logic [127:0] data[$];
    logic [15:0]  strb[$];
    data.push_back(128'(value) << (32 * addr[3:2]));
    strb.push_back(16'hF << (4 * addr[3:2]));
    r = post_write(addr & ~64'h3, data, strb, 2, 4'h1);
    wait_done(r);
    resp = r.resp;
  endtask

  task automatic read32(logic [63:0] addr, output logic [31:0] value, output logic [1:0] resp);
    cpu_req r;
    r = post_read(addr & ~64'h3, 0, 2, 4'h2);
    wait_done(r);
    resp  = r.resp;
    value = r.rdata.size() > 0 ? r.rdata[0][32 * addr[3:2] +: 32] : 32'd0;
  endtask

  // Predict a request when the port takes its address
  function automatic void accept(cpu_req r);
    r.accept_cycle = fab_cycle;
    predict(r, r.num, exp_tmp);
    if (drop_next_mmio && r.target == D_MEM && r.is_write) begin
      drop_next_mmio = 0;
      exp_tmp.delete();
    end
    r.tlps = exp_tmp;
    foreach (exp_tmp[i]) begin
      if (!r.is_write) exp_tmp[i].stamp = $realtime;
      if (link_unsure) begin
        maybe_tlps.push_back(exp_tmp[i]);
      end else if (r.exp_resp == RESP_OKAY && exp_tmp[i].kind() == K_MWR) begin
        exp_p.push_back(exp_tmp[i]);
      end else if (r.exp_resp == RESP_OKAY) begin
        exp_np.push_back(exp_tmp[i]);
      end
    end
  endfunction

  function automatic bit resp_ok(cpu_req r, logic [1:0] resp);
    return r.any_resp || resp == r.exp_resp || (r.allow_slverr && resp == RESP_SLVERR);
  endfunction

  // Write address channel
  always @(posedge clk) begin
    automatic bit issue_now;
    issue_now = chance(100 - gap_pct);
    if (s_axi_awvalid && s_axi_awready && aw_busy) begin
      aw_done[aw_cur.num] = 1;
      wr_out.push_back(aw_cur);
      accept(aw_cur);
      aw_cur  = null;
      aw_busy = 0;
    end
    if (rst_n && !in_reset) begin
      if (!aw_busy && aw_q.size() > 0 && issue_now) begin
        aw_cur = aw_q.pop_front();
        aw_busy = 1;
        s_axi_awvalid <= 1;
        s_axi_awid    <= aw_cur.id;
        s_axi_awaddr  <= aw_cur.addr;
        s_axi_awlen   <= 8'(aw_cur.len);
        s_axi_awsize  <= 3'(aw_cur.size);
        s_axi_awburst <= 2'b01;
      end else if (!aw_busy) begin
        s_axi_awvalid <= 0;
      end
    end
  end

  // Write data channel
  always @(posedge clk) begin
    automatic bit issue_now;
    issue_now = chance(100 - gap_pct);
    if (s_axi_wvalid && s_axi_wready && w_busy) begin
      w_beat++;
      if (w_beat > w_cur.len) begin
        w_done[w_cur.num] = 1;
        w_cur  = null;
        w_busy = 0;
      end
    end
    if (rst_n && !in_reset) begin
      if (!w_busy && w_q.size() > 0 && issue_now) begin
        w_cur  = w_q.pop_front();
        w_busy = 1;
        w_beat = 0;
      end
      if (w_busy && !(s_axi_wvalid && !s_axi_wready)) begin
        s_axi_wvalid <= 1;
        s_axi_wdata  <= w_cur.wdata[w_beat];
        s_axi_wstrb  <= w_cur.wstrb[w_beat];
        s_axi_wlast  <= (w_beat == w_cur.len);
      end else if (!w_busy) begin
        s_axi_wvalid <= 0;
      end
    end
  end

  // Read address channel
  always @(posedge clk) begin
    automatic bit issue_now;
    issue_now = chance(100 - gap_pct);
    if (s_axi_arvalid && s_axi_arready && ar_busy) begin
      rd_out.push_back(ar_cur);
      accept(ar_cur);
      ar_cur  = null;
      ar_busy = 0;
    end
    if (rst_n && !in_reset) begin
      if (!ar_busy && ar_q.size() > 0 && issue_now) begin
        ar_cur = ar_q.pop_front();
        ar_busy = 1;
        s_axi_arvalid <= 1;
        s_axi_arid    <= ar_cur.id;
        s_axi_araddr  <= ar_cur.addr;
        s_axi_arlen   <= 8'(ar_cur.len);
        s_axi_arsize  <= 3'(ar_cur.size);
        s_axi_arburst <= 2'b01;
      end else if (!ar_busy) begin
        s_axi_arvalid <= 0;
      end
    end
  end

  // Write responses
  always @(posedge clk) begin
    if (s_axi_bvalid && s_axi_bready) begin
      automatic int i;
      i = -1;
      foreach (wr_out[j]) begin
        if (i < 0 && wr_out[j].id == s_axi_bid) i = j;
      end
      if (i < 0) begin
        fail($sformatf("s_axi: B with ID %h and no write outstanding", s_axi_bid));
      end else if (!w_done.exists(wr_out[i].num)) begin
        fail($sformatf("s_axi: B for write %0d before its last data beat", wr_out[i].num));
      end else begin
        automatic cpu_req r;
        r = wr_out[i];
        wr_out.delete(i);
        r.resp       = s_axi_bresp;
        r.done       = 1;
        r.done_cycle = fab_cycle;
        completed++;
        if (s_axi_bresp == RESP_SLVERR && (r.target == D_CFG0 || r.target == D_CFG1)) begin
          cpu_request_failed(r.num, 0);
        end
        if (!resp_ok(r, s_axi_bresp)) begin
          fail($sformatf("s_axi: write %0d to %h (%s) got BRESP %0d, expected %0d", r.num, r.addr, r.target.name(),
                         s_axi_bresp, r.exp_resp));
        end
        if (s_axi_bresp == RESP_OKAY) begin
          cpu_write_done(r);
          foreach (r.tlps[j]) r.tlps[j].stamp = $realtime;
          if ((r.target == D_CFG0 || r.target == D_CFG1) && !cpl_index.exists(longint'(r.num) * 4096)) begin
            fail($sformatf("s_axi: configuration write %0d got B before its completion came back", r.num));
          end
        end
      end
    end
    s_axi_bready <= chance(bready_pct);
  end

  // Read data
  always @(posedge clk) begin
    if (s_axi_rvalid && s_axi_rready) begin
      automatic int i;
      i = -1;
      foreach (rd_out[j]) begin
        if (i < 0 && rd_out[j].id == s_axi_rid) i = j;
      end
      if (i < 0) begin
        fail($sformatf("s_axi: R with ID %h and no read outstanding", s_axi_rid));
      end else begin
        automatic cpu_req r;
        automatic int     k;
        r = rd_out[i];
        k = r.beats_seen;
        r.rdata.push_back(s_axi_rdata);
        r.beats_seen++;
        if (k == 0 || s_axi_rresp != RESP_OKAY) r.resp = s_axi_rresp;
        if (s_axi_rresp == RESP_SLVERR && (r.target == D_MEM || r.target == D_CFG0 || r.target == D_CFG1)) begin
          cpu_request_failed(r.num, k);
        end
        if (s_axi_rlast != (k == r.len)) begin
          fail($sformatf("s_axi: read %0d beat %0d RLAST %0d with ARLEN %0d", r.num, k, s_axi_rlast, r.len));
        end
        if (!resp_ok(r, s_axi_rresp)) begin
          fail($sformatf("s_axi: read %0d at %h (%s) beat %0d got RRESP %0d, expected %0d", r.num, r.addr,
                         r.target.name(), k, s_axi_rresp, r.exp_resp));
        end else if (!r.any_resp && s_axi_rresp == RESP_OKAY && k < r.exp_data.size()) begin
          if (((s_axi_rdata ^ r.exp_data[k]) & r.exp_mask[k]) != 0) begin
            fail($sformatf("s_axi: read %0d at %h (%s) beat %0d data %h, expected %h under mask %h", r.num, r.addr,
                           r.target.name(), k, s_axi_rdata, r.exp_data[k], r.exp_mask[k]));
          end
        end else if (s_axi_rresp == RESP_DECERR && s_axi_rdata != '0) begin
          fail($sformatf("s_axi: read %0d DECERR with data %h, expected zeros", r.num, s_axi_rdata));
        end
        if (s_axi_rlast || k >= r.len) begin
          rd_out.delete(i);
          r.done       = 1;
          r.done_cycle = fab_cycle;
          completed++;
        end
      end
    end
    s_axi_rready <= chance(rready_pct);
  end

  // Hold every channel through a reset, then forget what the port accepted before it
  always @(posedge clk) begin
    if (!rst_n) begin
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      foreach (wr_out[i]) begin
        wr_out[i].done = 1;
        wr_out[i].lost = 1;
        lost++;
      end
      foreach (rd_out[i]) begin
        rd_out[i].done = 1;
        rd_out[i].lost = 1;
        lost++;
      end
      wr_out.delete();
      rd_out.delete();
      if (w_busy && (aw_done.exists(w_cur.num) || w_beat > 0)) begin
        if (!aw_done.exists(w_cur.num)) begin
          w_cur.done = 1;
          w_cur.lost = 1;
          lost++;
          for (int i = 0; i < aw_q.size(); i++) begin
            if (aw_q[i] == w_cur) begin
              aw_q.delete(i);
              break;
            end
          end
          if (aw_busy && aw_cur == w_cur) begin
            aw_cur  = null;
            aw_busy = 0;
            s_axi_awvalid <= 0;
          end
        end
        w_cur  = null;
        w_busy = 0;
        s_axi_wvalid <= 0;
      end
    end
  end

endmodule
