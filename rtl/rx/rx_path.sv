// Receive path
module rx_path (
  input  logic         clk_rx,
  input  logic         clk_tl_free,
  input  logic         clk_fab,
  input  logic         tl_rst_n,
  input  logic         tl_own_rst_n,
  input  logic         fab_own_rst_n,
  input  logic         fab_rst_tl_n,
  input  logic         tl_rst_fab_n,
  input  logic         tl_arst_n,
  input  logic         rx_clk_en,
  output logic         rx_wake,

  input  logic         dl_rx_valid,
  output logic         dl_rx_ready,
  input  logic [127:0] dl_rx_data,
  input  logic         dl_rx_sop,
  input  logic         dl_rx_eop,
  input  logic [3:0]   dl_rx_keep,

  input  logic         link_up,
  input  logic         cfg_mps_256,
  input  logic         cfg_bme,
  input  logic [2:0]   inj_queue,
  input  logic         inj_double,
  input  logic [7:0]   inj_first,
  input  logic [7:0]   inj_second,
  input  logic         inj_toggle,

  output logic [7:0]   rx_cr_ph,
  output logic [11:0]  rx_cr_pd,
  output logic [7:0]   rx_cr_nph,
  output logic [11:0]  rx_cr_npd,
  output logic [7:0]   rx_occ_ph,
  output logic [11:0]  rx_occ_pd,
  output logic [7:0]   rx_occ_nph,
  output logic [11:0]  rx_occ_npd,

  output logic         np_pend_valid,
  output logic [7:0]   np_pend_seq,
  output logic [7:0]   np_pend_tag,
  output logic         np_pend_ordered,
  input  logic [7:0]   rel_np_count,

  output logic         cplq_wr_valid,
  input  logic         cplq_wr_ready,
  output logic [127:0] cplq_wr_data,
  output logic [7:0]   cplq_wr_tag,
  output logic [2:0]   cplq_wr_status,
  output logic         cplq_wr_poisoned,
  output logic         cplq_wr_first,
  output logic         cplq_wr_last,
  output logic [3:0]   cplq_wr_dw_count,
  output logic [6:0]   cplq_wr_length,
  output logic [7:0]   cplq_wr_posted_tag,
  output logic         cplq_wr_ordered,

  output logic         urq_wr_valid,
  input  logic         urq_wr_ready,
  output logic [95:0]  urq_wr_hdr,
  output logic         ur_held,
  output logic [3:0]   rx_ur_npd,
  input  logic [3:0]   npd_freed,

  output logic         rxp_hdr_valid,
  input  logic         rxp_hdr_ready,
  output logic [127:0] rxp_hdr,
  output logic         rxp_hdr_dbe,
  output logic         rxp_hdr_lost,
  output logic         rxp_row_valid,
  input  logic         rxp_row_ready,
  output logic [127:0] rxp_row_data,
  output logic         rxp_row_last,
  output logic         rxp_row_dbe,
  output logic         rxnp_hdr_valid,
  input  logic         rxnp_hdr_ready,
  output logic [127:0] rxnp_hdr,
  output logic         rxnp_hdr_dbe,
  output logic         rxnp_hdr_lost,
  input  logic         rel_np_lost,
  input  logic         link_up_fab,

  output logic [7:0]   events_tl,
  output logic [3:0]   events_fab
);

  import natron_pkg::*;

  // Queue ends are reset from either side, by their own domain only once the far ends are in reset
  logic tl_q_rst_n;
  logic fab_q_rst_n;

  assign tl_q_rst_n  = tl_own_rst_n & fab_rst_tl_n;
  assign fab_q_rst_n = fab_own_rst_n & tl_rst_fab_n;

  // Input skid buffer
  logic         skid_space;
  logic         skid_valid;
  logic         skid_ready;
  logic [133:0] skid_data;

  // Gate only the port's ready with the raw reset. A beat that the skid takes at the edge that starts a reset
  // is cleared by the synchronized reset, which asserts at the same time.
  assign dl_rx_ready = skid_space & rx_clk_en & tl_arst_n;

  rx_skid #(
    .WIDTH (134)
  ) u_skid (
    .clk       (clk_rx),
    .rst_n     (tl_rst_n),
    .in_valid  (dl_rx_valid & rx_clk_en),
    .in_space  (skid_space),
    .in_data   ({dl_rx_keep, dl_rx_eop, dl_rx_sop, dl_rx_data}),
    .out_valid (skid_valid),
    .out_ready (skid_ready),
    .out_data  (skid_data)
  );

  // Checker
  logic         hp_full;
  logic         np_full;
  logic         row_full;
  logic         row_valid;
  logic [127:0] row_data;
  logic         row_last;
  logic         tlp_end;
  logic         tlp_keep_rows;
  logic         hdr_wr_valid;
  logic         hdr_wr_np;
  logic [127:0] hdr_wr_data;
  logic         hdr_wr_has_data;
  logic [7:0]   hdr_wr_posted_tag;
  logic         hdr_wr_ordered;
  logic         checker_busy;

  rx_checker u_checker (
    .clk                (clk_rx),
    .rst_n              (tl_rst_n),
    .q_rst_n            (tl_q_rst_n),
    .clk_en             (rx_clk_en),
    .in_valid           (skid_valid),
    .in_ready           (skid_ready),
    .in_data            (skid_data[127:0]),
    .in_sop             (skid_data[128]),
    .in_eop             (skid_data[129]),
    .in_keep            (skid_data[133:130]),
    .cfg_mps_256        (cfg_mps_256),
    .cfg_bme            (cfg_bme),
    .hp_full            (hp_full),
    .np_full            (np_full),
    .row_full           (row_full),
    .row_valid          (row_valid),
    .row_data           (row_data),
    .row_last           (row_last),
    .tlp_end            (tlp_end),
    .tlp_keep_rows      (tlp_keep_rows),
    .hdr_wr_valid       (hdr_wr_valid),
    .hdr_wr_np          (hdr_wr_np),
    .hdr_wr_data        (hdr_wr_data),
    .hdr_wr_has_data    (hdr_wr_has_data),
    .hdr_wr_posted_tag  (hdr_wr_posted_tag),
    .hdr_wr_ordered     (hdr_wr_ordered),
    .rx_cr_ph           (rx_cr_ph),
    .rx_cr_pd           (rx_cr_pd),
    .rx_cr_nph          (rx_cr_nph),
    .rx_cr_npd          (rx_cr_npd),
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
    .urq_wr_valid       (urq_wr_valid),
    .urq_wr_ready       (urq_wr_ready),
    .urq_wr_hdr         (urq_wr_hdr),
    .ur_held            (ur_held),
    .rx_ur_npd          (rx_ur_npd),
    .npd_freed          (npd_freed),
    .events             (events_tl),
    .busy               (checker_busy)
  );

  // Turn each injection request into an arm of the chosen queue
  logic inj_seen;
  logic inj_request;

  assign inj_request = inj_toggle ^ inj_seen;

  always_ff @(posedge clk_rx) begin
    if (!tl_rst_n) begin
      inj_seen <= 1'b0;
    end else begin
      inj_seen <= inj_toggle;
    end
  end

  // Header queue
  logic       job_valid;
  logic       job_dbe;
  logic       job_has_data;
  logic [4:0] job_rows;
  logic       job_space;
  logic       hdr_busy;
  logic       hdr_single;
  logic       hdr_double;

  rx_hdr_queue u_hdr_queue (
    .clk_rx          (clk_rx),
    .clk_tl_free     (clk_tl_free),
    .clk_fab         (clk_fab),
    .tl_q_rst_n      (tl_q_rst_n),
    .fab_q_rst_n     (fab_q_rst_n),
    .rx_clk_en       (rx_clk_en),
    .wr_valid        (hdr_wr_valid),
    .wr_np           (hdr_wr_np),
    .wr_data         (hdr_wr_data),
    .wr_has_data     (hdr_wr_has_data),
    .wr_posted_tag   (hdr_wr_posted_tag),
    .wr_ordered      (hdr_wr_ordered),
    .hp_full         (hp_full),
    .np_full         (np_full),
    .inj_arm         (inj_request & (inj_queue == ECCQ_RX_HEADER)),
    .inj_double      (inj_double),
    .inj_first       (inj_first),
    .inj_second      (inj_second),
    .occ_ph          (rx_occ_ph),
    .occ_nph         (rx_occ_nph),
    .np_pend_valid   (np_pend_valid),
    .np_pend_seq     (np_pend_seq),
    .np_pend_tag     (np_pend_tag),
    .np_pend_ordered (np_pend_ordered),
    .rel_np_count    (rel_np_count),
    .rel_np_lost     (rel_np_lost),
    .link_up_fab     (link_up_fab),
    .busy            (hdr_busy),
    .rxp_hdr_valid   (rxp_hdr_valid),
    .rxp_hdr_ready   (rxp_hdr_ready),
    .rxp_hdr         (rxp_hdr),
    .rxp_hdr_dbe     (rxp_hdr_dbe),
    .rxp_hdr_lost    (rxp_hdr_lost),
    .rxnp_hdr_valid  (rxnp_hdr_valid),
    .rxnp_hdr_ready  (rxnp_hdr_ready),
    .rxnp_hdr        (rxnp_hdr),
    .rxnp_hdr_dbe    (rxnp_hdr_dbe),
    .rxnp_hdr_lost   (rxnp_hdr_lost),
    .job_valid       (job_valid),
    .job_dbe         (job_dbe),
    .job_has_data    (job_has_data),
    .job_rows        (job_rows),
    .job_space       (job_space),
    .ecc_single      (hdr_single),
    .ecc_double      (hdr_double)
  );

  // Payload queue
  logic payload_busy;
  logic row_single;
  logic row_double;

  rx_payload_queue u_payload_queue (
    .clk_rx        (clk_rx),
    .clk_tl_free   (clk_tl_free),
    .clk_fab       (clk_fab),
    .tl_q_rst_n    (tl_q_rst_n),
    .fab_q_rst_n   (fab_q_rst_n),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .row_last      (row_last),
    .tlp_end       (tlp_end),
    .tlp_keep_rows (tlp_keep_rows),
    .row_full      (row_full),
    .inj_arm       (inj_request & (inj_queue == ECCQ_RX_PAYLOAD)),
    .inj_double    (inj_double),
    .inj_first     (inj_first),
    .inj_second    (inj_second),
    .occ_pd        (rx_occ_pd),
    .busy          (payload_busy),
    .job_valid     (job_valid),
    .job_dbe       (job_dbe),
    .job_has_data  (job_has_data),
    .job_rows      (job_rows),
    .job_space     (job_space),
    .rxp_row_valid (rxp_row_valid),
    .rxp_row_ready (rxp_row_ready),
    .rxp_row_data  (rxp_row_data),
    .rxp_row_last  (rxp_row_last),
    .rxp_row_dbe   (rxp_row_dbe),
    .ecc_single    (row_single),
    .ecc_double    (row_double)
  );

  // Non-posted requests with data are never queued
  assign rx_occ_npd = '0;

  assign events_fab = {2'b00, hdr_double | row_double, hdr_single | row_single};

  // Wake the region for input, work in flight and pointer moves
  logic wake_now;
  logic wake_hold;

  assign wake_now = ~tl_q_rst_n
                  | dl_rx_valid
                  | skid_valid
                  | checker_busy
                  | hdr_busy
                  | payload_busy
                  | inj_request;

  always_ff @(posedge clk_tl_free) begin
    if (!tl_rst_n) begin
      wake_hold <= 1'b1;
    end else begin
      wake_hold <= wake_now;
    end
  end

  assign rx_wake = wake_now | wake_hold;

endmodule
