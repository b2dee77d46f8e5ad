// Fabric bridge
module fab_bridge #(
  parameter int CPU_QUEUE_DEPTH = 4
) (
  // Clocks and resets
  input  logic         clk_fab,
  input  logic         clk_rx,
  input  logic         clk_tl_free,
  input  logic         fab_rst_n,
  input  logic         fab_own_rst_n,
  input  logic         tl_rst_fab_n,
  input  logic         tl_rst_fab_seen,
  output logic         write_open,
  input  logic         tl_own_rst_n,
  input  logic         fab_rst_tl_n,
  input  logic         fab_arst_n,
  input  logic         rx_clk_en,
  output logic         cplq_wake,

  // CPU slave
  input  logic [3:0]   s_axi_awid,
  input  logic [63:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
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
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [3:0]   s_axi_rid,
  output logic [127:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // DMA master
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

  // Interrupts
  output logic [3:0]   irq_intx,
  output logic         irq_err,

  // Receive queues, fabric ends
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

  // CPU-read completions from the receive path
  input  logic         cplq_wr_valid,
  output logic         cplq_wr_ready,
  input  logic [127:0] cplq_wr_data,
  input  logic [7:0]   cplq_wr_tag,
  input  logic [2:0]   cplq_wr_status,
  input  logic         cplq_wr_poisoned,
  input  logic         cplq_wr_first,
  input  logic         cplq_wr_last,
  input  logic [3:0]   cplq_wr_dw_count,
  input  logic [6:0]   cplq_wr_length,
  input  logic [7:0]   cplq_wr_posted_tag,
  input  logic         cplq_wr_ordered,
  output logic         cpl_pend_valid,
  output logic [7:0]   cpl_pend_seq,
  output logic [7:0]   cpl_pend_tag,
  output logic         cpl_pend_ordered,
  input  logic [7:0]   rel_cpl_count,
  input  logic [7:0]   tag_sent,

  // Requests to the transmit path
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

  // Settings, injection and events
  output logic         cfg_mps_256,
  output logic         cfg_rcb_128,
  output logic         cfg_bme,
  output logic [2:0]   inj_queue,
  output logic         inj_double,
  output logic [7:0]   inj_first,
  output logic [7:0]   inj_second,
  output logic         inj_ecc_fab,
  output logic         inj_ecc_toggle,
  input  logic         inj_ecc_toggle_tl,
  output logic         inj_lockstep_toggle,
  input  logic [1:0]   link_state,
  input  logic [7:0]   tl_events,
  input  logic [7:0]   fab_events
);

  // Handshake outputs before the reset gate
  logic s_awready;
  logic s_wready;
  logic s_bvalid;
  logic s_arready;
  logic s_rvalid;
  logic m_awvalid;
  logic m_wvalid;
  logic m_bready;
  logic m_arvalid;
  logic m_rready;
  logic p_hdr_ready;
  logic p_row_ready;
  logic np_hdr_ready;
  logic mmio_out_valid;
  logic npreq_out_valid;
  logic dcpl_req_out_valid;
  logic dcpl_data_out_valid;

  // Register access
  logic        acc_valid;
  logic        acc_write;
  logic        acc_config;
  logic [11:2] acc_addr;
  logic [3:0]  acc_be;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;

  // Settings
  logic        cfg_mse;
  logic [7:0]  sec_bus;
  logic [7:0]  sub_bus;
  logic [63:0] mem_base;
  logic [63:0] mem_limit;
  logic [63:0] pf_base;
  logic [63:0] pf_limit;
  logic [15:0] cpl_timeout;

  // Completion queue, fabric side
  logic         resv_valid;
  logic [2:0]   resv_tag;
  logic [3:0]   resv_beats;
  logic [5:0]   resv_dw;
  logic [7:0]   expire_mask;
  logic [7:0]   want_mask;
  logic         expire_timer;
  logic [7:0]   tag_hold;
  logic [3:0]   free_beats;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [2:0]   cpl_tag;
  logic [127:0] cpl_data;
  logic [2:0]   cpl_dw_count;
  logic         cpl_err;
  logic         cpl_end;
  logic         cpl_fail;
  logic         cpl_lost;
  logic         tag_idle_valid;
  logic [2:0]   tag_idle_tag;

  // Events and messages
  logic         ev_cpl_timeout;
  logic         ev_single;
  logic         ev_double;
  logic         ev_unexpected;
  logic         ev_ur;
  logic         ev_ca;
  logic         ev_internal;
  logic         msg_valid;
  logic [1:0]   msg_severity;
  logic [15:0]  msg_source;

  axi_slave #(
    .CPU_QUEUE_DEPTH (CPU_QUEUE_DEPTH)
  ) u_axi_slave (
    .clk            (clk_fab),
    .rst_n          (fab_rst_n),
    .tl_rst_fab_n   (tl_rst_fab_n),
    .tl_rst_fab_seen (tl_rst_fab_seen),
    .link_state     (link_state),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_rvalid),
    .s_axi_rready   (s_axi_rready),
    .mmio_valid     (mmio_out_valid),
    .mmio_ready     (mmio_ready),
    .mmio_addr      (mmio_addr),
    .mmio_be        (mmio_be),
    .mmio_data      (mmio_data),
    .npreq_valid    (npreq_out_valid),
    .npreq_ready    (npreq_ready),
    .npreq_kind     (npreq_kind),
    .npreq_addr     (npreq_addr),
    .npreq_len_dw   (npreq_len_dw),
    .npreq_first_be (npreq_first_be),
    .npreq_last_be  (npreq_last_be),
    .npreq_tag      (npreq_tag),
    .npreq_data     (npreq_data),
    .np_left_count  (np_left_count),
    .np_left_sent   (np_left_sent),
    .tag_cancel     (tag_cancel),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_config     (acc_config),
    .acc_addr       (acc_addr),
    .acc_be         (acc_be),
    .acc_wdata      (acc_wdata),
    .acc_rdata      (acc_rdata),
    .cfg_mse        (cfg_mse),
    .sec_bus        (sec_bus),
    .sub_bus        (sub_bus),
    .mem_base       (mem_base),
    .mem_limit      (mem_limit),
    .pf_base        (pf_base),
    .pf_limit       (pf_limit),
    .cpl_timeout    (cpl_timeout),
    .resv_valid     (resv_valid),
    .resv_tag       (resv_tag),
    .resv_beats     (resv_beats),
    .resv_dw        (resv_dw),
    .expire_mask    (expire_mask),
    .want_mask      (want_mask),
    .expire_timer   (expire_timer),
    .tag_hold       (tag_hold),
    .free_beats     (free_beats),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_tag        (cpl_tag),
    .cpl_data       (cpl_data),
    .cpl_dw_count   (cpl_dw_count),
    .cpl_err        (cpl_err),
    .cpl_end        (cpl_end),
    .cpl_fail       (cpl_fail),
    .tag_idle_valid (tag_idle_valid),
    .tag_idle_tag   (tag_idle_tag),
    .cpl_lost       (cpl_lost),
    .ev_cpl_timeout (ev_cpl_timeout)
  );

  cpu_cpl_queue #(
    .CPU_QUEUE_DEPTH (CPU_QUEUE_DEPTH)
  ) u_cpu_cpl_queue (
    .clk_rx             (clk_rx),
    .clk_tl_free        (clk_tl_free),
    .tl_rst_n           (tl_own_rst_n),
    .fab_rst_tl_n       (fab_rst_tl_n),
    .rx_clk_en          (rx_clk_en),
    .cplq_wake          (cplq_wake),
    .cplq_wr_valid      (cplq_wr_valid),
    .cplq_wr_ready      (cplq_wr_ready),
    .cplq_wr_data       (cplq_wr_data),
    .cplq_wr_tag        (cplq_wr_tag),
    .cplq_wr_status     (cplq_wr_status),
    .cplq_wr_poisoned   (cplq_wr_poisoned),
    .cplq_wr_first      (cplq_wr_first),
    .cplq_wr_last       (cplq_wr_last),
    .cplq_wr_dw_count   (cplq_wr_dw_count),
    .cplq_wr_length     (cplq_wr_length),
    .cplq_wr_posted_tag (cplq_wr_posted_tag),
    .cplq_wr_ordered    (cplq_wr_ordered),
    .cpl_pend_valid     (cpl_pend_valid),
    .cpl_pend_seq       (cpl_pend_seq),
    .cpl_pend_tag       (cpl_pend_tag),
    .cpl_pend_ordered   (cpl_pend_ordered),
    .rel_cpl_count      (rel_cpl_count),
    .tag_sent           (tag_sent),
    .inj_queue          (inj_queue),
    .inj_double         (inj_double),
    .inj_first          (inj_first),
    .inj_second         (inj_second),
    .inj_toggle_tl      (inj_ecc_toggle_tl),
    .clk_fab            (clk_fab),
    .fab_rst_n          (fab_own_rst_n),
    .tl_rst_fab_n       (tl_rst_fab_n),
    .resv_valid         (resv_valid),
    .resv_tag           (resv_tag),
    .resv_beats         (resv_beats),
    .resv_dw            (resv_dw),
    .expire_mask        (expire_mask),
    .want_mask          (want_mask),
    .expire_timer       (expire_timer),
    .tag_hold           (tag_hold),
    .free_beats         (free_beats),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_tag            (cpl_tag),
    .cpl_data           (cpl_data),
    .cpl_dw_count       (cpl_dw_count),
    .cpl_err            (cpl_err),
    .cpl_end            (cpl_end),
    .cpl_fail           (cpl_fail),
    .cpl_lost           (cpl_lost),
    .tag_idle_valid     (tag_idle_valid),
    .tag_idle_tag       (tag_idle_tag),
    .ev_single          (ev_single),
    .ev_double          (ev_double),
    .ev_unexpected      (ev_unexpected),
    .ev_ur              (ev_ur),
    .ev_ca              (ev_ca)
  );

  axi_master u_axi_master (
    .clk               (clk_fab),
    .rst_n             (fab_rst_n),
    .q_rst_n           (fab_own_rst_n & tl_rst_fab_n),
    .tl_rst_fab_n      (tl_rst_fab_n),
    .tl_rst_fab_seen   (tl_rst_fab_seen),
    .link_up           (link_state[0]),
    .write_open        (write_open),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awlock      (m_axi_awlock),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awvalid     (m_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arlock      (m_axi_arlock),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arvalid     (m_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_rready),
    .rxp_hdr_valid     (rxp_hdr_valid),
    .rxp_hdr_ready     (p_hdr_ready),
    .rxp_hdr           (rxp_hdr),
    .rxp_hdr_dbe       (rxp_hdr_dbe),
    .rxp_hdr_lost      (rxp_hdr_lost),
    .rxp_row_valid     (rxp_row_valid),
    .rxp_row_ready     (p_row_ready),
    .rxp_row_data      (rxp_row_data),
    .rxp_row_last      (rxp_row_last),
    .rxp_row_dbe       (rxp_row_dbe),
    .rxnp_hdr_valid    (rxnp_hdr_valid),
    .rxnp_hdr_ready    (np_hdr_ready),
    .rxnp_hdr          (rxnp_hdr),
    .rxnp_hdr_dbe      (rxnp_hdr_dbe),
    .rxnp_hdr_lost     (rxnp_hdr_lost),
    .posted_retired    (posted_retired),
    .dcpl_req_valid    (dcpl_req_out_valid),
    .dcpl_req_ready    (dcpl_req_ready),
    .dcpl_requester_id (dcpl_requester_id),
    .dcpl_tag          (dcpl_tag),
    .dcpl_tc           (dcpl_tc),
    .dcpl_attr         (dcpl_attr),
    .dcpl_addr         (dcpl_addr),
    .dcpl_len_dw       (dcpl_len_dw),
    .dcpl_first_be     (dcpl_first_be),
    .dcpl_last_be      (dcpl_last_be),
    .dcpl_data_valid   (dcpl_data_out_valid),
    .dcpl_data_ready   (dcpl_data_ready),
    .dcpl_data         (dcpl_data),
    .dcpl_data_last    (dcpl_data_last),
    .dcpl_data_err     (dcpl_data_err),
    .dcpl_data_drop    (dcpl_data_drop),
    .irq_intx          (irq_intx),
    .msg_valid         (msg_valid),
    .msg_severity      (msg_severity),
    .msg_source        (msg_source),
    .ev_internal       (ev_internal)
  );

  cfg_space u_cfg_space (
    .clk                 (clk_fab),
    .rst_n               (fab_rst_n),
    .tl_rst_fab_n        (tl_rst_fab_n),
    .tl_rst_fab_seen     (tl_rst_fab_seen),
    .acc_valid           (acc_valid),
    .acc_write           (acc_write),
    .acc_config          (acc_config),
    .acc_addr            (acc_addr),
    .acc_be              (acc_be),
    .acc_wdata           (acc_wdata),
    .acc_rdata           (acc_rdata),
    .link_state          (link_state),
    .tl_events           (tl_events),
    .fab_events          (fab_events),
    .ev_cpl_timeout      (ev_cpl_timeout),
    .ev_unexpected       (ev_unexpected),
    .ev_ecc_single       (ev_single),
    .ev_ecc_double       (ev_double),
    .ev_internal         (ev_internal),
    .ev_ur_cpl           (ev_ur),
    .ev_ca_cpl           (ev_ca),
    .msg_valid           (msg_valid),
    .msg_severity        (msg_severity),
    .msg_source          (msg_source),
    .cfg_mse             (cfg_mse),
    .cfg_bme             (cfg_bme),
    .cfg_mps_256         (cfg_mps_256),
    .cfg_rcb_128         (cfg_rcb_128),
    .sec_bus             (sec_bus),
    .sub_bus             (sub_bus),
    .mem_base            (mem_base),
    .mem_limit           (mem_limit),
    .pf_base             (pf_base),
    .pf_limit            (pf_limit),
    .cpl_timeout         (cpl_timeout),
    .inj_queue           (inj_queue),
    .inj_double          (inj_double),
    .inj_first           (inj_first),
    .inj_second          (inj_second),
    .inj_ecc_fab         (inj_ecc_fab),
    .inj_ecc_toggle      (inj_ecc_toggle),
    .inj_lockstep_toggle (inj_lockstep_toggle),
    .irq_err             (irq_err)
  );

  // Gate the port handshakes with the asynchronously asserted reset
  assign s_axi_awready   = s_awready & fab_arst_n;
  assign s_axi_wready    = s_wready & fab_arst_n;
  assign s_axi_bvalid    = s_bvalid & fab_arst_n;
  assign s_axi_arready   = s_arready & fab_arst_n;
  assign s_axi_rvalid    = s_rvalid & fab_arst_n;
  assign m_axi_awvalid   = m_awvalid & fab_arst_n;
  assign m_axi_wvalid    = m_wvalid & fab_arst_n;
  assign m_axi_bready    = m_bready & fab_arst_n;
  assign m_axi_arvalid   = m_arvalid & fab_arst_n;
  assign m_axi_rready    = m_rready & fab_arst_n;

  // Leave the internal handshakes ungated. Their queue ends are reset through the reset handshake, and the raw
  // reset would otherwise reach their state.
  assign rxp_hdr_ready   = p_hdr_ready;
  assign rxp_row_ready   = p_row_ready;
  assign rxnp_hdr_ready  = np_hdr_ready;
  assign mmio_valid      = mmio_out_valid;
  assign npreq_valid     = npreq_out_valid;
  assign dcpl_req_valid  = dcpl_req_out_valid;
  assign dcpl_data_valid = dcpl_data_out_valid;

endmodule
