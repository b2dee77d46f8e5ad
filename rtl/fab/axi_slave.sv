// CPU slave: decode, MMIO writes, reads through the completion queue
module axi_slave #(
  parameter int CPU_QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tl_rst_fab_n,
  input  logic         tl_rst_fab_seen,
  input  logic [1:0]   link_state,

  // AXI4 slave
  input  logic [3:0]   s_axi_awid,
  input  logic [63:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [127:0] s_axi_wdata,
  input  logic [15:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [3:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [3:0]   s_axi_arid,
  input  logic [63:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // MMIO writes and non-posted requests to the transmit path
  output logic         mmio_valid,
  input  logic         mmio_ready,
  output logic [63:0]  mmio_addr,
  output logic [15:0]  mmio_be,
  output logic [127:0] mmio_data,
  output logic         npreq_valid,
  input  logic         npreq_ready,
  output logic [2:0]   npreq_kind,
  output logic [63:0]  npreq_addr,
  output logic [9:0]   npreq_len_dw,
  output logic [3:0]   npreq_first_be,
  output logic [3:0]   npreq_last_be,
  output logic [7:0]   npreq_tag,
  output logic [31:0]  npreq_data,
  input  logic [3:0]   np_left_count,
  input  logic [7:0]   np_left_sent,
  output logic [7:0]   tag_cancel,

  // Register access
  output logic         acc_valid,
  output logic         acc_write,
  output logic         acc_config,
  output logic [11:2]  acc_addr,
  output logic [3:0]   acc_be,
  output logic [31:0]  acc_wdata,
  input  logic [31:0]  acc_rdata,

  // Settings
  input  logic         cfg_mse,
  input  logic [7:0]   sec_bus,
  input  logic [7:0]   sub_bus,
  input  logic [63:0]  mem_base,
  input  logic [63:0]  mem_limit,
  input  logic [63:0]  pf_base,
  input  logic [63:0]  pf_limit,
  input  logic [15:0]  cpl_timeout,

  // Completion queue
  output logic         resv_valid,
  output logic [2:0]   resv_tag,
  output logic [3:0]   resv_beats,
  output logic [5:0]   resv_dw,
  output logic [7:0]   expire_mask,
  output logic [7:0]   want_mask,
  output logic         expire_timer,
  input  logic [7:0]   tag_hold,
  input  logic [3:0]   free_beats,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [2:0]   cpl_tag,
  input  logic [127:0] cpl_data,
  input  logic [2:0]   cpl_dw_count,
  input  logic         cpl_err,
  input  logic         cpl_end,
  input  logic         cpl_fail,
  input  logic         tag_idle_valid,
  input  logic [2:0]   tag_idle_tag,
  input  logic         cpl_lost,
  output logic         ev_cpl_timeout
);

  localparam int DEPTH       = CPU_QUEUE_DEPTH;
  localparam int CHUNK_BYTES = DEPTH * 16;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [2:0] KIND_MRD    = 3'd0;
  localparam logic [2:0] KIND_CFGRD0 = 3'd1;
  localparam logic [2:0] KIND_CFGWR0 = 3'd2;
  localparam logic [2:0] KIND_CFGRD1 = 3'd3;
  localparam logic [2:0] KIND_CFGWR1 = 3'd4;

  // Address classes
  localparam logic [2:0] AREA_PCR     = 3'd0;
  localparam logic [2:0] AREA_OWN     = 3'd1;
  localparam logic [2:0] AREA_CFG0    = 3'd2;
  localparam logic [2:0] AREA_CFG1    = 3'd3;
  localparam logic [2:0] AREA_NODEV   = 3'd4;
  localparam logic [2:0] AREA_MEM     = 3'd5;
  localparam logic [2:0] AREA_DECERR  = 3'd6;

  typedef struct packed {
    logic [3:0]  id;
    logic [63:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
  } axreq_t;

  logic link_usable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_usable <= 1'b0;
    end else begin
      link_usable <= link_state[0] & ~link_state[1] & tl_rst_fab_n & ~tl_rst_fab_seen;
    end
  end

  function automatic logic [2:0] classify(input logic [63:0] addr, input logic mse,
                                          input logic [7:0] secondary, input logic [7:0] subordinate,
                                          input logic in_window);
    logic [7:0] bus;
    bus = addr[27:20];
    if (addr[63:12] == 52'd0) begin
      return AREA_PCR;
    end else if (addr[63:28] == 36'd1) begin
      if (bus == 8'd0) begin
        return (addr[19:12] == 8'd0) ? AREA_OWN : AREA_NODEV;
      end else if (bus == secondary) begin
        return (addr[19:15] == 5'd0) ? AREA_CFG0 : AREA_NODEV;
      end else if (bus > secondary && bus <= subordinate) begin
        return AREA_CFG1;
      end else begin
        return AREA_NODEV;
      end
    end else if (mse && in_window) begin
      return AREA_MEM;
    end else begin
      return AREA_DECERR;
    end
  endfunction

  // Step to the next beat address
  // An INCR burst that runs past a 4 KB page, which AXI does not allow, carries into the page number so that
  // every TLP still goes to the beat's own address.
  function automatic logic [63:0] next_addr(input logic [63:0] addr, input logic [2:0] size,
                                            input logic [1:0] burst, input logic [7:0] len);
    logic [11:0] offset;
    logic [11:0] aligned;
    logic [11:0] step;
    logic [11:0] wrap_mask;
    logic [12:0] incr;
    step      = 12'd1 << size;
    offset    = addr[11:0];
    aligned   = offset & ~(step - 12'd1);
    wrap_mask = 12'(({4'd0, len} + 12'd1) << size) - 12'd1;
    incr      = {1'b0, aligned} + {1'b0, step};
    case (burst)
      2'b00:   return addr;
      2'b10:   return {addr[63:12], (offset & ~wrap_mask) | ((aligned + step) & wrap_mask)};
      default: return {addr[63:12] + 52'(incr[12]), incr[11:0]};
    endcase
  endfunction

  // Step a FIXED or WRAP burst, which stays in its page
  function automatic logic [63:0] next_wrap_addr(input logic [63:0] addr, input logic [2:0] size,
                                                 input logic [1:0] burst, input logic [7:0] len);
    logic [11:0] offset;
    logic [11:0] step;
    logic [11:0] wrap_mask;
    step      = 12'd1 << size;
    offset    = addr[11:0];
    wrap_mask = 12'(({4'd0, len} + 12'd1) << size) - 12'd1;
    if (burst == 2'b10) begin
      return {addr[63:12], (offset & ~wrap_mask) | (((offset & ~(step - 12'd1)) + step) & wrap_mask)};
    end
    return addr;
  endfunction

  // Small single-DW register and configuration accesses only
  // The beat's bytes must also stay inside one DW, so its address must be aligned to its size.
  function automatic logic single_dw(input axreq_t request);
    logic aligned;
    case (request.size)
      3'd0:    aligned = 1'b1;
      3'd1:    aligned = ~request.addr[0];
      default: aligned = request.addr[1:0] == 2'd0;
    endcase
    return (request.len == 8'd0) && (request.size <= 3'd2) && aligned;
  endfunction

  // Request channels: skid buffer, then a registered decode stage

  logic   aw_valid;
  logic   aw_take;
  axreq_t aw_req;
  logic   awd_valid;
  axreq_t awd;
  logic [2:0] awd_area;
  logic   awd_pop;

  logic   ar_valid;
  logic   ar_take;
  axreq_t ar_req;
  logic   ard_valid;
  axreq_t ard;
  logic [2:0] ard_area;
  logic [2:0] ard_area_hold;
  axreq_t     rreq;
  logic   ard_pop;

  fab_skid #(.WIDTH($bits(axreq_t))) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   ({s_axi_awid, s_axi_awaddr, s_axi_awlen, s_axi_awsize, s_axi_awburst}),
    .out_valid (aw_valid),
    .out_ready (aw_take),
    .out_data  (aw_req)
  );

  fab_skid #(.WIDTH($bits(axreq_t))) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_axi_arready),
    .in_data   ({s_axi_arid, s_axi_araddr, s_axi_arlen, s_axi_arsize, s_axi_arburst}),
    .out_valid (ar_valid),
    .out_ready (ar_take),
    .out_data  (ar_req)
  );

  assign aw_take = aw_valid & (~awd_valid | awd_pop);
  assign ar_take = ar_valid & (~ard_valid | ard_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awd_valid <= 1'b0;
      ard_valid <= 1'b0;
    end else begin
      if (aw_take) begin
        awd_valid <= 1'b1;
      end else if (awd_pop) begin
        awd_valid <= 1'b0;
      end
      if (ar_take) begin
        ard_valid <= 1'b1;
      end else if (ard_pop) begin
        ard_valid <= 1'b0;
      end
    end
  end

  // Windows have 1 MB granularity, so only address bits 63:20 are compared
  function automatic logic in_windows(input logic [63:0] addr);
    return (addr[63:20] >= mem_base[63:20] && addr[63:20] <= mem_limit[63:20]) ||
           (addr[63:20] >= pf_base[63:20] && addr[63:20] <= pf_limit[63:20]);
  endfunction

  // Decode each request against the address map
  always_ff @(posedge clk) begin
    if (aw_take) begin
      awd      <= aw_req;
      awd_area <= classify(aw_req.addr, cfg_mse, sec_bus, sub_bus,
                           in_windows(aw_req.addr));
    end
    if (ar_take) begin
      ard      <= ar_req;
      ard_area <= classify(ar_req.addr, cfg_mse, sec_bus, sub_bus,
                           in_windows(ar_req.addr));
    end
  end

  // Tag table and completion timeout

  localparam logic [1:0] TAG_FREE  = 2'd0;
  localparam logic [1:0] TAG_BUSY  = 2'd1;
  localparam logic [1:0] TAG_ENDED = 2'd2;
  localparam logic [1:0] TAG_LATE  = 2'd3;

  logic [1:0]  tag_state [8];
  logic [15:0] tag_timer [8];
  logic [9:0]  prescale;
  logic        tick;
  logic [7:0]  tag_failed;
  logic [7:0]  tag_owned;
  logic [7:0]  tag_queued;
  logic [7:0]  timeout_mask;
  logic [15:0] late_limit;
  logic        tag_found;
  logic [2:0]  tag_free;
  logic        grant;
  logic [2:0]  grant_tag;
  logic        cpl_take;
  logic        npreq_take;
  logic [2:0]  issue_tag [8];
  logic [3:0]  issue_count;
  logic [3:0]  left_seen;
  logic        left_new;
  logic        left_valid;
  logic [2:0]  left_tag;
  logic        left_sent;
  logic [15:0] tag_wait;
  logic        tag_wait_over;

  assign late_limit = (cpl_timeout == 16'd0) ? 16'd1000 : cpl_timeout;

  // Track the requests in the transmit queue in the order they were handed over
  // They leave the link side in the same order, so the count of heads that left names each one.
  assign npreq_take = npreq_valid & npreq_ready;
  assign left_new   = left_seen != np_left_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !tl_rst_fab_n) begin
      issue_count <= '0;
      left_seen   <= '0;
      left_valid  <= 1'b0;
    end else begin
      left_valid <= left_new;
      if (npreq_take) begin
        issue_count <= issue_count + 1'b1;
      end
      if (left_new) begin
        left_seen <= left_seen + 1'b1;
      end
    end
  end

  // Take the sent flag of a head only once the synchronized count has passed it
  always_ff @(posedge clk) begin
    if (npreq_take) begin
      issue_tag[issue_count[2:0]] <= npreq_tag[2:0];
    end
    if (left_new) begin
      left_tag  <= issue_tag[left_seen[2:0]];
      left_sent <= np_left_sent[left_seen[2:0]];
    end
  end

  always_comb begin
    tag_found = 1'b0;
    tag_free  = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (tag_state[t] == TAG_FREE && !tag_owned[t] && !tag_hold[t]) begin
        tag_found = 1'b1;
        tag_free  = 3'(t);
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      timeout_mask[t] = (tag_state[t] == TAG_BUSY) && (cpl_timeout != 16'd0) && (tag_timer[t] > cpl_timeout);
    end
  end

  assign cpl_take = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !tl_rst_fab_n) begin
      prescale       <= '0;
      tick           <= 1'b0;
      tag_failed     <= '1;
      tag_queued     <= '0;
      tag_cancel     <= '0;
      expire_mask    <= '0;
      expire_timer   <= 1'b0;
      ev_cpl_timeout <= 1'b0;
      // Hold a tag that may still be owed a completion across a fabric reset
      // The link partner keeps the completion of a read that was sent, so such a tag leaves the reset as late
      // and waits for that completion or one timeout period. A link-side reset ends every read, so it frees all.
      for (int t = 0; t < 8; t++) begin
        if (tl_rst_fab_n && (tag_state[t] == TAG_BUSY || tag_state[t] == TAG_LATE)) begin
          tag_state[t] <= TAG_LATE;
        end else begin
          tag_state[t] <= TAG_FREE;
        end
        tag_timer[t] <= '0;
      end
    end else begin
      prescale       <= prescale + 1'b1;
      tick           <= (prescale == 10'h3FF);
      expire_mask    <= '0;
      expire_timer   <= link_usable & ~cpl_lost;
      ev_cpl_timeout <= |timeout_mask;

      for (int t = 0; t < 8; t++) begin
        if (tick && tag_state[t] != TAG_FREE && tag_timer[t] != 16'hFFFF) begin
          tag_timer[t] <= tag_timer[t] + 1'b1;
        end

        case (tag_state[t])
          TAG_BUSY: begin
            if (timeout_mask[t] || !link_usable || cpl_lost) begin
              tag_state[t]   <= TAG_LATE;
              tag_timer[t]   <= '0;
              tag_failed[t]  <= 1'b1;
              expire_mask[t] <= 1'b1;
            end else if (cpl_take && cpl_tag == 3'(t) && (cpl_end || cpl_fail)) begin
              tag_state[t] <= TAG_ENDED;
            end
          end
          TAG_LATE: begin
            if (tag_timer[t] > late_limit && !tag_queued[t]) begin
              tag_state[t] <= TAG_FREE;
            end
          end
          default: begin
          end
        endcase

        // Keep a tag whose request is still queued, so that its cancel stays on until it has left
        if (tag_idle_valid && tag_idle_tag == 3'(t) && tag_state[t] != TAG_FREE) begin
          tag_state[t] <= tag_queued[t] ? TAG_LATE : TAG_FREE;
        end

        // Ask the link side to drop a queued request once its read has ended
        tag_cancel[t] <= tag_queued[t] && tag_state[t] == TAG_LATE;
      end

      if (npreq_take) begin
        tag_queued[npreq_tag[2:0]] <= 1'b1;
      end

      // Free a late tag whose request was dropped, and hold one that was sent for a timeout period from now
      if (left_valid) begin
        tag_queued[left_tag] <= 1'b0;
        if (tag_state[left_tag] == TAG_LATE) begin
          if (left_sent) begin
            tag_timer[left_tag] <= '0;
          end else begin
            tag_state[left_tag] <= TAG_FREE;
          end
        end
      end

      if (grant) begin
        tag_state[grant_tag]  <= TAG_BUSY;
        tag_timer[grant_tag]  <= '0;
        tag_failed[grant_tag] <= 1'b0;
      end
    end
  end

  // Issue of non-posted requests, after the completion space is reserved

  typedef struct packed {
    logic [2:0]  kind;
    logic [63:0] addr;
    logic [9:0]  len_dw;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [3:0]  lines;
    logic [31:0] data;
  } npreq_t;

  logic   rd_issue;
  npreq_t rd_issue_req;
  logic   wr_issue;
  npreq_t wr_issue_req;
  logic   pick_write;
  npreq_t issue_req;
  logic   rd_grant;
  logic   wr_grant;

  assign pick_write = wr_issue;
  assign issue_req  = pick_write ? wr_issue_req : rd_issue_req;
  assign grant = (rd_issue | wr_issue) & tag_found & link_usable & ~npreq_valid & ~resv_valid
               & ({1'b0, free_beats} >= {1'b0, issue_req.lines});
  assign grant_tag = tag_free;
  assign rd_grant  = grant & ~pick_write;
  assign wr_grant  = grant & pick_write;

  always_ff @(posedge clk) begin
    if (!rst_n || !tl_rst_fab_n) begin
      npreq_valid <= 1'b0;
      resv_valid  <= 1'b0;
    end else begin
      resv_valid <= grant;
      if (grant) begin
        npreq_valid <= 1'b1;
      end else if (npreq_ready || !link_usable) begin
        npreq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      npreq_kind     <= issue_req.kind;
      npreq_addr     <= issue_req.addr;
      npreq_len_dw   <= issue_req.len_dw;
      npreq_first_be <= issue_req.first_be;
      npreq_last_be  <= issue_req.last_be;
      npreq_tag      <= {5'd0, grant_tag};
      npreq_data     <= issue_req.data;
      resv_tag       <= grant_tag;
      resv_beats     <= issue_req.lines;
      resv_dw        <= (issue_req.kind == KIND_CFGWR0 || issue_req.kind == KIND_CFGWR1) ? 6'd0
                                                                                      : issue_req.len_dw[5:0];
    end
  end

  // Register access port, shared by both directions with writes first

  logic        wr_acc;
  logic [11:2] wr_acc_addr;
  logic        wr_acc_config;
  logic [3:0]  wr_acc_be;
  logic [31:0] wr_acc_data;
  logic        rd_acc;
  logic        rd_acc_grant;

  assign rd_acc_grant = rd_acc & ~wr_acc;

  // Send each access from flops, a cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      acc_valid <= wr_acc | rd_acc;
      acc_write <= wr_acc;
    end
  end

  always_ff @(posedge clk) begin
    acc_config <= wr_acc ? wr_acc_config : (ard_area_hold == AREA_OWN);
    acc_addr   <= wr_acc ? wr_acc_addr : rreq.addr[11:2];
    acc_be     <= wr_acc_be;
    acc_wdata  <= wr_acc_data;
  end

  // Write side

  localparam logic [2:0] WS_IDLE  = 3'd0;
  localparam logic [2:0] WS_DATA  = 3'd1;
  localparam logic [2:0] WS_ISSUE = 3'd2;
  localparam logic [2:0] WS_WAIT  = 3'd3;
  localparam logic [2:0] WS_RESP  = 3'd4;

  localparam logic [1:0] WM_SINK = 2'd0;
  localparam logic [1:0] WM_REG  = 2'd1;
  localparam logic [1:0] WM_CFG  = 2'd2;
  localparam logic [1:0] WM_MMIO = 2'd3;

  logic         w_valid;
  logic         w_take;
  logic [144:0] w_word;
  logic [127:0] w_data;
  logic [15:0]  w_strb;
  logic         w_last;
  logic [2:0]   ws;
  logic [1:0]   wmode;
  logic [1:0]   wresp;
  axreq_t       wreq;
  logic [63:0]  waddr;
  logic         wkind1;
  logic [31:0]  wdw;
  logic [3:0]   wdw_be;
  logic [2:0]   wtag;
  logic [2:0]   warea;
  logic         b_in_ready;
  logic         w_needs_link;
  logic         mmio_load;

  fab_skid #(.WIDTH(145)) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wlast, s_axi_wstrb, s_axi_wdata}),
    .out_valid (w_valid),
    .out_ready (w_take),
    .out_data  (w_word)
  );

  assign w_data = w_word[127:0];
  assign w_strb = w_word[143:128];
  assign w_last = w_word[144];

  assign w_needs_link = (awd_area == AREA_CFG0) | (awd_area == AREA_CFG1) | (awd_area == AREA_MEM);
  assign awd_pop      = (ws == WS_IDLE) & awd_valid;
  // Offer each MMIO beat straight from the W skid buffer and its address register
  assign mmio_valid   = (ws == WS_DATA) & (wmode == WM_MMIO) & w_valid & link_usable & (w_strb != 16'd0);
  assign mmio_load    = mmio_valid & mmio_ready;
  assign mmio_addr    = {waddr[63:4], 4'h0};
  assign mmio_be      = w_strb;
  assign mmio_data    = w_data;

  // Take a beat when its destination can accept it
  always_comb begin
    w_take = 1'b0;
    if (ws == WS_DATA && w_valid) begin
      case (wmode)
        WM_MMIO: w_take = mmio_load | (w_strb == 16'd0) | ~link_usable;
        WM_REG:  w_take = 1'b1;
        default: w_take = 1'b1;
      endcase
    end
  end

  assign wr_acc        = (ws == WS_DATA) & (wmode == WM_REG) & w_valid;
  assign wr_acc_addr   = waddr[11:2];
  assign wr_acc_config = (warea == AREA_OWN);
  assign wr_acc_be     = w_strb[4*waddr[3:2] +: 4];
  assign wr_acc_data   = w_data[32*waddr[3:2] +: 32];

  assign wr_issue     = (ws == WS_ISSUE);
  assign wr_issue_req = '{kind:     wkind1 ? KIND_CFGWR1 : KIND_CFGWR0,
                          addr:     {36'd0, wreq.addr[27:2], 2'b00},
                          len_dw:   10'd1,
                          first_be: wdw_be,
                          last_be:  4'd0,
                          lines:    4'd1,
                          data:     wdw};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ws         <= WS_IDLE;
      wmode      <= WM_SINK;
      wresp      <= RESP_OKAY;
    end else begin

      case (ws)
        WS_IDLE: begin
          if (awd_valid) begin
            ws    <= WS_DATA;
            wresp <= RESP_OKAY;
            if (awd.size > 3'd4) begin
              wmode <= WM_SINK;
              wresp <= RESP_SLVERR;
            end else if (awd_area == AREA_DECERR) begin
              wmode <= WM_SINK;
              wresp <= RESP_DECERR;
            end else if (w_needs_link && !link_usable) begin
              wmode <= WM_SINK;
              wresp <= RESP_SLVERR;
            end else if (awd_area == AREA_MEM) begin
              wmode <= WM_MMIO;
            end else if (!single_dw(awd)) begin
              wmode <= WM_SINK;
              wresp <= RESP_SLVERR;
            end else if (awd_area == AREA_NODEV) begin
              wmode <= WM_SINK;
            end else if (awd_area == AREA_PCR || awd_area == AREA_OWN) begin
              wmode <= WM_REG;
            end else begin
              wmode <= WM_CFG;
            end
          end
        end

        WS_DATA: begin
          if (wmode == WM_MMIO && !link_usable) begin
            wresp <= RESP_SLVERR;
          end
          if (w_take && w_last) begin
            case (wmode)
              WM_CFG:  ws <= WS_ISSUE;
              default: ws <= WS_RESP;
            endcase
          end
        end

        WS_ISSUE: begin
          if (!link_usable) begin
            wresp <= RESP_SLVERR;
            ws    <= WS_RESP;
          end else if (wr_grant) begin
            ws <= WS_WAIT;
          end else if (tag_wait_over) begin
            wresp <= RESP_SLVERR;
            ws    <= WS_RESP;
          end
        end

        WS_WAIT: begin
          if (tag_failed[wtag]) begin
            wresp <= RESP_SLVERR;
            ws    <= WS_RESP;
          end else if (cpl_take && cpl_tag == wtag) begin
            wresp <= cpl_fail ? RESP_SLVERR : RESP_OKAY;
            ws    <= WS_RESP;
          end
        end

        WS_RESP: begin
          if (b_in_ready) begin
            ws <= WS_IDLE;
          end
        end

        default: begin
          ws <= WS_IDLE;
        end
      endcase
    end
  end

  // Track the beat address and capture the configuration write
  always_ff @(posedge clk) begin
    if (awd_pop) begin
      wreq   <= awd;
      warea  <= awd_area;
      waddr  <= awd.addr;
      wkind1 <= (awd_area == AREA_CFG1);
    end else if (w_take) begin
      waddr <= next_addr(waddr, wreq.size, wreq.burst, wreq.len);
    end
    if (w_take && wmode == WM_CFG) begin
      wdw    <= w_data[32*waddr[3:2] +: 32];
      wdw_be <= w_strb[4*waddr[3:2] +: 4];
    end
    if (wr_grant) begin
      wtag <= grant_tag;
    end
  end

  fab_skid #(.WIDTH(6)) u_b_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ws == WS_RESP),
    .in_ready  (b_in_ready),
    .in_data   ({wreq.id, wresp}),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  ({s_axi_bid, s_axi_bresp})
  );

  // Read side: split into jobs returned in order

  typedef struct packed {
    logic        link;
    logic [3:0]  id;
    logic [1:0]  resp;
    logic [8:0]  beats;
    logic [31:0] data;
    logic [2:0]  tag;
    logic [11:0] start;
    logic [2:0]  size;
    logic        burst_end;
  } rjob_t;

  localparam logic [3:0] RS_IDLE  = 4'd0;
  localparam logic [3:0] RS_REG   = 4'd1;
  localparam logic [3:0] RS_REGD  = 4'd2;
  localparam logic [3:0] RS_CHUNK = 4'd3;
  localparam logic [3:0] RS_ISSUE = 4'd4;
  localparam logic [3:0] RS_LOCAL = 4'd5;
  localparam logic [3:0] RS_SHAPE = 4'd6;
  localparam logic [3:0] RS_REGW  = 4'd7;
  localparam logic [3:0] RS_SPAN  = 4'd8;

  logic [3:0]  rs;
  logic [63:0] raddr;
  logic [8:0]  rleft;
  logic [1:0]  rlocal_resp;
  logic [31:0] rlocal_data;
  logic        rjob_push;
  rjob_t       rjob_in;
  logic        rjob_full;
  logic        rjob_empty;
  rjob_t       rjob_head;
  logic        rjob_pop;
  logic        r_needs_link;

  // Chunk of the current read, within one 4 KB page
  logic [12:0] step;
  logic [12:0] aligned;
  logic [12:0] boundary;
  logic [8:0]  to_boundary;
  logic [8:0]  chunk_beats;
  logic [12:0] chunk_end;
  logic [8:0]  c_beats;
  logic [12:0] c_aligned;
  logic [11:0] c_end;
  logic [63:0] c_start;
  logic [63:0] c_next;
  logic [9:0]  c_dw;
  logic [3:0]  c_lines;
  logic [3:0]  c_first_be;
  logic [3:0]  c_last_be;
  logic        c_final;

  assign r_needs_link = (ard_area == AREA_CFG0) | (ard_area == AREA_CFG1) | (ard_area == AREA_MEM);
  assign ard_pop      = (rs == RS_IDLE) & ard_valid;
  assign rd_acc       = (rs == RS_REG);

  assign step        = 13'd1 << rreq.size;
  assign aligned     = {1'b0, raddr[11:0]} & ~(step - 13'd1);
  assign boundary    = ({1'b0, raddr[11:0]} | 13'(CHUNK_BYTES - 1)) + 13'd1;
  assign to_boundary = 9'((boundary - aligned) >> rreq.size);
  assign chunk_beats = (rreq.burst != 2'b01) ? 9'd1 : ((rleft < to_boundary) ? rleft : to_boundary);
  assign chunk_end   = c_aligned + (13'(c_beats) << rreq.size) - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs <= RS_IDLE;
    end else begin
      case (rs)
        RS_IDLE: begin
          if (ard_valid) begin
            if (ard.size > 3'd4) begin
              rs <= RS_LOCAL;
            end else if (ard_area == AREA_DECERR) begin
              rs <= RS_LOCAL;
            end else if (r_needs_link && !link_usable) begin
              rs <= RS_LOCAL;
            end else if (ard_area == AREA_NODEV || ard_area == AREA_MEM) begin
              rs <= (ard_area == AREA_MEM) ? RS_CHUNK : RS_LOCAL;
            end else if (!single_dw(ard)) begin
              rs <= RS_LOCAL;
            end else if (ard_area == AREA_PCR || ard_area == AREA_OWN) begin
              rs <= RS_REG;
            end else begin
              rs <= RS_CHUNK;
            end
          end
        end

        RS_REG: begin
          if (rd_acc_grant) begin
            rs <= RS_REGW;
          end
        end

        RS_REGW: begin
          rs <= RS_REGD;
        end

        RS_REGD: begin
          rs <= RS_LOCAL;
        end

        RS_LOCAL: begin
          if (!rjob_full) begin
            rs <= RS_IDLE;
          end
        end

        RS_CHUNK: begin
          rs <= RS_SHAPE;
        end

        RS_SHAPE: begin
          rs <= RS_SPAN;
        end

        RS_SPAN: begin
          rs <= RS_ISSUE;
        end

        RS_ISSUE: begin
          if (!link_usable) begin
            rs <= RS_LOCAL;
          end else if (rd_grant) begin
            rs <= c_final ? RS_IDLE : RS_CHUNK;
          end else if (tag_wait_over) begin
            rs <= RS_LOCAL;
          end
        end

        default: begin
          rs <= RS_IDLE;
        end
      endcase
    end
  end

  // Hold the request, the local answer and the next chunk
  always_ff @(posedge clk) begin
    if (ard_pop) begin
      ard_area_hold <= ard_area;
      rreq  <= ard;
      raddr <= ard.addr;
      rleft <= {1'b0, ard.len} + 9'd1;
      if (ard.size > 3'd4 || (r_needs_link && !link_usable)) begin
        rlocal_resp <= RESP_SLVERR;
        rlocal_data <= 32'd0;
      end else if (ard_area == AREA_DECERR) begin
        rlocal_resp <= RESP_DECERR;
        rlocal_data <= 32'd0;
      end else if (ard_area == AREA_NODEV) begin
        rlocal_resp <= single_dw(ard) ? RESP_OKAY : RESP_SLVERR;
        rlocal_data <= 32'hFFFF_FFFF;
      end else begin
        rlocal_resp <= RESP_SLVERR;
        rlocal_data <= 32'd0;
      end
    end
    if (rs == RS_ISSUE && (!link_usable || tag_wait_over)) begin
      rlocal_resp <= RESP_SLVERR;
      rlocal_data <= 32'd0;
    end
    if (rs == RS_REGD) begin
      rlocal_resp <= RESP_OKAY;
      rlocal_data <= acc_rdata;
    end
    if (rs == RS_CHUNK) begin
      c_beats    <= chunk_beats;
      c_aligned  <= aligned;
      c_start    <= raddr;
      c_next     <= next_wrap_addr(raddr, rreq.size, rreq.burst, rreq.len);
      c_final    <= (chunk_beats == rleft);
    end
    if (rs == RS_SHAPE) begin
      c_end <= chunk_end[11:0];
    end
    if (rs == RS_SPAN) begin
      c_dw       <= (c_end[11:2] - raddr[11:2]) + 10'd1;
      c_lines    <= 4'((c_end[11:4] - raddr[11:4]) + 8'd1);
      c_first_be <= 4'hF << raddr[1:0];
      c_last_be  <= 4'hF >> (2'd3 - c_end[1:0]);
      if (rreq.burst == 2'b01) begin
        c_next <= {raddr[63:12] + 52'(&c_end), c_end + 12'd1};
      end
    end
    if (rd_grant) begin
      raddr <= c_next;
      rleft <= rleft - c_beats;
    end
  end

  // End a request that has found every tag held for a timeout period, since a request that holds one may still
  // be waiting for the link
  // A late tag whose request has left frees within one timeout period by its own timer, so the wait does not
  // count while one is held.
  logic late_freeing;

  always_comb begin
    late_freeing = 1'b0;
    for (int t = 0; t < 8; t++) begin
      late_freeing = late_freeing | ((tag_state[t] == TAG_LATE) & ~tag_queued[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !tl_rst_fab_n) begin
      tag_wait <= '0;
    end else if (tag_found || late_freeing || (rs != RS_ISSUE && ws != WS_ISSUE)) begin
      tag_wait <= '0;
    end else if (tick) begin
      tag_wait <= tag_wait + 1'b1;
    end
  end

  assign tag_wait_over = (cpl_timeout != 16'd0) && (tag_wait > cpl_timeout);

  assign rd_issue     = (rs == RS_ISSUE) & link_usable & ~rjob_full;
  assign rd_issue_req = '{kind:     (rreq.addr[63:28] != 36'd1) ? KIND_MRD :
                                    (ard_area_hold == AREA_CFG1 ? KIND_CFGRD1 : KIND_CFGRD0),
                          addr:     (rreq.addr[63:28] != 36'd1) ? {c_start[63:2], 2'b00}
                                                                : {36'd0, c_start[27:2], 2'b00},
                          len_dw:   c_dw,
                          first_be: (c_dw == 10'd1) ? (c_first_be & c_last_be) : c_first_be,
                          last_be:  (c_dw == 10'd1) ? 4'd0 : c_last_be,
                          lines:    c_lines,
                          data:     32'd0};


  // Queue local answers and issued chunks in request order
  assign rjob_push = ((rs == RS_LOCAL) & ~rjob_full) | rd_grant;
  assign rjob_in   = (rs == RS_LOCAL)
                   ? '{link:      1'b0,
                       id:        rreq.id,
                       resp:      rlocal_resp,
                       beats:     rleft,
                       data:      rlocal_data,
                       tag:       3'd0,
                       start:     12'd0,
                       size:      3'd0,
                       burst_end: 1'b1}
                   : '{link:      1'b1,
                       id:        rreq.id,
                       resp:      RESP_OKAY,
                       beats:     c_beats,
                       data:      32'd0,
                       tag:       grant_tag,
                       start:     c_start[11:0],
                       size:      rreq.size,
                       burst_end: c_final};

  fab_fifo #(.WIDTH($bits(rjob_t)), .DEPTH(8)) u_rjob_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rjob_push),
    .push_data (rjob_in),
    .pop       (rjob_pop),
    .mark_all  (1'b0),
    .empty     (rjob_empty),
    .full      (rjob_full),
    .head_data (rjob_head),
    .head_mark ()
  );

  // Read data: place the completion stream on the address lanes

  logic         r_active;
  rjob_t        rj;
  logic [2:0]   r_slot;
  logic [8:0]   r_beats;
  logic [11:0]  r_addr;
  logic [6:0]   r_recv;
  logic         r_failed;
  logic         r_dead;
  logic [31:0]  r_buf [8];
  logic [7:0]   r_err;
  logic         r_in_ready;
  logic         r_match;
  logic         r_beat_ready;
  logic         r_emit;
  logic [11:0]  r_step;
  logic [11:0]  r_aligned;
  logic [11:0]  r_beat_end;
  logic [9:0]   r_base_dw;
  logic [9:0]   r_first_dw;
  logic [9:0]   r_last_dw;
  logic [9:0]   r_need;
  logic [127:0] r_line;
  logic         r_line_err;
  logic [1:0]   r_resp;
  logic         r_last;

  assign r_step     = 12'd1 << rj.size;
  assign r_aligned  = r_addr & ~(r_step - 12'd1);
  assign r_beat_end = r_aligned + r_step - 12'd1;
  assign r_base_dw  = rj.start[11:2];
  assign r_first_dw = r_addr[11:2];
  assign r_last_dw  = r_beat_end[11:2];
  assign r_need     = r_last_dw - r_base_dw;

  // A failed tag stays failed until it is granted again, so a job that was still queued at the timeout sees it
  assign r_dead       = r_failed | tag_failed[rj.tag];
  assign r_match      = r_active & rj.link & ~r_dead & (cpl_tag == rj.tag);
  assign r_beat_ready = r_active & (~rj.link | r_dead | ({3'd0, r_recv} > r_need));
  assign r_emit       = r_beat_ready & r_in_ready;
  assign r_last       = (r_beats == 9'd1) & rj.burst_end;
  assign rjob_pop     = ~r_active & ~rjob_empty;

  // Hold a stream beat back until the current R beat has left
  assign cpl_ready = ~(r_match & r_beat_ready);
  assign want_mask = ((r_active & rj.link & ~r_dead) ? (8'd1 << rj.tag) : 8'd0)
                   | ((ws == WS_WAIT) ? (8'd1 << wtag) : 8'd0);

  always_comb begin
    r_line_err = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      logic [9:0] dw;
      dw = {r_addr[11:4], 2'(lane)};
      r_line[32*lane +: 32] = r_buf[{r_addr[4], 2'(lane)}];
      if (dw >= r_first_dw && dw <= r_last_dw && r_err[{r_addr[4], 2'(lane)}]) begin
        r_line_err = 1'b1;
      end
    end
  end

  always_comb begin
    if (!rj.link) begin
      r_resp = rj.resp;
    end else if (r_dead || r_line_err) begin
      r_resp = RESP_SLVERR;
    end else begin
      r_resp = RESP_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_active <= 1'b0;
      r_beats  <= '0;
      r_recv   <= '0;
      r_failed <= 1'b0;
    end else begin
      if (rjob_pop) begin
        r_active <= 1'b1;
        r_beats  <= rjob_head.beats;
        r_recv   <= '0;
        r_failed <= 1'b0;
      end else if (r_active) begin
        if (r_emit && r_beats == 9'd1) begin
          r_active <= 1'b0;
        end
        if (r_emit) begin
          r_beats <= r_beats - 1'b1;
        end
        if (r_match && cpl_take) begin
          r_recv <= r_recv + {4'd0, cpl_dw_count};
          if (cpl_fail) begin
            r_failed <= 1'b1;
          end
        end
      end
    end
  end

  // Keep a tag out of use until the job that reads it has left, because the job may still be queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_owned <= '0;
    end else begin
      if (r_emit && r_beats == 9'd1 && rj.link) begin
        tag_owned[rj.tag] <= 1'b0;
      end
      if (rd_grant) begin
        tag_owned[grant_tag] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rjob_pop) begin
      rj     <= rjob_head;
      r_addr <= rjob_head.start;
    end else if (r_emit) begin
      r_addr <= r_aligned + r_step;
    end
    if (rjob_pop) begin
      r_slot <= rjob_head.start[4:2];
    end else if (r_match && cpl_take) begin
      r_slot <= r_slot + cpl_dw_count;
    end
    if (r_match && cpl_take) begin
      for (int j = 0; j < 4; j++) begin
        logic [2:0] slot;
        slot = r_slot + 3'(j);
        if (3'(j) < cpl_dw_count) begin
          r_buf[slot] <= cpl_data[32*j +: 32];
          r_err[slot] <= cpl_err;
        end
      end
    end
  end

  fab_skid #(.WIDTH(135)) u_r_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (r_beat_ready),
    .in_ready  (r_in_ready),
    .in_data   ({rj.id, rj.link ? r_line : {4{rj.data}}, r_resp, r_last}),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast})
  );

endmodule
