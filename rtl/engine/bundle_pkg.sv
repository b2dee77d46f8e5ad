// Ordering and credit engine bundles
package bundle_pkg;

  // Every input of one engine, as the primary sees it and the shadow two cycles later
  typedef struct packed {
    logic                       ur_idle;
    logic [3:0]                 ur_npd;
    natron_pkg::tx_head_t [7:0] tx_heads;
    logic [31:0]                tx_head_seq;
    logic [1:0][7:0]            posted_marks;
    logic                       np_pend_valid;
    logic [7:0]                 np_pend_seq;
    logic [7:0]                 np_pend_tag;
    logic                       np_pend_ordered;
    logic                       cpl_pend_valid;
    logic [7:0]                 cpl_pend_seq;
    logic [7:0]                 cpl_pend_tag;
    logic                       cpl_pend_ordered;
    logic [7:0]                 posted_retired;
    logic [7:0]                 cr_ph;
    logic [11:0]                cr_pd;
    logic [7:0]                 cr_nph;
    logic [11:0]                cr_npd;
    logic [7:0]                 occ_ph;
    logic [11:0]                occ_pd;
    logic [7:0]                 occ_nph;
    logic [11:0]                occ_npd;
    logic [2:0][7:0]            limit_hdr;
    logic [2:0][11:0]           limit_data;
    logic [2:0]                 infinite_hdr;
    logic [2:0]                 infinite_data;
    logic                       link_up;
    logic                       link_down;
    logic                       fab_reset;
  } oce_in_t;

  // Every decision of one engine, compared before it commits
  typedef struct packed {
    logic        rel_np_lost;
    logic [3:0]  npd_freed;
    logic        pick_valid;
    logic [1:0]  pick_class;
    logic        pick_discard;
    logic [7:0]  rel_np_count;
    logic [7:0]  rel_cpl_count;
    logic [7:0]  alloc_ph;
    logic [11:0] alloc_pd;
    logic [7:0]  alloc_nph;
    logic [11:0] alloc_npd;
  } oce_out_t;

  // Decisions out of reset advertise the full receive capacity
  localparam oce_out_t OCE_OUT_RESET = '{
    rel_np_lost:   1'b0,
    npd_freed:     4'd0,
    pick_valid:    1'b0,
    pick_class:    2'd0,
    pick_discard:  1'b0,
    rel_np_count:  8'd0,
    rel_cpl_count: 8'd0,
    alloc_ph:      8'(natron_pkg::RX_PH_CAP),
    alloc_pd:      12'(natron_pkg::RX_PD_CAP),
    alloc_nph:     8'(natron_pkg::RX_NPH_CAP),
    alloc_npd:     12'(natron_pkg::RX_NPD_CAP)
  };

  // Map a transmit class to its flow-control type (0 P, 1 NP, 2 CPL)
  // Completion and UR heads both spend completion credits.
  function automatic int class_type(input int class_index);
    return (class_index >= 2) ? 2 : class_index;
  endfunction

endpackage
