// Transmit path
module tx_path #(
  parameter int CPU_QUEUE_DEPTH = 4
) (
  input  logic                       clk_tx,
  input  logic                       clk_rx,
  input  logic                       clk_tl_free,
  input  logic                       clk_fab,
  input  logic                       tl_rst_n,
  input  logic                       tl_own_rst_n,
  input  logic                       fab_own_rst_n,
  input  logic                       fab_rst_tl_n,
  input  logic                       tl_rst_fab_n,
  input  logic                       tl_arst_n,
  input  logic                       tx_clk_en,
  input  logic                       rx_clk_en,
  output logic                       tx_wake,

  output logic                       dl_tx_valid,
  input  logic                       dl_tx_ready,
  output logic [127:0]               dl_tx_data,
  output logic                       dl_tx_sop,
  output logic                       dl_tx_eop,
  output logic [3:0]                 dl_tx_keep,

  output natron_pkg::tx_head_t [7:0] tx_heads,
  output logic [31:0]                tx_head_seq,
  output logic [1:0][7:0]            tx_posted_marks,
  input  logic                       commit_valid,
  input  logic [1:0]                 commit_class,
  input  logic                       commit_discard,
  input  logic                       link_up,
  input  logic                       link_down,
  input  logic                       tx_start_hold,
  output logic                       tx_tlp_open,

  input  logic                       urq_wr_valid,
  output logic                       urq_wr_ready,
  input  logic [95:0]                urq_wr_hdr,
  output logic                       ur_empty,

  input  logic                       mmio_valid,
  output logic                       mmio_ready,
  input  logic [63:0]                mmio_addr,
  input  logic [15:0]                mmio_be,
  input  logic [127:0]               mmio_data,

  input  logic                       npreq_valid,
  output logic                       npreq_ready,
  input  logic [2:0]                 npreq_kind,
  input  logic [63:0]                npreq_addr,
  input  logic [9:0]                 npreq_len_dw,
  input  logic [3:0]                 npreq_first_be,
  input  logic [3:0]                 npreq_last_be,
  input  logic [7:0]                 npreq_tag,
  input  logic [31:0]                npreq_data,
  input  logic [7:0]                 np_cancel_fab,
  output logic [3:0]                 np_left_fab,
  output logic [7:0]                 np_left_sent,
  output logic [7:0]                 np_open,

  input  logic                       dcpl_req_valid,
  output logic                       dcpl_req_ready,
  input  logic [15:0]                dcpl_requester_id,
  input  logic [7:0]                 dcpl_tag,
  input  logic [2:0]                 dcpl_tc,
  input  logic [2:0]                 dcpl_attr,
  input  logic [11:0]                dcpl_addr,
  input  logic [9:0]                 dcpl_len_dw,
  input  logic [3:0]                 dcpl_first_be,
  input  logic [3:0]                 dcpl_last_be,
  input  logic                       dcpl_data_valid,
  output logic                       dcpl_data_ready,
  input  logic [127:0]               dcpl_data,
  input  logic                       dcpl_data_last,
  input  logic                       dcpl_data_err,
  input  logic                       dcpl_data_drop,

  input  logic                       cfg_mps_256,
  input  logic                       cfg_rcb_128,
  input  logic [2:0]                 inj_queue,
  input  logic                       inj_double,
  input  logic [7:0]                 inj_first,
  input  logic [7:0]                 inj_second,
  input  logic                       inj_fab,
  input  logic                       inj_toggle_tl,
  output logic [7:0]                 events_tl,
  output logic [3:0]                 events_fab
);

  import natron_pkg::*;

  // Queue ends are reset by both sides
  logic fab_end_rst_n;
  logic tl_end_rst_n;

  assign fab_end_rst_n = fab_own_rst_n & tl_rst_fab_n;
  assign tl_end_rst_n  = tl_own_rst_n & fab_rst_tl_n;

  // Mark what is queued while the link is down, or before its fall has been taken here
  logic link_lost;

  assign link_lost = ~link_up | link_down;

  // Fabric side

  logic [7:0] mmio_count;
  logic [7:0] mmio_count_next;
  logic       mmio_fire;

  // Count MMIO entries for the ordering tags
  assign mmio_fire       = mmio_valid & mmio_ready;
  assign mmio_count_next = mmio_count + {7'd0, mmio_fire};

  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      mmio_count <= '0;
    end else begin
      mmio_count <= mmio_count_next;
    end
  end

  // Count non-posted requests as they take their posted stamp
  // An MMIO entry stores the count before its own cycle, because a request taken in the same cycle is
  // stamped behind that entry.
  logic [7:0] np_count;

  always_ff @(posedge clk_fab) begin
    if (!fab_end_rst_n) begin
      np_count <= '0;
    end else if (npreq_valid && npreq_ready) begin
      np_count <= np_count + 8'd1;
    end
  end

  // Decode injection requests for the fabric-written queues
  logic inj_mmio;
  logic inj_header;
  logic inj_payload;

  assign inj_mmio    = inj_fab & (inj_queue == ECCQ_MMIO);
  assign inj_header  = inj_fab & (inj_queue == ECCQ_TX_HEADER);
  assign inj_payload = inj_fab & (inj_queue == ECCQ_TX_PAYLOAD);

  logic         hdr_wr_valid;
  logic         hdr_wr_region;
  logic [127:0] hdr_wr_data;
  logic [7:0]   hdr_wr_tag;
  logic         hdr_wr_payload;
  logic         np_space;
  logic         cpl_space;
  logic         pl_wr_valid;
  logic [127:0] pl_wr_data;
  logic         pl_wr_eot;
  logic         pl_wr_commit;
  logic         pl_wr_rewind;
  logic [7:0]   pl_free_rows;

  tx_header_gen u_header_gen (
    .clk_fab           (clk_fab),
    .rst_n             (fab_end_rst_n),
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
    .dcpl_data_drop    (dcpl_data_drop),
    .cfg_mps_256       (cfg_mps_256),
    .cfg_rcb_128       (cfg_rcb_128),
    .posted_count      (mmio_count_next),
    .hdr_wr_valid      (hdr_wr_valid),
    .hdr_wr_region     (hdr_wr_region),
    .hdr_wr_data       (hdr_wr_data),
    .hdr_wr_tag        (hdr_wr_tag),
    .hdr_wr_payload    (hdr_wr_payload),
    .np_space          (np_space),
    .cpl_space         (cpl_space),
    .pl_wr_valid       (pl_wr_valid),
    .pl_wr_data        (pl_wr_data),
    .pl_wr_eot         (pl_wr_eot),
    .pl_wr_commit      (pl_wr_commit),
    .pl_wr_rewind      (pl_wr_rewind),
    .pl_free_rows      (pl_free_rows)
  );

  // No tx queue is checked on the fabric side
  assign events_fab = 4'd0;

  // Queues

  logic         mmio_ent_valid;
  logic         mmio_ent_pop;
  logic [63:0]  mmio_ent_addr;
  logic [15:0]  mmio_ent_be;
  logic [127:0] mmio_ent_data;
  logic [7:0]   mmio_ent_np_mark;
  logic         mmio_ent_double;
  logic         mmio_ent_stale;
  logic [7:0]   mmio_visible_count;
  logic         mmio_pending;
  logic         mmio_single_err;
  logic         mmio_double_err;

  mmio_queue #(
    .DEPTH (CPU_QUEUE_DEPTH)
  ) u_mmio_queue (
    .clk_fab       (clk_fab),
    .fab_end_rst_n (fab_end_rst_n),
    .wr_valid      (mmio_valid),
    .wr_ready      (mmio_ready),
    .wr_addr       (mmio_addr),
    .wr_be         (mmio_be),
    .wr_data       (mmio_data),
    .wr_np_mark    (np_count),
    .inj_arm       (inj_mmio),
    .inj_double    (inj_double),
    .inj_first     (inj_first),
    .inj_second    (inj_second),
    .clk_tx        (clk_tx),
    .clk_tl_free   (clk_tl_free),
    .tl_end_rst_n  (tl_end_rst_n),
    .link_lost     (link_lost),
    .ent_valid     (mmio_ent_valid),
    .ent_pop       (mmio_ent_pop),
    .ent_addr      (mmio_ent_addr),
    .ent_be        (mmio_ent_be),
    .ent_data      (mmio_ent_data),
    .ent_np_mark   (mmio_ent_np_mark),
    .ent_double    (mmio_ent_double),
    .ent_stale     (mmio_ent_stale),
    .visible_count (mmio_visible_count),
    .pending       (mmio_pending),
    .single_err    (mmio_single_err),
    .double_err    (mmio_double_err)
  );

  logic         np_available;
  logic         cpl_available;
  logic         hdr_issue;
  logic         hdr_region;
  logic         hdr_rsp_valid;
  logic         hdr_rsp_region;
  logic [127:0] hdr_rsp;
  logic [7:0]   hdr_rsp_tag;
  logic         hdr_rsp_payload;
  logic         hdr_rsp_double;
  logic         hdr_rsp_stale;
  logic         hdr_pending;
  logic         hdr_single_err;
  logic         hdr_double_err;

  tx_hdr_queue u_hdr_queue (
    .clk_fab       (clk_fab),
    .fab_end_rst_n (fab_end_rst_n),
    .wr_valid      (hdr_wr_valid),
    .wr_region     (hdr_wr_region),
    .wr_hdr        (hdr_wr_data),
    .wr_tag        (hdr_wr_tag),
    .wr_payload    (hdr_wr_payload),
    .np_space      (np_space),
    .cpl_space     (cpl_space),
    .inj_arm       (inj_header),
    .inj_double    (inj_double),
    .inj_first     (inj_first),
    .inj_second    (inj_second),
    .clk_tx        (clk_tx),
    .clk_tl_free   (clk_tl_free),
    .tl_end_rst_n  (tl_end_rst_n),
    .link_lost     (link_lost),
    .np_available  (np_available),
    .cpl_available (cpl_available),
    .rd_issue      (hdr_issue),
    .rd_region     (hdr_region),
    .rsp_valid     (hdr_rsp_valid),
    .rsp_region    (hdr_rsp_region),
    .rsp_hdr       (hdr_rsp),
    .rsp_tag       (hdr_rsp_tag),
    .rsp_payload   (hdr_rsp_payload),
    .rsp_double    (hdr_rsp_double),
    .rsp_stale     (hdr_rsp_stale),
    .pending       (hdr_pending),
    .single_err    (hdr_single_err),
    .double_err    (hdr_double_err)
  );

  logic         row_valid;
  logic         row_pop;
  logic [127:0] row_data;
  logic         row_eot;
  logic         row_double;
  logic         row_staged;
  logic         pl_pending;
  logic         pl_single_err;
  logic         pl_double_err;

  tx_payload_queue u_payload_queue (
    .clk_fab       (clk_fab),
    .fab_end_rst_n (fab_end_rst_n),
    .wr_valid      (pl_wr_valid),
    .wr_data       (pl_wr_data),
    .wr_eot        (pl_wr_eot),
    .wr_commit     (pl_wr_commit),
    .wr_rewind     (pl_wr_rewind),
    .free_rows     (pl_free_rows),
    .inj_arm       (inj_payload),
    .inj_double    (inj_double),
    .inj_first     (inj_first),
    .inj_second    (inj_second),
    .clk_tx        (clk_tx),
    .clk_tl_free   (clk_tl_free),
    .tl_end_rst_n  (tl_end_rst_n),
    .row_valid     (row_valid),
    .row_pop       (row_pop),
    .row_data      (row_data),
    .row_eot       (row_eot),
    .row_double    (row_double),
    .row_staged    (row_staged),
    .pending       (pl_pending),
    .single_err    (pl_single_err),
    .double_err    (pl_double_err)
  );

  logic        ur_valid;
  logic        ur_pop;
  logic [95:0] ur_hdr;
  logic [7:0]  ur_stamp;
  logic        ur_stale;
  logic        ur_pending;
  logic        ur_queue_empty;
  logic        ur_heads_empty;
  logic        ur_single_err;
  logic        ur_double_err;

  ur_cpl_queue u_ur_queue (
    .clk_rx       (clk_rx),
    .rx_clk_en    (rx_clk_en),
    .tl_end_rst_n (tl_end_rst_n),
    .wr_valid     (urq_wr_valid),
    .wr_ready     (urq_wr_ready),
    .wr_hdr       (urq_wr_hdr),
    .wr_stamp     (mmio_visible_count),
    .inj_queue    (inj_queue),
    .inj_double   (inj_double),
    .inj_first    (inj_first),
    .inj_second   (inj_second),
    .inj_toggle   (inj_toggle_tl),
    .clk_tx       (clk_tx),
    .link_lost    (link_lost),
    .ent_valid    (ur_valid),
    .ent_pop      (ur_pop),
    .ent_hdr      (ur_hdr),
    .ent_stamp    (ur_stamp),
    .ent_stale    (ur_stale),
    .pending      (ur_pending),
    .empty        (ur_queue_empty),
    .single_err   (ur_single_err),
    .double_err   (ur_double_err)
  );

  // Timed-out requests into the link side, and the count of non-posted heads that left back out
  // The cancel mask is kept on the free clock, because a head waiting for credit does not keep clk_tx running.
  logic [7:0] np_cancel;
  logic [3:0] np_left_count;

  natron_sync #(.WIDTH(8)) u_cancel_sync (
    .clk   (clk_tl_free),
    .rst_n (tl_end_rst_n),
    .d     (np_cancel_fab),
    .q     (np_cancel)
  );

  natron_gray_sync #(.WIDTH(4)) u_np_left_sync (
    .src_clk   (clk_tx),
    .src_rst_n (tl_end_rst_n),
    .src_count (np_left_count),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_end_rst_n),
    .dst_count (np_left_fab)
  );

  // Framer

  logic framer_pending;

  tx_framer u_framer (
    .clk_tx          (clk_tx),
    .rst_n           (tl_end_rst_n),
    .link_rst_n      (tl_rst_n),
    .tl_arst_n       (tl_arst_n),
    .tx_heads        (tx_heads),
    .tx_head_seq     (tx_head_seq),
    .tx_posted_marks (tx_posted_marks),
    .commit_valid    (commit_valid),
    .commit_class    (commit_class),
    .commit_discard  (commit_discard),
    .link_up         (link_up),
    .link_lost       (link_lost),
    .np_cancel       (np_cancel),
    .np_left_count   (np_left_count),
    .np_left_sent    (np_left_sent),
    .np_open         (np_open),
    .tx_start_hold   (tx_start_hold),
    .tx_tlp_open     (tx_tlp_open),
    .mmio_valid      (mmio_ent_valid),
    .mmio_pop        (mmio_ent_pop),
    .mmio_addr       (mmio_ent_addr),
    .mmio_be         (mmio_ent_be),
    .mmio_data       (mmio_ent_data),
    .mmio_np_mark    (mmio_ent_np_mark),
    .mmio_double     (mmio_ent_double),
    .mmio_stale      (mmio_ent_stale),
    .np_available    (np_available),
    .cpl_available   (cpl_available),
    .hdr_issue       (hdr_issue),
    .hdr_region      (hdr_region),
    .hdr_rsp_valid   (hdr_rsp_valid),
    .hdr_rsp_region  (hdr_rsp_region),
    .hdr_rsp         (hdr_rsp),
    .hdr_rsp_tag     (hdr_rsp_tag),
    .hdr_rsp_payload (hdr_rsp_payload),
    .hdr_rsp_double  (hdr_rsp_double),
    .hdr_rsp_stale   (hdr_rsp_stale),
    .row_valid       (row_valid),
    .row_pop         (row_pop),
    .row_data        (row_data),
    .row_eot         (row_eot),
    .row_double      (row_double),
    .row_staged      (row_staged),
    .ur_valid        (ur_valid),
    .ur_pop          (ur_pop),
    .ur_hdr          (ur_hdr),
    .ur_stamp        (ur_stamp),
    .ur_stale        (ur_stale),
    .ur_heads_empty  (ur_heads_empty),
    .dl_tx_valid     (dl_tx_valid),
    .dl_tx_ready     (dl_tx_ready),
    .dl_tx_data      (dl_tx_data),
    .dl_tx_sop       (dl_tx_sop),
    .dl_tx_eop       (dl_tx_eop),
    .dl_tx_keep      (dl_tx_keep),
    .pending         (framer_pending)
  );

  // No UR completion is held past the receive path's holding stage
  assign ur_empty = ur_queue_empty & ur_heads_empty;

  // Error events and region wake

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      events_tl <= '0;
    end else begin
      events_tl                <= '0;
      events_tl[EV_ECC_SINGLE] <= mmio_single_err | hdr_single_err | pl_single_err | ur_single_err;
      events_tl[EV_ECC_DOUBLE] <= mmio_double_err | hdr_double_err | pl_double_err | ur_double_err;
    end
  end

  // Keep the region clocked for one cycle after the last activity, and while the link is lost
  logic activity;
  logic activity_seen;

  assign activity = framer_pending | mmio_pending | hdr_pending | pl_pending | ur_pending | (|events_tl) | link_lost;

  always_ff @(posedge clk_tx) begin
    if (!tl_end_rst_n) begin
      activity_seen <= 1'b1;
    end else begin
      activity_seen <= activity;
    end
  end

  assign tx_wake = activity | activity_seen | ~tl_end_rst_n;

endmodule
