// Ordering and credit engines with their lockstep compare
module engine
  import natron_pkg::*;
  import bundle_pkg::*;
(
  input  logic                clk_oce_p,
  input  logic                clk_oce_s,
  input  logic                clk_tl_free,
  input  logic                tl_rst_n,
  input  logic                fab_rst_tl_n,
  input  logic                tl_arst_n,
  input  logic                oce_p_clk_en,
  input  logic                oce_s_clk_en,
  input  logic                tx_clk_en,
  output logic                oce_p_wake,
  output logic                oce_s_wake,
  input  logic                dl_fc_valid,
  input  logic [1:0]          dl_fc_type,
  input  logic [7:0]          dl_fc_hdr,
  input  logic [11:0]         dl_fc_data,
  input  logic                dl_link_up,
  output logic [7:0]          dl_rxfc_ph,
  output logic [11:0]         dl_rxfc_pd,
  output logic [7:0]          dl_rxfc_nph,
  output logic [11:0]         dl_rxfc_npd,
  input  tx_head_t [7:0]      tx_heads,
  input  logic [31:0]         tx_head_seq,
  input  logic [1:0][7:0]     tx_posted_marks,
  output logic                commit_valid,
  output logic [1:0]          commit_class,
  output logic                commit_discard,
  output logic                tx_commit_wake,
  input  logic                rx_np_pend_valid,
  input  logic [7:0]          rx_np_pend_seq,
  input  logic [7:0]          rx_np_pend_tag,
  input  logic                rx_np_pend_ordered,
  input  logic                rx_cpl_pend_valid,
  input  logic [7:0]          rx_cpl_pend_seq,
  input  logic [7:0]          rx_cpl_pend_tag,
  input  logic                rx_cpl_pend_ordered,
  output logic [7:0]          rel_np_count,
  output logic [7:0]          rel_cpl_count,
  input  logic [7:0]          posted_retired,
  input  logic [7:0]          rx_cr_ph,
  input  logic [11:0]         rx_cr_pd,
  input  logic [7:0]          rx_cr_nph,
  input  logic [11:0]         rx_cr_npd,
  input  logic [7:0]          rx_occ_ph,
  input  logic [11:0]         rx_occ_pd,
  input  logic [7:0]          rx_occ_nph,
  input  logic [11:0]         rx_occ_npd,
  input  logic [3:0]          rx_ur_npd,
  input  logic                ur_idle,
  output logic [3:0]          npd_freed,
  output logic                rel_np_lost,
  input  logic                inj_toggle,
  output logic                link_up,
  output logic                link_down,
  output logic                lockstep_err,
  output logic [7:0]          events
);

  // Sample flow control on the free clock
  logic             link_down_taken;
  logic             fc_update;
  logic [2:0][7:0]  limit_hdr;
  logic [2:0][11:0] limit_data;
  logic [2:0]       infinite_hdr;
  logic [2:0]       infinite_data;

  fc_sampler u_fc_sampler (
    .clk             (clk_tl_free),
    .rst_n           (tl_rst_n),
    .dl_fc_valid     (dl_fc_valid),
    .dl_fc_type      (dl_fc_type),
    .dl_fc_hdr       (dl_fc_hdr),
    .dl_fc_data      (dl_fc_data),
    .dl_link_up      (dl_link_up),
    .link_down_taken (link_down_taken),
    .link_up         (link_up),
    .link_down       (link_down),
    .fc_update       (fc_update),
    .limit_hdr       (limit_hdr),
    .limit_data      (limit_data),
    .infinite_hdr    (infinite_hdr),
    .infinite_data   (infinite_data)
  );

  // Hold the link-down event until both the primary engine and the transmit region have been clocked with it
  // The transmit region marks its queued TLPs at that edge, and the engine discards every pick until then.
  logic link_fall;
  logic down_primary_seen;
  logic down_tx_seen;

  assign link_fall       = link_up & ~dl_link_up;
  assign link_down_taken = (oce_p_clk_en | down_primary_seen) & (tx_clk_en | down_tx_seen);

  always_ff @(posedge clk_tl_free) begin
    if (!tl_rst_n) begin
      down_primary_seen <= 1'b0;
      down_tx_seen      <= 1'b0;
    end else begin
      down_primary_seen <= link_down & ~link_down_taken & ~link_fall & (down_primary_seen | oce_p_clk_en);
      down_tx_seen      <= link_down & ~link_down_taken & ~link_fall & (down_tx_seen | tx_clk_en);
    end
  end

  // Register the fabric reset, so that the primary and the delay line read one level
  // It reads 1 out of reset, because the transmit queue ends are reset only later in the reset handshake and
  // their head indices must not be taken for picks.
  logic fab_reset;

  always_ff @(posedge clk_tl_free) begin
    if (!tl_rst_n) begin
      fab_reset <= 1'b1;
    end else begin
      fab_reset <= ~fab_rst_tl_n;
    end
  end

  // Gather the primary's inputs
  oce_in_t primary_in;

  assign primary_in = '{
    ur_idle:          ur_idle,
    ur_npd:           rx_ur_npd,
    tx_heads:         tx_heads,
    tx_head_seq:      tx_head_seq,
    posted_marks:     tx_posted_marks,
    np_pend_valid:    rx_np_pend_valid,
    np_pend_seq:      rx_np_pend_seq,
    np_pend_tag:      rx_np_pend_tag,
    np_pend_ordered:  rx_np_pend_ordered,
    cpl_pend_valid:   rx_cpl_pend_valid,
    cpl_pend_seq:     rx_cpl_pend_seq,
    cpl_pend_tag:     rx_cpl_pend_tag,
    cpl_pend_ordered: rx_cpl_pend_ordered,
    posted_retired:   posted_retired,
    cr_ph:            rx_cr_ph,
    cr_pd:            rx_cr_pd,
    cr_nph:           rx_cr_nph,
    cr_npd:           rx_cr_npd,
    occ_ph:           rx_occ_ph,
    occ_pd:           rx_occ_pd,
    occ_nph:          rx_occ_nph,
    occ_npd:          rx_occ_npd,
    limit_hdr:        limit_hdr,
    limit_data:       limit_data,
    infinite_hdr:     infinite_hdr,
    infinite_data:    infinite_data,
    link_up:          link_up,
    link_down:        link_down,
    fab_reset:        fab_reset
  };

  // Primary engine
  // Its gated clock only ticks in enabled cycles, so its own enable is tied high.
  oce_out_t primary_out;
  logic     primary_busy;

  oce u_oce_primary (
    .clk     (clk_oce_p),
    .rst_n   (tl_rst_n),
    .enable  (1'b1),
    .oce_in  (primary_in),
    .oce_out (primary_out),
    .busy    (primary_busy)
  );

  // Delay lines, compare and commit
  oce_in_t  shadow_in;
  logic     shadow_enable;
  oce_out_t shadow_out;
  logic     inject_pending;
  logic     lockstep_event;

  lockstep u_lockstep (
    .clk_oce_s      (clk_oce_s),
    .clk_tl_free    (clk_tl_free),
    .rst_n          (tl_rst_n),
    .primary_enable (oce_p_clk_en),
    .primary_in     (primary_in),
    .primary_out    (primary_out),
    .shadow_in      (shadow_in),
    .shadow_enable  (shadow_enable),
    .shadow_out     (shadow_out),
    .fab_reset      (fab_reset),
    .link_up        (link_up),
    .inj_toggle     (inj_toggle),
    .inject_pending (inject_pending),
    .commit_valid   (commit_valid),
    .commit_class   (commit_class),
    .commit_discard (commit_discard),
    .rel_np_count   (rel_np_count),
    .rel_cpl_count  (rel_cpl_count),
    .dl_rxfc_ph     (dl_rxfc_ph),
    .dl_rxfc_pd     (dl_rxfc_pd),
    .dl_rxfc_nph    (dl_rxfc_nph),
    .dl_rxfc_npd    (dl_rxfc_npd),
    .npd_freed      (npd_freed),
    .rel_np_lost    (rel_np_lost),
    .tx_commit_wake (tx_commit_wake),
    .lockstep_err   (lockstep_err),
    .lockstep_event (lockstep_event)
  );

  // Shadow engine, two cycles behind on the primary's enables
  oce u_oce_shadow (
    .clk     (clk_oce_s),
    .rst_n   (tl_rst_n),
    .enable  (shadow_enable),
    .oce_in  (shadow_in),
    .oce_out (shadow_out),
    .busy    ()
  );

  // Wake the primary while it has work, and for two cycles after
  logic busy_d1;
  logic busy_d2;
  logic primary_enable_d1;

  always_ff @(posedge clk_tl_free) begin
    if (!tl_rst_n) begin
      busy_d1           <= 1'b0;
      busy_d2           <= 1'b0;
      primary_enable_d1 <= 1'b0;
    end else begin
      busy_d1           <= primary_busy;
      busy_d2           <= busy_d1;
      primary_enable_d1 <= oce_p_clk_en;
    end
  end

  assign oce_p_wake = primary_busy | busy_d1 | busy_d2 | fc_update | inject_pending | ~tl_rst_n;

  // Keep the shadow clocked for every primary cycle and the two after it
  // The shadow consumes a primary cycle two edges after the primary does, through both delay stages.
  assign oce_s_wake = oce_p_wake | oce_p_clk_en | primary_enable_d1;

  // Report the first mismatch
  always_comb begin
    events              = '0;
    events[EV_LOCKSTEP] = lockstep_event;
  end

endmodule
