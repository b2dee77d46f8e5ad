// Natron-TL transaction layer top
module natron_tl #(
  parameter int CPU_QUEUE_DEPTH = 2
) (
  // Clocks, resets and test
  input  logic         tl_clk,
  input  logic         tl_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Receive TLPs from the data link layer
  input  logic         dl_rx_valid,
  output logic         dl_rx_ready,
  input  logic [127:0] dl_rx_data,
  input  logic         dl_rx_sop,
  input  logic         dl_rx_eop,
  input  logic [3:0]   dl_rx_keep,

  // Transmit TLPs to the data link layer
  output logic         dl_tx_valid,
  input  logic         dl_tx_ready,
  output logic [127:0] dl_tx_data,
  output logic         dl_tx_sop,
  output logic         dl_tx_eop,
  output logic [3:0]   dl_tx_keep,

  // Flow control
  input  logic         dl_fc_valid,
  input  logic [1:0]   dl_fc_type,
  input  logic [7:0]   dl_fc_hdr,
  input  logic [11:0]  dl_fc_data,
  input  logic         dl_link_up,
  output logic [7:0]   dl_rxfc_ph,
  output logic [11:0]  dl_rxfc_pd,
  output logic [7:0]   dl_rxfc_nph,
  output logic [11:0]  dl_rxfc_npd,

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
  output logic         irq_err
);

  import natron_pkg::*;

  // Clock selection
  logic tl_clk_root;
  logic fab_clk_root;

  natron_clk_mux u_tl_clk_mux (
    .clk_func (tl_clk),
    .clk_scan (scan_clk),
    .sel_scan (scan_mode),
    .clk_out  (tl_clk_root)
  );

  natron_clk_mux u_fab_clk_mux (
    .clk_func (fab_clk),
    .clk_scan (scan_clk),
    .sel_scan (scan_mode),
    .clk_out  (fab_clk_root)
  );

  // Reset synchronizers, one per domain
  logic tl_arst_n;
  logic fab_arst_n;
  logic tl_rst_sync_n;
  logic fab_rst_sync_n;
  logic clk_tl_free;

  assign tl_arst_n  = tl_rst_n | scan_mode;
  assign fab_arst_n = fab_rst_n | scan_mode;

  natron_rst_sync u_tl_rst_sync (
    .clk       (clk_tl_free),
    .arst_n    (tl_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (tl_rst_sync_n)
  );

  natron_rst_sync u_fab_rst_sync (
    .clk       (fab_clk_root),
    .arst_n    (fab_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (fab_rst_sync_n)
  );

  // Reset handshakes into the far domain
  // A domain stays closed from its reset until its own queue ends have been reset after the far ends and the
  // far domain has released them. The far domain applies the reset only after the TLP on dl_tx, or the write
  // bursts already issued on m_axi, are finished.
  logic tl_logic_rst_n;
  logic tl_own_rst_n;
  logic fab_logic_rst_n;
  logic fab_own_rst_n;
  logic fab_rst_tl_n;
  logic fab_rst_tl_seen;
  logic tl_rst_fab_n;
  logic tl_rst_fab_seen;
  logic tx_tlp_open;
  logic fab_write_open;

  natron_rst_bridge u_tl_rst_bridge (
    .src_clk         (clk_tl_free),
    .src_rst_n       (tl_rst_sync_n),
    .scan_mode       (scan_mode),
    .src_logic_rst_n (tl_logic_rst_n),
    .src_end_rst_n   (tl_own_rst_n),
    .dst_clk         (fab_clk_root),
    .dst_busy        (fab_write_open),
    .dst_hold        (tl_rst_fab_seen),
    .dst_rst_n       (tl_rst_fab_n)
  );

  natron_rst_bridge u_fab_rst_bridge (
    .src_clk         (fab_clk_root),
    .src_rst_n       (fab_rst_sync_n),
    .scan_mode       (scan_mode),
    .src_logic_rst_n (fab_logic_rst_n),
    .src_end_rst_n   (fab_own_rst_n),
    .dst_clk         (clk_tl_free),
    .dst_busy        (tx_tlp_open),
    .dst_hold        (fab_rst_tl_seen),
    .dst_rst_n       (fab_rst_tl_n)
  );

  // Reset each queue end from either side
  logic tl_q_rst_n;
  logic fab_q_rst_n;
  logic tx_start_hold;

  assign tl_q_rst_n  = tl_own_rst_n & fab_rst_tl_n;
  assign fab_q_rst_n = fab_own_rst_n & tl_rst_fab_n;

  // Start no TLP once the fabric reset is seen, nor while the link side is closed
  assign tx_start_hold = fab_rst_tl_seen | ~tl_logic_rst_n;

  // Link-side regional gates and the free branch
  logic tl_region_rst_n;
  logic clk_rx;
  logic clk_tx;
  logic clk_oce_p;
  logic clk_oce_s;
  logic rx_clk_en;
  logic tx_clk_en;
  logic oce_p_clk_en;
  logic oce_s_clk_en;
  logic rx_wake;
  logic cplq_wake;
  logic tx_wake;
  logic tx_commit_wake;
  logic oce_p_wake;
  logic oce_s_wake;

  // Open the gates from the first sight of the fabric reset, a cycle ahead of its application
  assign tl_region_rst_n = tl_logic_rst_n & ~fab_rst_tl_seen & fab_rst_tl_n;

  natron_clk_buf rb_free (
    .clk     (tl_clk_root),
    .clk_out (clk_tl_free)
  );

  natron_region_gate rg_rx (
    .clk_trunk (tl_clk_root),
    .clk_free  (clk_tl_free),
    .wake      (rx_wake | cplq_wake),
    .rst_n     (tl_region_rst_n),
    .test_en   (scan_en),
    .en_q      (rx_clk_en),
    .gclk      (clk_rx)
  );

  natron_region_gate rg_tx (
    .clk_trunk (tl_clk_root),
    .clk_free  (clk_tl_free),
    .wake      (tx_wake | tx_commit_wake),
    .rst_n     (tl_region_rst_n),
    .test_en   (scan_en),
    .en_q      (tx_clk_en),
    .gclk      (clk_tx)
  );

  natron_region_gate rg_oce_p (
    .clk_trunk (tl_clk_root),
    .clk_free  (clk_tl_free),
    .wake      (oce_p_wake),
    .rst_n     (tl_region_rst_n),
    .test_en   (scan_en),
    .en_q      (oce_p_clk_en),
    .gclk      (clk_oce_p)
  );

  natron_region_gate rg_oce_s (
    .clk_trunk (tl_clk_root),
    .clk_free  (clk_tl_free),
    .wake      (oce_s_wake),
    .rst_n     (tl_region_rst_n),
    .test_en   (scan_en),
    .en_q      (oce_s_clk_en),
    .gclk      (clk_oce_s)
  );

  // Internal buses between the subsystems
  tx_head_t [7:0] tx_heads;
  logic [31:0]    tx_head_seq;
  logic [1:0][7:0] tx_posted_marks;
  logic           commit_valid;
  logic [1:0]     commit_class;
  logic           commit_discard;

  logic           rx_np_pend_valid;
  logic [7:0]     rx_np_pend_seq;
  logic [7:0]     rx_np_pend_tag;
  logic           rx_np_pend_ordered;
  logic           rx_cpl_pend_valid;
  logic [7:0]     rx_cpl_pend_seq;
  logic [7:0]     rx_cpl_pend_tag;
  logic           rx_cpl_pend_ordered;
  logic [7:0]     rel_np_count;
  logic [7:0]     rel_cpl_count;
  logic [7:0]     rel_np_end;
  logic [7:0]     rel_cpl_end;

  logic [7:0]     rx_cr_ph;
  logic [11:0]    rx_cr_pd;
  logic [7:0]     rx_cr_nph;
  logic [11:0]    rx_cr_npd;
  logic [7:0]     rx_occ_ph;
  logic [11:0]    rx_occ_pd;
  logic [7:0]     rx_occ_nph;
  logic [11:0]    rx_occ_npd;

  logic [7:0]     posted_retired_fab;
  logic [7:0]     posted_retired_tl;
  logic           link_up_tl;
  logic           link_down_tl;
  logic           lockstep_err;

  logic           rxp_hdr_valid;
  logic           rxp_hdr_ready;
  logic [127:0]   rxp_hdr;
  logic           rxp_hdr_dbe;
  logic           rxp_hdr_lost;
  logic           rxp_row_valid;
  logic           rxp_row_ready;
  logic [127:0]   rxp_row_data;
  logic           rxp_row_last;
  logic           rxp_row_dbe;
  logic           rxnp_hdr_valid;
  logic           rxnp_hdr_ready;
  logic [127:0]   rxnp_hdr;
  logic           rxnp_hdr_dbe;
  logic           rxnp_hdr_lost;
  logic           rel_np_lost;

  logic           cplq_wr_valid;
  logic           cplq_wr_ready;
  logic [127:0]   cplq_wr_data;
  logic [7:0]     cplq_wr_tag;
  logic [2:0]     cplq_wr_status;
  logic           cplq_wr_poisoned;
  logic           cplq_wr_first;
  logic           cplq_wr_last;
  logic [3:0]     cplq_wr_dw_count;
  logic [6:0]     cplq_wr_length;
  logic [7:0]     cplq_wr_posted_tag;
  logic           cplq_wr_ordered;

  logic           urq_wr_valid;
  logic           urq_wr_ready;
  logic [95:0]    urq_wr_hdr;
  logic           ur_held;
  logic           ur_empty;
  logic [3:0]     rx_ur_npd;
  logic [3:0]     npd_freed;

  logic           mmio_valid;
  logic           mmio_ready;
  logic [63:0]    mmio_addr;
  logic [15:0]    mmio_be;
  logic [127:0]   mmio_data;

  logic           npreq_valid;
  logic           npreq_ready;
  logic [2:0]     npreq_kind;
  logic [63:0]    npreq_addr;
  logic [9:0]     npreq_len_dw;
  logic [3:0]     npreq_first_be;
  logic [3:0]     npreq_last_be;
  logic [7:0]     npreq_tag;
  logic [31:0]    npreq_data;
  logic [3:0]     np_left_count;
  logic [7:0]     np_left_sent;
  logic [7:0]     np_open;
  logic [7:0]     tag_cancel;

  logic           dcpl_req_valid;
  logic           dcpl_req_ready;
  logic [15:0]    dcpl_requester_id;
  logic [7:0]     dcpl_tag;
  logic [2:0]     dcpl_tc;
  logic [2:0]     dcpl_attr;
  logic [11:0]    dcpl_addr;
  logic [9:0]     dcpl_len_dw;
  logic [3:0]     dcpl_first_be;
  logic [3:0]     dcpl_last_be;
  logic           dcpl_data_valid;
  logic           dcpl_data_ready;
  logic [127:0]   dcpl_data;
  logic           dcpl_data_last;
  logic           dcpl_data_err;
  logic           dcpl_data_drop;

  logic           cfg_mps_256;
  logic           cfg_rcb_128;
  logic           cfg_bme;
  logic [1:0]     cfg_tl;
  logic [2:0]     inj_queue;
  logic           inj_double;
  logic [7:0]     inj_first;
  logic [7:0]     inj_second;
  logic           inj_ecc_fab;
  logic           inj_ecc_toggle_fab;
  logic           inj_ecc_toggle_tl;
  logic           inj_lockstep_toggle_fab;
  logic           inj_lockstep_toggle_tl;
  logic [1:0]     link_state_fab;

  logic [7:0]     rx_events;
  logic [7:0]     tx_events;
  logic [7:0]     engine_events;
  logic [3:0]     rx_fab_events;
  logic [3:0]     tx_fab_events;
  logic [7:0]     rx_events_fab;
  logic [7:0]     tx_events_fab;
  logic [7:0]     engine_events_fab;

  // Receive path: checker, receive queues and their fabric ends
  rx_path u_rx_path (
    .clk_rx              (clk_rx),
    .clk_tl_free         (clk_tl_free),
    .clk_fab             (fab_clk_root),
    .tl_rst_n            (tl_logic_rst_n),
    .tl_own_rst_n        (tl_own_rst_n),
    .fab_own_rst_n       (fab_own_rst_n),
    .fab_rst_tl_n        (fab_rst_tl_n),
    .tl_rst_fab_n        (tl_rst_fab_n),
    .tl_arst_n           (tl_arst_n),
    .rx_clk_en           (rx_clk_en),
    .rx_wake             (rx_wake),
    .dl_rx_valid         (dl_rx_valid),
    .dl_rx_ready         (dl_rx_ready),
    .dl_rx_data          (dl_rx_data),
    .dl_rx_sop           (dl_rx_sop),
    .dl_rx_eop           (dl_rx_eop),
    .dl_rx_keep          (dl_rx_keep),
    .link_up             (link_up_tl),
    .cfg_mps_256         (cfg_tl[0]),
    .cfg_bme             (cfg_tl[1]),
    .inj_queue           (inj_queue),
    .inj_double          (inj_double),
    .inj_first           (inj_first),
    .inj_second          (inj_second),
    .inj_toggle          (inj_ecc_toggle_tl),
    .rx_cr_ph            (rx_cr_ph),
    .rx_cr_pd            (rx_cr_pd),
    .rx_cr_nph           (rx_cr_nph),
    .rx_cr_npd           (rx_cr_npd),
    .rx_occ_ph           (rx_occ_ph),
    .rx_occ_pd           (rx_occ_pd),
    .rx_occ_nph          (rx_occ_nph),
    .rx_occ_npd          (rx_occ_npd),
    .np_pend_valid       (rx_np_pend_valid),
    .np_pend_seq         (rx_np_pend_seq),
    .np_pend_tag         (rx_np_pend_tag),
    .np_pend_ordered     (rx_np_pend_ordered),
    .rel_np_count        (rel_np_end),
    .cplq_wr_valid       (cplq_wr_valid),
    .cplq_wr_ready       (cplq_wr_ready),
    .cplq_wr_data        (cplq_wr_data),
    .cplq_wr_tag         (cplq_wr_tag),
    .cplq_wr_status      (cplq_wr_status),
    .cplq_wr_poisoned    (cplq_wr_poisoned),
    .cplq_wr_first       (cplq_wr_first),
    .cplq_wr_last        (cplq_wr_last),
    .cplq_wr_dw_count    (cplq_wr_dw_count),
    .cplq_wr_length      (cplq_wr_length),
    .cplq_wr_posted_tag  (cplq_wr_posted_tag),
    .cplq_wr_ordered     (cplq_wr_ordered),
    .urq_wr_valid        (urq_wr_valid),
    .urq_wr_ready        (urq_wr_ready),
    .urq_wr_hdr          (urq_wr_hdr),
    .ur_held             (ur_held),
    .rx_ur_npd           (rx_ur_npd),
    .npd_freed           (npd_freed),
    .rxp_hdr_valid       (rxp_hdr_valid),
    .rxp_hdr_ready       (rxp_hdr_ready),
    .rxp_hdr             (rxp_hdr),
    .rxp_hdr_dbe         (rxp_hdr_dbe),
    .rxp_hdr_lost        (rxp_hdr_lost),
    .rxp_row_valid       (rxp_row_valid),
    .rxp_row_ready       (rxp_row_ready),
    .rxp_row_data        (rxp_row_data),
    .rxp_row_last        (rxp_row_last),
    .rxp_row_dbe         (rxp_row_dbe),
    .rxnp_hdr_valid      (rxnp_hdr_valid),
    .rxnp_hdr_ready      (rxnp_hdr_ready),
    .rxnp_hdr            (rxnp_hdr),
    .rxnp_hdr_dbe        (rxnp_hdr_dbe),
    .rxnp_hdr_lost       (rxnp_hdr_lost),
    .rel_np_lost         (rel_np_lost),
    .link_up_fab         (link_state_fab[0]),
    .events_tl           (rx_events),
    .events_fab          (rx_fab_events)
  );

  // Transmit path: header builder, transmit queues and framer
  tx_path #(
    .CPU_QUEUE_DEPTH (CPU_QUEUE_DEPTH)
  ) u_tx_path (
    .clk_tx              (clk_tx),
    .clk_rx              (clk_rx),
    .clk_tl_free         (clk_tl_free),
    .clk_fab             (fab_clk_root),
    .tl_rst_n            (tl_logic_rst_n),
    .tl_own_rst_n        (tl_own_rst_n),
    .fab_own_rst_n       (fab_own_rst_n),
    .fab_rst_tl_n        (fab_rst_tl_n),
    .tl_rst_fab_n        (tl_rst_fab_n),
    .tl_arst_n           (tl_arst_n),
    .tx_clk_en           (tx_clk_en),
    .rx_clk_en           (rx_clk_en),
    .tx_wake             (tx_wake),
    .dl_tx_valid         (dl_tx_valid),
    .dl_tx_ready         (dl_tx_ready),
    .dl_tx_data          (dl_tx_data),
    .dl_tx_sop           (dl_tx_sop),
    .dl_tx_eop           (dl_tx_eop),
    .dl_tx_keep          (dl_tx_keep),
    .tx_heads            (tx_heads),
    .tx_head_seq         (tx_head_seq),
    .tx_posted_marks     (tx_posted_marks),
    .commit_valid        (commit_valid),
    .commit_class        (commit_class),
    .commit_discard      (commit_discard),
    .link_up             (link_up_tl),
    .link_down           (link_down_tl),
    .tx_start_hold       (tx_start_hold),
    .tx_tlp_open         (tx_tlp_open),
    .urq_wr_valid        (urq_wr_valid),
    .urq_wr_ready        (urq_wr_ready),
    .urq_wr_hdr          (urq_wr_hdr),
    .ur_empty            (ur_empty),
    .mmio_valid          (mmio_valid),
    .mmio_ready          (mmio_ready),
    .mmio_addr           (mmio_addr),
    .mmio_be             (mmio_be),
    .mmio_data           (mmio_data),
    .npreq_valid         (npreq_valid),
    .npreq_ready         (npreq_ready),
    .npreq_kind          (npreq_kind),
    .npreq_addr          (npreq_addr),
    .npreq_len_dw        (npreq_len_dw),
    .npreq_first_be      (npreq_first_be),
    .npreq_last_be       (npreq_last_be),
    .npreq_tag           (npreq_tag),
    .npreq_data          (npreq_data),
    .np_cancel_fab       (tag_cancel),
    .np_left_fab         (np_left_count),
    .np_left_sent        (np_left_sent),
    .np_open             (np_open),
    .dcpl_req_valid      (dcpl_req_valid),
    .dcpl_req_ready      (dcpl_req_ready),
    .dcpl_requester_id   (dcpl_requester_id),
    .dcpl_tag            (dcpl_tag),
    .dcpl_tc             (dcpl_tc),
    .dcpl_attr           (dcpl_attr),
    .dcpl_addr           (dcpl_addr),
    .dcpl_len_dw         (dcpl_len_dw),
    .dcpl_first_be       (dcpl_first_be),
    .dcpl_last_be        (dcpl_last_be),
    .dcpl_data_valid     (dcpl_data_valid),
    .dcpl_data_ready     (dcpl_data_ready),
    .dcpl_data           (dcpl_data),
    .dcpl_data_last      (dcpl_data_last),
    .dcpl_data_err       (dcpl_data_err),
    .dcpl_data_drop      (dcpl_data_drop),
    .cfg_mps_256         (cfg_mps_256),
    .cfg_rcb_128         (cfg_rcb_128),
    .inj_queue           (inj_queue),
    .inj_double          (inj_double),
    .inj_first           (inj_first),
    .inj_second          (inj_second),
    .inj_fab             (inj_ecc_fab),
    .inj_toggle_tl       (inj_ecc_toggle_tl),
    .events_tl           (tx_events),
    .events_fab          (tx_fab_events)
  );

  // Engine view of the link side while it is closed
  // The engine leaves reset with its synchronizer, so that it takes an InitFC sent right after tl_rst_n
  // rises. Until the link side opens, it sees a transmit queue reset, so it picks nothing, and empty receive
  // queues, so it advertises the capacities, whatever the held queue ends still count.
  logic        engine_fab_rst_n;
  logic [7:0]  engine_occ_ph;
  logic [11:0] engine_occ_pd;
  logic [7:0]  engine_occ_nph;
  logic [11:0] engine_occ_npd;
  logic [3:0]  engine_ur_npd;
  logic        engine_ur_idle;

  assign engine_fab_rst_n = fab_rst_tl_n & tl_logic_rst_n;
  assign engine_occ_ph    = rx_occ_ph & {8{tl_logic_rst_n}};
  assign engine_occ_pd    = rx_occ_pd & {12{tl_logic_rst_n}};
  assign engine_occ_nph   = rx_occ_nph & {8{tl_logic_rst_n}};
  assign engine_occ_npd   = rx_occ_npd & {12{tl_logic_rst_n}};
  assign engine_ur_npd    = rx_ur_npd & {4{tl_logic_rst_n}};
  assign engine_ur_idle   = ~ur_held & ur_empty & tl_logic_rst_n;

  // Hold the release counts that the tl queue ends see until those ends are reset
  // The engine's counts restart from 0 at tl_rst_n, which queue ends still holding their sequence numbers
  // would take as releases.
  logic       rel_hold;
  logic [7:0] rel_np_held;
  logic [7:0] rel_cpl_held;

  always_ff @(posedge clk_tl_free) begin
    rel_hold <= ~tl_logic_rst_n & tl_own_rst_n;
    if (!rel_hold) begin
      rel_np_held  <= rel_np_count;
      rel_cpl_held <= rel_cpl_count;
    end
  end

  assign rel_np_end  = rel_hold ? rel_np_held : rel_np_count;
  assign rel_cpl_end = rel_hold ? rel_cpl_held : rel_cpl_count;

  // Ordering and credit engines with their lockstep compare
  engine u_engine (
    .clk_oce_p           (clk_oce_p),
    .clk_oce_s           (clk_oce_s),
    .clk_tl_free         (clk_tl_free),
    .tl_rst_n            (tl_rst_sync_n),
    .fab_rst_tl_n        (engine_fab_rst_n),
    .tl_arst_n           (tl_arst_n),
    .oce_p_clk_en        (oce_p_clk_en),
    .oce_s_clk_en        (oce_s_clk_en),
    .tx_clk_en           (tx_clk_en),
    .oce_p_wake          (oce_p_wake),
    .oce_s_wake          (oce_s_wake),
    .dl_fc_valid         (dl_fc_valid),
    .dl_fc_type          (dl_fc_type),
    .dl_fc_hdr           (dl_fc_hdr),
    .dl_fc_data          (dl_fc_data),
    .dl_link_up          (dl_link_up),
    .dl_rxfc_ph          (dl_rxfc_ph),
    .dl_rxfc_pd          (dl_rxfc_pd),
    .dl_rxfc_nph         (dl_rxfc_nph),
    .dl_rxfc_npd         (dl_rxfc_npd),
    .tx_heads            (tx_heads),
    .tx_head_seq         (tx_head_seq),
    .tx_posted_marks     (tx_posted_marks),
    .commit_valid        (commit_valid),
    .commit_class        (commit_class),
    .commit_discard      (commit_discard),
    .tx_commit_wake      (tx_commit_wake),
    .rx_np_pend_valid    (rx_np_pend_valid),
    .rx_np_pend_seq      (rx_np_pend_seq),
    .rx_np_pend_tag      (rx_np_pend_tag),
    .rx_np_pend_ordered  (rx_np_pend_ordered),
    .rx_cpl_pend_valid   (rx_cpl_pend_valid),
    .rx_cpl_pend_seq     (rx_cpl_pend_seq),
    .rx_cpl_pend_tag     (rx_cpl_pend_tag),
    .rx_cpl_pend_ordered (rx_cpl_pend_ordered),
    .rel_np_count        (rel_np_count),
    .rel_cpl_count       (rel_cpl_count),
    .posted_retired      (posted_retired_tl),
    .rx_cr_ph            (rx_cr_ph),
    .rx_cr_pd            (rx_cr_pd),
    .rx_cr_nph           (rx_cr_nph),
    .rx_cr_npd           (rx_cr_npd),
    .rx_occ_ph           (engine_occ_ph),
    .rx_occ_pd           (engine_occ_pd),
    .rx_occ_nph          (engine_occ_nph),
    .rx_occ_npd          (engine_occ_npd),
    .rx_ur_npd           (engine_ur_npd),
    .ur_idle             (engine_ur_idle),
    .npd_freed           (npd_freed),
    .rel_np_lost         (rel_np_lost),
    .inj_toggle          (inj_lockstep_toggle_tl),
    .link_up             (link_up_tl),
    .link_down           (link_down_tl),
    .lockstep_err        (lockstep_err),
    .events              (engine_events)
  );

  // Fabric bridge: AXI slave and master, configuration space, CPU-read completions
  fab_bridge #(
    .CPU_QUEUE_DEPTH (CPU_QUEUE_DEPTH)
  ) u_fab_bridge (
    .clk_fab             (fab_clk_root),
    .clk_rx              (clk_rx),
    .clk_tl_free         (clk_tl_free),
    .fab_rst_n           (fab_logic_rst_n),
    .fab_own_rst_n       (fab_own_rst_n),
    .tl_rst_fab_n        (tl_rst_fab_n),
    .tl_rst_fab_seen     (tl_rst_fab_seen),
    .write_open          (fab_write_open),
    .tl_own_rst_n        (tl_own_rst_n),
    .fab_rst_tl_n        (fab_rst_tl_n),
    .fab_arst_n          (fab_arst_n),
    .rx_clk_en           (rx_clk_en),
    .cplq_wake           (cplq_wake),
    .s_axi_awid          (s_axi_awid),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awlen         (s_axi_awlen),
    .s_axi_awsize        (s_axi_awsize),
    .s_axi_awburst       (s_axi_awburst),
    .s_axi_awlock        (s_axi_awlock),
    .s_axi_awcache       (s_axi_awcache),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wlast         (s_axi_wlast),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bid           (s_axi_bid),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_arid          (s_axi_arid),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arlen         (s_axi_arlen),
    .s_axi_arsize        (s_axi_arsize),
    .s_axi_arburst       (s_axi_arburst),
    .s_axi_arlock        (s_axi_arlock),
    .s_axi_arcache       (s_axi_arcache),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rid           (s_axi_rid),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rlast         (s_axi_rlast),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .m_axi_awid          (m_axi_awid),
    .m_axi_awaddr        (m_axi_awaddr),
    .m_axi_awlen         (m_axi_awlen),
    .m_axi_awsize        (m_axi_awsize),
    .m_axi_awburst       (m_axi_awburst),
    .m_axi_awlock        (m_axi_awlock),
    .m_axi_awcache       (m_axi_awcache),
    .m_axi_awprot        (m_axi_awprot),
    .m_axi_awvalid       (m_axi_awvalid),
    .m_axi_awready       (m_axi_awready),
    .m_axi_wdata         (m_axi_wdata),
    .m_axi_wstrb         (m_axi_wstrb),
    .m_axi_wlast         (m_axi_wlast),
    .m_axi_wvalid        (m_axi_wvalid),
    .m_axi_wready        (m_axi_wready),
    .m_axi_bid           (m_axi_bid),
    .m_axi_bresp         (m_axi_bresp),
    .m_axi_bvalid        (m_axi_bvalid),
    .m_axi_bready        (m_axi_bready),
    .m_axi_arid          (m_axi_arid),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_arlock        (m_axi_arlock),
    .m_axi_arcache       (m_axi_arcache),
    .m_axi_arprot        (m_axi_arprot),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_rid           (m_axi_rid),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .irq_intx            (irq_intx),
    .irq_err             (irq_err),
    .rxp_hdr_valid       (rxp_hdr_valid),
    .rxp_hdr_ready       (rxp_hdr_ready),
    .rxp_hdr             (rxp_hdr),
    .rxp_hdr_dbe         (rxp_hdr_dbe),
    .rxp_hdr_lost        (rxp_hdr_lost),
    .rxp_row_valid       (rxp_row_valid),
    .rxp_row_ready       (rxp_row_ready),
    .rxp_row_data        (rxp_row_data),
    .rxp_row_last        (rxp_row_last),
    .rxp_row_dbe         (rxp_row_dbe),
    .rxnp_hdr_valid      (rxnp_hdr_valid),
    .rxnp_hdr_ready      (rxnp_hdr_ready),
    .rxnp_hdr            (rxnp_hdr),
    .rxnp_hdr_dbe        (rxnp_hdr_dbe),
    .rxnp_hdr_lost       (rxnp_hdr_lost),
    .posted_retired      (posted_retired_fab),
    .cplq_wr_valid       (cplq_wr_valid),
    .cplq_wr_ready       (cplq_wr_ready),
    .cplq_wr_data        (cplq_wr_data),
    .cplq_wr_tag         (cplq_wr_tag),
    .cplq_wr_status      (cplq_wr_status),
    .cplq_wr_poisoned    (cplq_wr_poisoned),
    .cplq_wr_first       (cplq_wr_first),
    .cplq_wr_last        (cplq_wr_last),
    .cplq_wr_dw_count    (cplq_wr_dw_count),
    .cplq_wr_length      (cplq_wr_length),
    .cplq_wr_posted_tag  (cplq_wr_posted_tag),
    .cplq_wr_ordered     (cplq_wr_ordered),
    .cpl_pend_valid      (rx_cpl_pend_valid),
    .cpl_pend_seq        (rx_cpl_pend_seq),
    .cpl_pend_tag        (rx_cpl_pend_tag),
    .cpl_pend_ordered    (rx_cpl_pend_ordered),
    .rel_cpl_count       (rel_cpl_end),
    .tag_sent            (np_open),
    .mmio_valid          (mmio_valid),
    .mmio_ready          (mmio_ready),
    .mmio_addr           (mmio_addr),
    .mmio_be             (mmio_be),
    .mmio_data           (mmio_data),
    .npreq_valid         (npreq_valid),
    .npreq_ready         (npreq_ready),
    .npreq_kind          (npreq_kind),
    .npreq_addr          (npreq_addr),
    .npreq_len_dw        (npreq_len_dw),
    .npreq_first_be      (npreq_first_be),
    .npreq_last_be       (npreq_last_be),
    .npreq_tag           (npreq_tag),
    .npreq_data          (npreq_data),
    .np_left_count       (np_left_count),
    .np_left_sent        (np_left_sent),
    .tag_cancel          (tag_cancel),
    .dcpl_req_valid      (dcpl_req_valid),
    .dcpl_req_ready      (dcpl_req_ready),
    .dcpl_requester_id   (dcpl_requester_id),
    .dcpl_tag            (dcpl_tag),
    .dcpl_tc             (dcpl_tc),
    .dcpl_attr           (dcpl_attr),
    .dcpl_addr           (dcpl_addr),
    .dcpl_len_dw         (dcpl_len_dw),
    .dcpl_first_be       (dcpl_first_be),
    .dcpl_last_be        (dcpl_last_be),
    .dcpl_data_valid     (dcpl_data_valid),
    .dcpl_data_ready     (dcpl_data_ready),
    .dcpl_data           (dcpl_data),
    .dcpl_data_last      (dcpl_data_last),
    .dcpl_data_err       (dcpl_data_err),
    .dcpl_data_drop      (dcpl_data_drop),
    .cfg_mps_256         (cfg_mps_256),
    .cfg_rcb_128         (cfg_rcb_128),
    .cfg_bme             (cfg_bme),
    .inj_queue           (inj_queue),
    .inj_double          (inj_double),
    .inj_first           (inj_first),
    .inj_second          (inj_second),
    .inj_ecc_fab         (inj_ecc_fab),
    .inj_ecc_toggle      (inj_ecc_toggle_fab),
    .inj_ecc_toggle_tl   (inj_ecc_toggle_tl),
    .inj_lockstep_toggle (inj_lockstep_toggle_fab),
    .link_state          (link_state_fab),
    .tl_events           (rx_events_fab | tx_events_fab | engine_events_fab),
    .fab_events          ({tx_fab_events, rx_fab_events})
  );

  // Posted retirements cross to the link side as a Gray count
  natron_gray_sync #(
    .WIDTH (8)
  ) u_retired_sync (
    .src_clk   (fab_clk_root),
    .src_rst_n (fab_q_rst_n),
    .src_count (posted_retired_fab),
    .dst_clk   (clk_tl_free),
    .dst_rst_n (tl_q_rst_n),
    .dst_count (posted_retired_tl)
  );

  // Quasi-static configuration and injection requests into the link side
  natron_sync #(
    .WIDTH (4)
  ) u_cfg_tl_sync (
    .clk   (clk_tl_free),
    .rst_n (tl_rst_sync_n),
    .d     ({inj_lockstep_toggle_fab, inj_ecc_toggle_fab, cfg_bme, cfg_mps_256}),
    .q     ({inj_lockstep_toggle_tl, inj_ecc_toggle_tl, cfg_tl})
  );

  // Link state into the fabric side
  natron_sync #(
    .WIDTH (2)
  ) u_link_fab_sync (
    .clk   (fab_clk_root),
    .rst_n (fab_rst_sync_n),
    .d     ({lockstep_err, link_up_tl}),
    .q     (link_state_fab)
  );

  // Error events into the fabric side
  // Each toggle end is reset like a queue end, so the two ends restart equal and no reset reads as an event.
  for (genvar i = 0; i < 8; i++) begin : g_event_sync
    natron_pulse_sync u_rx_event (
      .src_clk   (clk_rx),
      .src_rst_n (tl_q_rst_n),
      .src_pulse (rx_events[i]),
      .dst_clk   (fab_clk_root),
      .dst_rst_n (fab_q_rst_n),
      .dst_pulse (rx_events_fab[i])
    );

    natron_pulse_sync u_tx_event (
      .src_clk   (clk_tx),
      .src_rst_n (tl_q_rst_n),
      .src_pulse (tx_events[i]),
      .dst_clk   (fab_clk_root),
      .dst_rst_n (fab_q_rst_n),
      .dst_pulse (tx_events_fab[i])
    );

    natron_pulse_sync u_engine_event (
      .src_clk   (clk_tl_free),
      .src_rst_n (tl_q_rst_n),
      .src_pulse (engine_events[i]),
      .dst_clk   (fab_clk_root),
      .dst_rst_n (fab_q_rst_n),
      .dst_pulse (engine_events_fab[i])
    );
  end

  // Scan outputs stay low in functional mode; chains are stitched after placement
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    natron_scan_port u_scan_port (
      .chain_out (1'b0),
      .scan_mode (scan_mode),
      .scan_out  (scan_out[i])
    );
  end

endmodule
