// Natron-TL shared definitions
package natron_pkg;

  // Transmit classes, in pick priority order after ordering rules
  localparam logic [1:0] CLASS_P   = 2'd0;
  localparam logic [1:0] CLASS_NP  = 2'd1;
  localparam logic [1:0] CLASS_CPL = 2'd2;
  localparam logic [1:0] CLASS_UR  = 2'd3;

  // Receive credit capacities advertised at InitFC
  localparam int RX_PH_CAP  = 32;
  localparam int RX_PD_CAP  = 128;
  localparam int RX_NPH_CAP = 32;
  localparam int RX_NPD_CAP = 2;

  // ECC injection queue codes of PCR_ECC_INJECT
  localparam logic [2:0] ECCQ_RX_PAYLOAD = 3'd0;
  localparam logic [2:0] ECCQ_RX_HEADER  = 3'd1;
  localparam logic [2:0] ECCQ_TX_PAYLOAD = 3'd2;
  localparam logic [2:0] ECCQ_TX_HEADER  = 3'd3;
  localparam logic [2:0] ECCQ_MMIO       = 3'd4;
  localparam logic [2:0] ECCQ_CPU_CPL    = 3'd5;
  localparam logic [2:0] ECCQ_UR_CPL     = 3'd6;

  // Link-side error events, one bit each, carried to the fabric side for AER
  localparam int EV_MALFORMED      = 0;
  localparam int EV_UNSUPPORTED    = 1;
  localparam int EV_UNEXPECTED_CPL = 2;
  localparam int EV_POISONED       = 3;
  localparam int EV_ECC_SINGLE     = 4;
  localparam int EV_ECC_DOUBLE     = 5;
  localparam int EV_LOCKSTEP       = 6;
  localparam int EV_RX_OVERFLOW    = 7;

  // One transmit class head as the engine sees it
  // A head with drop set is picked without credit or ordering and committed as a discard
  typedef struct packed {
    logic       valid;
    logic [4:0] data_credits;
    logic       ordered;
    logic       drop;
    logic [7:0] posted_tag;
  } tx_head_t;

endpackage
