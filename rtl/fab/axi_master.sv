// DMA master for posted writes, messages and device reads
module axi_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         q_rst_n,
  input  logic         tl_rst_fab_n,
  input  logic         tl_rst_fab_seen,
  input  logic         link_up,
  output logic         write_open,

  // AXI4 master
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // Posted and non-posted receive queues
  input  logic         rxp_hdr_valid,
  output logic         rxp_hdr_ready,
  input  logic [127:0] rxp_hdr,
  input  logic         rxp_hdr_dbe,
  input  logic         rxp_hdr_lost,
  input  logic         rxp_row_valid,
  output logic         rxp_row_ready,
  input  logic [127:0] rxp_row_data,
  input  logic         rxp_row_last,
  input  logic         rxp_row_dbe,
  input  logic         rxnp_hdr_valid,
  output logic         rxnp_hdr_ready,
  input  logic [127:0] rxnp_hdr,
  input  logic         rxnp_hdr_dbe,
  input  logic         rxnp_hdr_lost,
  output logic [7:0]   posted_retired,

  // Completions for device reads
  output logic         dcpl_req_valid,
  input  logic         dcpl_req_ready,
  output logic [15:0]  dcpl_requester_id,
  output logic [7:0]   dcpl_tag,
  output logic [2:0]   dcpl_tc,
  output logic [2:0]   dcpl_attr,
  output logic [11:0]  dcpl_addr,
  output logic [9:0]   dcpl_len_dw,
  output logic [3:0]   dcpl_first_be,
  output logic [3:0]   dcpl_last_be,
  output logic         dcpl_data_valid,
  input  logic         dcpl_data_ready,
  output logic [127:0] dcpl_data,
  output logic         dcpl_data_last,
  output logic         dcpl_data_err,
  output logic         dcpl_data_drop,

  // Message effects and error events
  output logic [3:0]   irq_intx,
  output logic         msg_valid,
  output logic [1:0]   msg_severity,
  output logic [15:0]  msg_source,
  output logic         ev_internal
);

  localparam logic [1:0] RET_WRITE = 2'd0;
  localparam logic [1:0] RET_MSG   = 2'd1;
  localparam logic [1:0] RET_DROP  = 2'd2;

  logic link_ok;

  assign link_ok = rst_n & tl_rst_fab_n;

  // Posted headers

  // The receive queue drives its header from a register, so the decode stage takes it directly
  logic [127:0] ph;
  logic         ph_dbe;

  assign ph     = rxp_hdr;
  assign ph_dbe = rxp_hdr_dbe;

  // Decode the posted header
  logic [2:0]  ph_fmt;
  logic [4:0]  ph_type;
  logic        ph_is_write;
  logic        ph_is_msg;
  logic        ph_has_data;
  logic [63:0] ph_addr;
  logic [10:0] ph_len;
  logic [8:0]  ph_lines;
  logic [8:0]  ph_room;
  logic [8:0]  ph_lines_first;
  logic        ph_split;

  assign ph_fmt      = ph[31:29];
  assign ph_type     = ph[28:24];
  assign ph_has_data = ph_fmt[1];
  assign ph_is_write = ph_has_data & (ph_type == 5'b00000);
  assign ph_is_msg   = (ph_type[4:3] == 2'b10);
  assign ph_addr     = ph_fmt[0] ? {ph[95:64], ph[127:98], 2'b00} : {32'd0, ph[95:66], 2'b00};
  assign ph_len      = (ph[9:0] == 10'd0) ? 11'd1024 : {1'b0, ph[9:0]};
  assign ph_lines    = 9'((13'(ph_addr[3:2]) + 13'(ph_len) + 13'd3) >> 2);
  assign ph_room     = 9'd256 - {1'b0, ph_addr[11:4]};
  assign ph_split    = ph_lines > ph_room;
  assign ph_lines_first = ph_split ? ph_room : ph_lines;

  // Hold the decoded header one stage before it is acted on
  typedef struct packed {
    logic        dbe;
    logic        is_write;
    logic        is_msg;
    logic        has_data;
    logic [63:0] addr;
    logic [10:0] len;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [8:0]  lines;
    logic [8:0]  lines_first;
    logic        split;
    logic [7:0]  code;
    logic [15:0] source;
  } phdr_t;

  logic  pd_valid;
  phdr_t pd;
  logic  pd_pop;

  assign rxp_hdr_ready = link_ok & (~pd_valid | pd_pop);

  always_ff @(posedge clk) begin
    if (!link_ok) begin
      pd_valid <= 1'b0;
    end else if (rxp_hdr_ready) begin
      pd_valid <= rxp_hdr_valid;
    end
  end

  // Mark a header that waits here while the link is down
  logic pd_lost;

  always_ff @(posedge clk) begin
    if (rxp_hdr_ready) begin
      pd_lost <= rxp_hdr_lost | ~link_up;
    end else if (!link_up) begin
      pd_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rxp_hdr_ready) begin
      pd <= '{dbe:         ph_dbe,
              is_write:    ph_is_write,
              is_msg:      ph_is_msg,
              has_data:    ph_has_data,
              addr:        ph_addr,
              len:         ph_len,
              first_be:    ph[35:32],
              last_be:     ph[39:36],
              lines:       ph_lines,
              lines_first: ph_lines_first,
              split:       ph_split,
              code:        ph[39:32],
              source:      ph[63:48]};
    end
  end

  // Header, AW and retire bookkeeping
  typedef struct packed {
    logic        discard;
    logic [1:0]  offset;
    logic [10:0] len;
    logic [3:0]  first_be;
    logic [3:0]  last_be;
    logic [8:0]  rows;
    logic [8:0]  last_line;
    logic [8:0]  first_last_line;
  } wjob_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [1:0]  bursts;
    logic [7:0]  code;
    logic [15:0] source;
  } retire_t;

  logic          aw_in_valid;
  logic          aw_in_ready;
  logic [71:0]   aw_in_data;
  logic [71:0]   aw_out_data;
  logic          second_aw;
  logic [63:0]   second_addr;
  logic [7:0]    second_len;
  logic          wjob_push;
  wjob_t         wjob_in;
  logic          wjob_full;
  logic          wjob_empty;
  wjob_t         wjob_head;
  logic          wjob_pop;
  logic          ret_push;
  retire_t       ret_in;
  logic          ret_full;
  logic          ret_empty;
  retire_t       ret_head;
  logic          ret_stale;
  logic          ret_pop;
  logic          ph_needs_wjob;
  logic          ph_go;

  // Take no new posted TLP once a link-side reset is seen, so no new write address is issued
  assign ph_needs_wjob = pd.has_data & ~pd.dbe;
  assign ph_go = pd_valid & ~second_aw & ~ret_full & ~(ph_needs_wjob & wjob_full)
               & ~(pd.is_write & ~pd.dbe & ~aw_in_ready) & ~tl_rst_fab_seen;
  assign pd_pop = (ph_go & ~(pd.is_write & ~pd.dbe & pd.split)) | (second_aw & aw_in_ready);

  assign wjob_push = ph_go & ph_needs_wjob;
  assign wjob_in   = '{discard:         ~pd.is_write,
                       offset:          pd.addr[3:2],
                       len:             pd.len,
                       first_be:        pd.first_be,
                       last_be:         pd.last_be,
                       rows:            9'((12'(pd.len) + 12'd3) >> 2),
                       last_line:       pd.lines - 9'd1,
                       first_last_line: pd.lines_first - 9'd1};

  // Retire an INTx message received before a link-down as a dropped TLP
  assign ret_push = ph_go;
  assign ret_in   = '{kind:   (pd.dbe | (pd.is_msg & (pd.code[7:3] == 5'b00100) & pd_lost)) ? RET_DROP
                              : (pd.is_write ? RET_WRITE : (pd.is_msg ? RET_MSG : RET_DROP)),
                      bursts: pd.split ? 2'd2 : 2'd1,
                      code:   pd.code,
                      source: pd.source};

  // Send the second burst of a write that meets a 4 KB boundary a cycle later, even once a link-side reset is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_aw <= 1'b0;
    end else if (second_aw) begin
      if (aw_in_ready) begin
        second_aw <= 1'b0;
      end
    end else if (ph_go && pd.is_write && !pd.dbe && pd.split) begin
      second_aw <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ph_go) begin
      second_addr <= {pd.addr[63:12] + 52'd1, 12'h000};
      second_len  <= 8'(pd.lines - pd.lines_first - 9'd1);
    end
  end

  assign aw_in_valid = second_aw | (ph_go & pd.is_write & ~pd.dbe);
  assign aw_in_data  = second_aw ? {second_addr, second_len}
                                 : {pd.addr[63:4], 4'h0, 8'(pd.lines_first - 9'd1)};

  fab_skid #(.WIDTH(72)) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (aw_in_valid),
    .in_ready  (aw_in_ready),
    .in_data   (aw_in_data),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  (aw_out_data)
  );

  assign m_axi_awaddr  = aw_out_data[71:8];
  assign m_axi_awlen   = aw_out_data[7:0];
  assign m_axi_awid    = 4'd0;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock  = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b010;

  fab_fifo #(.WIDTH($bits(wjob_t)), .DEPTH(4)) u_wjob_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wjob_push),
    .push_data (wjob_in),
    .pop       (wjob_pop),
    .mark_all  (1'b0),
    .empty     (wjob_empty),
    .full      (wjob_full),
    .head_data (wjob_head),
    .head_mark ()
  );

  fab_fifo #(.WIDTH($bits(retire_t)), .DEPTH(8)) u_retire_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ret_push),
    .push_data (ret_in),
    .pop       (ret_pop),
    .mark_all  (~tl_rst_fab_n),
    .empty     (ret_empty),
    .full      (ret_full),
    .head_data (ret_head),
    .head_mark (ret_stale)
  );

  // Write data: rotate packed rows onto the address lanes

  logic         w_in_valid;
  logic         w_in_ready;
  logic [144:0] w_out_data;
  logic         job_active;
  wjob_t        job;
  logic [8:0]   line;
  logic [127:0] prev_row;
  logic         prev_dbe;
  logic         need_row;
  logic         row_here;
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;
  logic         beat_last;
  logic         beat_go;
  logic         line_final;
  logic         discard_go;

  assign need_row = line < job.rows;
  assign row_here = rxp_row_valid;

  // Build one beat of the current line
  always_comb begin
    beat_data = '0;
    beat_strb = '0;
    for (int lane = 0; lane < 4; lane++) begin
      logic signed [12:0] index;
      logic [31:0]        word;
      logic               bad;
      logic [3:0]         enables;
      logic [1:0]         position;
      index = 13'(line) * 13'sd4 + 13'(lane) - 13'(job.offset);
      position = 2'(lane) - job.offset;
      if (lane >= int'(job.offset)) begin
        word = rxp_row_data[32*position +: 32];
        bad  = rxp_row_dbe;
      end else begin
        word = prev_row[32*position +: 32];
        bad  = prev_dbe;
      end
      if (index == 13'sd0) begin
        enables = job.first_be;
      end else if (index == 13'(job.len) - 13'sd1) begin
        enables = job.last_be;
      end else begin
        enables = 4'hF;
      end
      if (index < 13'sd0 || index >= 13'(job.len) || bad) begin
        enables = 4'h0;
      end
      beat_data[32*lane +: 32] = word;
      beat_strb[4*lane +: 4]   = enables;
    end
  end

  assign line_final = (line == job.last_line);
  assign beat_last  = line_final | (line == job.first_last_line);
  assign beat_go    = job_active & ~job.discard & w_in_ready & (~need_row | row_here);
  assign discard_go = job_active & job.discard & row_here;
  assign w_in_valid = beat_go;

  assign rxp_row_ready = (beat_go & need_row) | discard_go;

  assign wjob_pop = (~job_active | (beat_go & line_final)) & ~wjob_empty;

  // Keep the link-side reset off the receive queues until every write whose address went out has its data
  assign write_open = job_active | ~wjob_empty | second_aw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      line       <= '0;
    end else begin
      if (wjob_pop) begin
        job_active <= 1'b1;
        line       <= '0;
      end else if (beat_go) begin
        line <= line + 1'b1;
        if (line_final) begin
          job_active <= 1'b0;
        end
      end else if (discard_go && rxp_row_last) begin
        job_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wjob_pop) begin
      job <= wjob_head;
    end
    if (rxp_row_valid && rxp_row_ready) begin
      prev_row <= rxp_row_data;
      prev_dbe <= rxp_row_dbe;
    end
  end

  fab_skid #(.WIDTH(145)) u_w_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (w_in_valid),
    .in_ready  (w_in_ready),
    .in_data   ({beat_last, beat_strb, beat_data}),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (w_out_data)
  );

  assign m_axi_wdata = w_out_data[127:0];
  assign m_axi_wstrb = w_out_data[143:128];
  // Hold WLAST low between beats, so that no unknown leaves the port after reset
  assign m_axi_wlast = w_out_data[144] & m_axi_wvalid;

  // Write responses and retirement in arrival order

  logic       b_valid;
  logic [5:0] b_word;
  logic [3:0] b_count;
  logic       b_take;
  logic       retire_now;
  logic       retire_write;

  fab_skid #(.WIDTH(6)) u_b_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (b_valid),
    .out_ready (1'b1),
    .out_data  (b_word)
  );

  assign b_take       = b_valid;
  assign retire_write = ~ret_empty & (ret_head.kind == RET_WRITE) & (b_count >= {2'd0, ret_head.bursts});
  assign retire_now   = retire_write | (~ret_empty & (ret_head.kind != RET_WRITE));
  assign ret_pop      = retire_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_count <= '0;
    end else begin
      b_count <= b_count + {3'd0, b_take} - (retire_write ? {2'd0, ret_head.bursts} : 4'd0);
    end
  end

  // Count the retire entries, and those held while the link is down
  // Messages among the held entries are not applied, since their requester lost its INTx state with the link.
  logic [3:0] ret_level;
  logic [3:0] ret_level_next;
  logic [3:0] ret_lost_left;

  assign ret_level_next = ret_level + {3'd0, ret_push} - {3'd0, ret_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_level     <= '0;
      ret_lost_left <= '0;
    end else begin
      ret_level <= ret_level_next;
      if (!link_up) begin
        ret_lost_left <= ret_level_next;
      end else if (ret_pop && ret_lost_left != 4'd0) begin
        ret_lost_left <= ret_lost_left - 4'd1;
      end
    end
  end

  // Count retirements unless the entry predates a link-side reset
  // The count crosses as a Gray code, so it is reset with the queue ends and holds through a fabric reset
  // until the link side has reset its copy.
  always_ff @(posedge clk) begin
    if (!q_rst_n) begin
      posted_retired <= '0;
    end else if (retire_now && !ret_stale) begin
      posted_retired <= posted_retired + 1'b1;
    end
  end

  // Apply messages, unless the entry predates a link-side reset
  // INTx lines fall with the link, and messages received before the fall leave them alone.
  logic intx_open;

  assign intx_open = link_up & (ret_lost_left == 4'd0);

  always_ff @(posedge clk) begin
    if (!link_ok) begin
      irq_intx       <= '0;
      msg_valid      <= 1'b0;
      msg_severity   <= 2'd0;
      msg_source     <= '0;
    end else begin
      msg_valid <= 1'b0;
      if (!link_up) begin
        irq_intx <= '0;
      end
      if (retire_now && !ret_stale) begin
        if (ret_head.kind == RET_MSG) begin
          case (ret_head.code)
            8'h20, 8'h21, 8'h22, 8'h23: irq_intx[ret_head.code[1:0]] <= intx_open;
            8'h24, 8'h25, 8'h26, 8'h27: irq_intx[ret_head.code[1:0]] <= 1'b0;
            8'h30: begin
              msg_valid    <= 1'b1;
              msg_severity <= 2'd0;
              msg_source   <= ret_head.source;
            end
            8'h31: begin
              msg_valid    <= 1'b1;
              msg_severity <= 2'd1;
              msg_source   <= ret_head.source;
            end
            8'h33: begin
              msg_valid    <= 1'b1;
              msg_severity <= 2'd2;
              msg_source   <= ret_head.source;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

  // Device reads

  logic [127:0] nh;
  logic         nh_dbe;
  logic         nh_is_read;
  logic [63:0]  nh_addr;
  logic [10:0]  nh_len;
  logic [8:0]   nh_lines;
  logic [8:0]   nh_room;
  logic         nh_split;
  logic [8:0]   nh_lines_first;
  logic         ar_in_valid;
  logic         ar_in_ready;
  logic [71:0]  ar_in_data;
  logic [71:0]  ar_out_data;
  logic         second_ar;
  logic [63:0]  second_ar_addr;
  logic [7:0]   second_ar_len;
  logic         req_in_ready;
  logic [59:0]  req_out_data;
  logic         burst_full;
  logic         burst_empty;
  logic         burst_final;
  logic         burst_stale;
  logic         burst_pop;

  assign nh         = rxnp_hdr;
  assign nh_dbe     = rxnp_hdr_dbe;
  assign nh_is_read = (nh[31:29] == 3'b000 || nh[31:29] == 3'b001) && (nh[28:24] == 5'b00000);
  assign nh_addr    = nh[29] ? {nh[95:64], nh[127:98], 2'b00} : {32'd0, nh[95:66], 2'b00};
  assign nh_len     = (nh[9:0] == 10'd0) ? 11'd1024 : {1'b0, nh[9:0]};
  assign nh_lines   = 9'((13'(nh_addr[3:2]) + 13'(nh_len) + 13'd3) >> 2);
  assign nh_room    = 9'd256 - {1'b0, nh_addr[11:4]};
  assign nh_split   = nh_lines > nh_room;
  assign nh_lines_first = nh_split ? nh_room : nh_lines;

  typedef struct packed {
    logic        lost;
    logic        dbe;
    logic        is_read;
    logic [63:0] addr;
    logic [8:0]  lines;
    logic [8:0]  lines_first;
    logic        split;
    logic [59:0] context_word;
  } nhdr_t;

  logic  nd_valid;
  nhdr_t nd;
  logic  nd_pop;
  logic  nd_go;

  assign rxnp_hdr_ready = link_ok & (~nd_valid | nd_pop);

  always_ff @(posedge clk) begin
    if (!link_ok) begin
      nd_valid <= 1'b0;
    end else if (rxnp_hdr_ready) begin
      nd_valid <= rxnp_hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rxnp_hdr_ready) begin
      nd <= '{lost:         rxnp_hdr_lost,
              dbe:          nh_dbe,
              is_read:      nh_is_read,
              addr:         nh_addr,
              lines:        nh_lines,
              lines_first:  nh_lines_first,
              split:        nh_split,
              context_word: {nh[63:48], nh[47:40], nh[22:20], nh[18], nh[13:12], nh_addr[11:2], 2'b00,
                             nh[9:0], nh[35:32], nh[39:36]}};
    end
  end

  // Drop a read that waits here while the link is down, since its requester lost it with the link
  logic nd_lost;
  logic nd_issue;

  always_ff @(posedge clk) begin
    nd_lost <= ~link_up | (nd_lost & ~rxnp_hdr_ready);
  end

  // A read goes out as its context and one or two bursts
  // Let a read leave only once no AR waits on m_axi, so that it never waits behind a held AR where a
  // link-down can no longer drop it.
  assign nd_issue = nd.is_read & ~nd.dbe & ~nd_lost & ~nd.lost;
  assign nd_go    = nd_valid & ~second_ar
                  & (~nd_issue | (ar_in_ready & ~m_axi_arvalid & req_in_ready & ~burst_full));
  assign nd_pop   = (nd_go & ~(nd_issue & nd.split)) | (second_ar & ar_in_ready & ~burst_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_ar <= 1'b0;
    end else if (second_ar) begin
      if (ar_in_ready && !burst_full) begin
        second_ar <= 1'b0;
      end
    end else if (nd_go && nd_issue && nd.split) begin
      second_ar <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (nd_go) begin
      second_ar_addr <= {nd.addr[63:12] + 52'd1, 12'h000};
      second_ar_len  <= 8'(nd.lines - nd.lines_first - 9'd1);
    end
  end

  assign ar_in_valid = (second_ar & ~burst_full) | (nd_go & nd_issue);
  assign ar_in_data  = second_ar ? {second_ar_addr, second_ar_len}
                                 : {nd.addr[63:4], 4'h0, 8'(nd.lines_first - 9'd1)};

  fab_skid #(.WIDTH(72)) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ar_in_valid),
    .in_ready  (ar_in_ready),
    .in_data   (ar_in_data),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_out_data)
  );

  assign m_axi_araddr  = ar_out_data[71:8];
  assign m_axi_arlen   = ar_out_data[7:0];
  assign m_axi_arid    = 4'd0;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock  = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b010;

  // Burst order, with the final burst of each read marked
  fab_fifo #(.WIDTH(1), .DEPTH(8)) u_burst_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ar_in_valid & ar_in_ready),
    .push_data (second_ar | ~nd.split),
    .pop       (burst_pop),
    .mark_all  (~tl_rst_fab_n),
    .empty     (burst_empty),
    .full      (burst_full),
    .head_data (burst_final),
    .head_mark (burst_stale)
  );

  // Mark every burst issued before a link-down, in step with the burst order
  // Their data still goes to the completion builder, which holds the contexts and drops the completions.
  logic burst_lost;

  fab_fifo #(.WIDTH(1), .DEPTH(8)) u_lost_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (ar_in_valid & ar_in_ready),
    .push_data (1'b0),
    .pop       (burst_pop),
    .mark_all  (~link_up),
    .empty     (),
    .full      (),
    .head_data (),
    .head_mark (burst_lost)
  );

  fab_skid #(.WIDTH(60)) u_req_skid (
    .clk       (clk),
    .rst_n     (link_ok),
    .in_valid  (nd_go & nd_issue),
    .in_ready  (req_in_ready),
    .in_data   (nd.context_word),
    .out_valid (dcpl_req_valid),
    .out_ready (dcpl_req_ready),
    .out_data  (req_out_data)
  );

  assign {dcpl_requester_id, dcpl_tag, dcpl_tc, dcpl_attr, dcpl_addr, dcpl_len_dw,
          dcpl_first_be, dcpl_last_be} = req_out_data;

  // Read data to the completion builder; data of a read begun before a link-side reset is dropped
  logic         r_valid;
  logic         r_ready;
  logic [134:0] r_word;
  logic         r_last;

  fab_skid #(.WIDTH(135)) u_r_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid, m_axi_rresp, m_axi_rlast, m_axi_rdata}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  (r_word)
  );

  assign r_last    = r_word[128];
  assign r_ready   = ~burst_empty & (burst_stale | (dcpl_data_ready & link_ok));
  assign burst_pop = r_valid & r_ready & r_last;

  assign dcpl_data_valid = r_valid & ~burst_empty & ~burst_stale & link_ok;
  assign dcpl_data       = r_word[127:0];
  assign dcpl_data_last  = r_last & burst_final;
  assign dcpl_data_err   = r_word[130];
  assign dcpl_data_drop  = burst_lost;

  assign ev_internal = (ph_go & pd.dbe) | (nd_go & nd.dbe)
                     | (rxp_row_valid & rxp_row_ready & rxp_row_dbe);

endmodule
