// Configuration space and port control registers
module cfg_space (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tl_rst_fab_n,
  input  logic         tl_rst_fab_seen,

  // Register access, one DW, read data a cycle later
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic         acc_config,
  input  logic [11:2]  acc_addr,
  input  logic [3:0]   acc_be,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,

  // Status and events
  input  logic [1:0]   link_state,
  input  logic [7:0]   tl_events,
  input  logic [7:0]   fab_events,
  input  logic         ev_cpl_timeout,
  input  logic         ev_unexpected,
  input  logic         ev_ecc_single,
  input  logic         ev_ecc_double,
  input  logic         ev_internal,
  input  logic         ev_ur_cpl,
  input  logic         ev_ca_cpl,
  input  logic         msg_valid,
  input  logic [1:0]   msg_severity,
  input  logic [15:0]  msg_source,

  // Settings
  output logic         cfg_mse,
  output logic         cfg_bme,
  output logic         cfg_mps_256,
  output logic         cfg_rcb_128,
  output logic [7:0]   sec_bus,
  output logic [7:0]   sub_bus,
  output logic [63:0]  mem_base,
  output logic [63:0]  mem_limit,
  output logic [63:0]  pf_base,
  output logic [63:0]  pf_limit,
  output logic [15:0]  cpl_timeout,

  // Injection and interrupt
  output logic [2:0]   inj_queue,
  output logic         inj_double,
  output logic [7:0]   inj_first,
  output logic [7:0]   inj_second,
  output logic         inj_ecc_fab,
  output logic         inj_ecc_toggle,
  output logic         inj_lockstep_toggle,
  output logic         irq_err
);

  import natron_pkg::*;

  localparam logic [1:0] SEV_COR      = 2'd0;
  localparam logic [1:0] SEV_NONFATAL = 2'd1;
  localparam logic [1:0] SEV_FATAL    = 2'd2;

  // Uncorrectable error bits held in AER
  localparam logic [31:0] UNC_BITS = 32'h0057_5000;
  localparam logic [31:0] COR_BITS = 32'h0000_4000;

  // Port control registers
  logic [2:0]  pcr_queue;
  logic        pcr_double;
  logic [7:0]  pcr_column;
  logic [6:0]  pcr_span;
  logic [15:0] pcr_timeout;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrected;

  // Type 1 header
  logic [15:0] command;
  logic [15:0] sec_status;
  logic [7:0]  cache_line;
  logic [7:0]  pri_bus;
  logic [11:0] mem_base_hi;
  logic [11:0] mem_limit_hi;
  logic [11:0] pf_base_hi;
  logic [11:0] pf_limit_hi;
  logic [31:0] pf_base_up;
  logic [31:0] pf_limit_up;
  logic [7:0]  int_line;
  logic [15:0] bridge_ctl;

  // PCI Express capability
  logic [15:0] dev_ctl;
  logic [3:0]  dev_status;
  logic [15:0] link_ctl;
  logic [3:0]  root_ctl;
  logic [3:0]  link_ctl2;

  // AER
  logic [31:0] unc_status;
  logic [31:0] unc_mask;
  logic [31:0] unc_sev;
  logic [31:0] cor_status;
  logic [31:0] cor_mask;
  logic [4:0]  first_err;
  logic [2:0]  root_err_cmd;
  logic [6:0]  root_err_status;
  logic [31:0] err_source;

  logic        link_up;
  logic        link_reset;
  logic        lockstep;
  logic        pcr_write;
  logic        cfg_write;
  logic [31:0] byte_mask;
  logic [31:0] w1c;
  logic [31:0] unc_set;
  logic [31:0] cor_set;
  logic [31:0] unc_report;
  logic        own_cor;
  logic        own_nonfatal;
  logic        own_fatal;
  logic        cor_detected;
  logic        nonfatal_detected;
  logic        fatal_detected;
  logic        cor_hit;
  logic        nonfatal_hit;
  logic        fatal_hit;
  logic [15:0] cor_source;
  logic [15:0] unc_source;
  logic [2:0]  single_count;
  logic [2:0]  double_count;
  logic [31:0] read_pcr;
  logic [31:0] read_cfg;
  logic [4:0]  first_unc_bit;

  // The link side counts as in reset from the moment its reset is seen here, although the fabric ends of
  // the queues wait for open write bursts before they are reset
  assign link_reset = ~tl_rst_fab_n | tl_rst_fab_seen;
  assign link_up    = link_state[0] & ~link_reset;
  assign lockstep   = link_state[1];

  assign pcr_write = acc_valid & acc_write & ~acc_config;
  assign cfg_write = acc_valid & acc_write & acc_config;
  assign byte_mask = {{8{acc_be[3]}}, {8{acc_be[2]}}, {8{acc_be[1]}}, {8{acc_be[0]}}};
  assign w1c       = acc_wdata & byte_mask;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value,
                                        input logic [31:0] lanes, input logic [31:0] writable);
    return (old_value & ~(lanes & writable)) | (new_value & lanes & writable);
  endfunction

  // Collect the events of this cycle
  assign unc_set = ({31'd0, tl_events[EV_POISONED]} << 12)
                 | ({31'd0, ev_cpl_timeout} << 14)
                 | ({31'd0, tl_events[EV_UNEXPECTED_CPL] | ev_unexpected} << 16)
                 | ({31'd0, tl_events[EV_RX_OVERFLOW]} << 17)
                 | ({31'd0, tl_events[EV_MALFORMED]} << 18)
                 | ({31'd0, tl_events[EV_UNSUPPORTED]} << 20)
                 | ({31'd0, tl_events[EV_ECC_DOUBLE] | tl_events[EV_LOCKSTEP] | fab_events[1]
                            | fab_events[5] | ev_ecc_double | ev_internal} << 22);
  assign cor_set = {31'd0, tl_events[EV_ECC_SINGLE] | fab_events[0] | fab_events[4] | ev_ecc_single} << 14;

  assign unc_report   = unc_set & ~unc_mask;
  assign own_cor      = |(cor_set & ~cor_mask);
  assign own_nonfatal = |(unc_report & ~unc_sev);
  assign own_fatal    = |(unc_report & unc_sev);

  // Device Status logs errors whatever the AER masks hold
  assign cor_detected      = |cor_set;
  assign nonfatal_detected = |(unc_set & ~unc_sev);
  assign fatal_detected    = |(unc_set & unc_sev);

  // Errors of the port itself count as messages from its own requester ID
  assign cor_hit      = own_cor | (msg_valid & (msg_severity == SEV_COR));
  assign nonfatal_hit = own_nonfatal | (msg_valid & (msg_severity == SEV_NONFATAL));
  assign fatal_hit    = own_fatal | (msg_valid & (msg_severity == SEV_FATAL));
  assign cor_source   = (msg_valid & (msg_severity == SEV_COR)) ? msg_source : 16'h0000;
  assign unc_source   = (msg_valid & (msg_severity != SEV_COR)) ? msg_source : 16'h0000;

  assign single_count = 3'(tl_events[EV_ECC_SINGLE]) + 3'(fab_events[0]) + 3'(fab_events[4]) + 3'(ev_ecc_single);
  assign double_count = 3'(tl_events[EV_ECC_DOUBLE]) + 3'(fab_events[1]) + 3'(fab_events[5]) + 3'(ev_ecc_double);

  always_comb begin
    first_unc_bit = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (unc_report[i]) begin
        first_unc_bit = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcr_queue           <= 3'd0;
      pcr_double          <= 1'b0;
      pcr_column          <= 8'd0;
      pcr_span            <= 7'd0;
      pcr_timeout         <= 16'd1000;
      ecc_corrected       <= 16'd0;
      ecc_uncorrected     <= 16'd0;
      inj_ecc_fab         <= 1'b0;
      inj_ecc_toggle      <= 1'b0;
      inj_lockstep_toggle <= 1'b0;
      command             <= 16'd0;
      sec_status          <= 16'd0;
      cache_line          <= 8'd0;
      pri_bus             <= 8'd0;
      sec_bus             <= 8'd0;
      sub_bus             <= 8'd0;
      mem_base_hi         <= 12'd0;
      mem_limit_hi        <= 12'd0;
      pf_base_hi          <= 12'd0;
      pf_limit_hi         <= 12'd0;
      pf_base_up          <= 32'd0;
      pf_limit_up         <= 32'd0;
      int_line            <= 8'd0;
      bridge_ctl          <= 16'd0;
      dev_ctl             <= 16'h2810;
      dev_status          <= 4'd0;
      link_ctl            <= 16'd0;
      root_ctl            <= 4'd0;
      link_ctl2           <= 4'd4;
      unc_status          <= 32'd0;
      unc_mask            <= 32'h0040_0000;
      unc_sev             <= 32'h0046_0000;
      cor_status          <= 32'd0;
      cor_mask            <= 32'h0000_4000;
      first_err           <= 5'd0;
      root_err_cmd        <= 3'd0;
      root_err_status     <= 7'd0;
      err_source          <= 32'd0;
      irq_err             <= 1'b0;
    end else begin
      inj_ecc_fab <= 1'b0;

      // Port control register writes
      if (pcr_write) begin
        case (acc_addr)
          10'h004: begin
            if (acc_be[0]) begin
              pcr_queue <= acc_wdata[2:0];
            end
            if (acc_be[1]) begin
              pcr_double <= acc_wdata[8];
            end
            if (acc_be[2]) begin
              pcr_column <= acc_wdata[23:16];
            end
            if (acc_be[3]) begin
              pcr_span <= acc_wdata[30:24];
            end
            if (acc_be[3] && acc_wdata[31]) begin
              inj_ecc_fab    <= 1'b1;
              inj_ecc_toggle <= ~inj_ecc_toggle;
            end
          end
          10'h005: begin
            if (acc_be[0] && acc_wdata[0]) begin
              inj_lockstep_toggle <= ~inj_lockstep_toggle;
            end
          end
          10'h008: begin
            pcr_timeout <= 16'(merge({16'd0, pcr_timeout}, acc_wdata, byte_mask, 32'h0000_FFFF));
          end
          default: begin
          end
        endcase
      end

      // Type 1 header and capability writes
      if (cfg_write) begin
        case (acc_addr)
          10'h001: begin
            command    <= 16'(merge({16'd0, command}, acc_wdata, byte_mask, 32'h0000_0546));
          end
          10'h003: begin
            cache_line <= 8'(merge({24'd0, cache_line}, acc_wdata, byte_mask, 32'h0000_00FF));
          end
          10'h006: begin
            pri_bus <= 8'(merge({24'd0, pri_bus}, acc_wdata, byte_mask, 32'h0000_00FF));
            sec_bus <= 8'(merge({16'd0, sec_bus, 8'd0}, acc_wdata, byte_mask, 32'h0000_FF00) >> 8);
            sub_bus <= 8'(merge({8'd0, sub_bus, 16'd0}, acc_wdata, byte_mask, 32'h00FF_0000) >> 16);
          end
          10'h007: begin
            sec_status <= sec_status & ~(w1c[31:16] & 16'hF000);
          end
          10'h008: begin
            mem_base_hi  <= 12'(merge({16'd0, mem_base_hi, 4'd0}, acc_wdata, byte_mask, 32'h0000_FFF0) >> 4);
            mem_limit_hi <= 12'(merge({mem_limit_hi, 20'd0}, acc_wdata, byte_mask, 32'hFFF0_0000) >> 20);
          end
          10'h009: begin
            pf_base_hi  <= 12'(merge({16'd0, pf_base_hi, 4'd0}, acc_wdata, byte_mask, 32'h0000_FFF0) >> 4);
            pf_limit_hi <= 12'(merge({pf_limit_hi, 20'd0}, acc_wdata, byte_mask, 32'hFFF0_0000) >> 20);
          end
          10'h00A: begin
            pf_base_up <= merge(pf_base_up, acc_wdata, byte_mask, 32'hFFFF_FFFF);
          end
          10'h00B: begin
            pf_limit_up <= merge(pf_limit_up, acc_wdata, byte_mask, 32'hFFFF_FFFF);
          end
          10'h00F: begin
            int_line   <= 8'(merge({24'd0, int_line}, acc_wdata, byte_mask, 32'h0000_00FF));
            bridge_ctl <= 16'(merge({bridge_ctl, 16'd0}, acc_wdata, byte_mask, 32'h0043_0000) >> 16);
          end
          10'h012: begin
            dev_ctl    <= 16'(merge({16'd0, dev_ctl}, acc_wdata, byte_mask, 32'h0000_79FF));
            dev_status <= dev_status & ~w1c[19:16];
          end
          10'h014: begin
            link_ctl <= 16'(merge({16'd0, link_ctl}, acc_wdata, byte_mask, 32'h0000_00D8));
          end
          10'h017: begin
            root_ctl <= 4'(merge({28'd0, root_ctl}, acc_wdata, byte_mask, 32'h0000_000F));
          end
          10'h01C: begin
            link_ctl2 <= 4'(merge({28'd0, link_ctl2}, acc_wdata, byte_mask, 32'h0000_000F));
          end
          10'h041: begin
            unc_status <= unc_status & ~(w1c & UNC_BITS);
          end
          10'h042: begin
            unc_mask <= merge(unc_mask, acc_wdata, byte_mask, UNC_BITS);
          end
          10'h043: begin
            unc_sev <= merge(unc_sev, acc_wdata, byte_mask, UNC_BITS);
          end
          10'h044: begin
            cor_status <= cor_status & ~(w1c & COR_BITS);
          end
          10'h045: begin
            cor_mask <= merge(cor_mask, acc_wdata, byte_mask, COR_BITS);
          end
          10'h04B: begin
            root_err_cmd <= 3'(merge({29'd0, root_err_cmd}, acc_wdata, byte_mask, 32'h0000_0007));
          end
          10'h04C: begin
            root_err_status <= root_err_status & ~w1c[6:0];
          end
          default: begin
          end
        endcase
      end

      // Count ECC events, saturating
      if (ecc_corrected > 16'hFFFF - 16'(single_count)) begin
        ecc_corrected <= 16'hFFFF;
      end else begin
        ecc_corrected <= ecc_corrected + 16'(single_count);
      end
      if (ecc_uncorrected > 16'hFFFF - 16'(double_count)) begin
        ecc_uncorrected <= 16'hFFFF;
      end else begin
        ecc_uncorrected <= ecc_uncorrected + 16'(double_count);
      end

      // Log errors after any clear in the same cycle
      if (|unc_set) begin
        unc_status <= (cfg_write && acc_addr == 10'h041 ? unc_status & ~(w1c & UNC_BITS) : unc_status) | unc_set;
      end
      if (|cor_set) begin
        cor_status <= (cfg_write && acc_addr == 10'h044 ? cor_status & ~(w1c & COR_BITS) : cor_status) | cor_set;
      end
      if (|unc_report && !unc_status[first_err]) begin
        first_err <= first_unc_bit;
      end
      if (cor_detected || nonfatal_detected || fatal_detected) begin
        dev_status <= (cfg_write && acc_addr == 10'h012 ? dev_status & ~w1c[19:16] : dev_status)
                    | {tl_events[EV_UNSUPPORTED], fatal_detected, nonfatal_detected, cor_detected};
      end

      // Secondary status from completions and messages seen below the port
      if (tl_events[EV_POISONED] || ev_ur_cpl || ev_ca_cpl || (msg_valid && msg_severity != SEV_COR)) begin
        sec_status <= (cfg_write && acc_addr == 10'h007 ? sec_status & ~(w1c[31:16] & 16'hF000) : sec_status)
                    | {tl_events[EV_POISONED], msg_valid & (msg_severity != SEV_COR), ev_ur_cpl, ev_ca_cpl, 12'd0};
      end

      // Root error status, with the first source kept until its bit is cleared
      if (cor_hit || nonfatal_hit || fatal_hit) begin
        logic [6:0] status_now;
        status_now = (cfg_write && acc_addr == 10'h04C) ? root_err_status & ~w1c[6:0] : root_err_status;
        if (cor_hit) begin
          if (status_now[0]) begin
            status_now[1] = 1'b1;
          end else begin
            status_now[0]    = 1'b1;
            err_source[15:0] <= cor_source;
          end
        end
        if (nonfatal_hit || fatal_hit) begin
          if (status_now[2]) begin
            status_now[3] = 1'b1;
          end else begin
            status_now[2]     = 1'b1;
            status_now[4]     = fatal_hit;
            err_source[31:16] <= unc_source;
          end
        end
        status_now[5]   = status_now[5] | nonfatal_hit;
        status_now[6]   = status_now[6] | fatal_hit;
        root_err_status <= status_now;
      end

      irq_err <= (root_err_status[0] & root_err_cmd[0])
               | (root_err_status[5] & root_err_cmd[1])
               | (root_err_status[6] & root_err_cmd[2])
               | lockstep;
    end
  end

  // Port control register reads
  always_comb begin
    read_pcr = 32'd0;
    case (acc_addr)
      10'h000: read_pcr = 32'h4E54_4C01;
      10'h001: read_pcr = {28'd0, link_up & ~lockstep, lockstep, link_reset, link_up};
      10'h004: read_pcr = {1'b0, pcr_span, pcr_column, 7'd0, pcr_double, 5'd0, pcr_queue};
      10'h006: read_pcr = {16'd0, ecc_corrected};
      10'h007: read_pcr = {16'd0, ecc_uncorrected};
      10'h008: read_pcr = {16'd0, pcr_timeout};
      default: read_pcr = 32'd0;
    endcase
  end

  // Configuration space reads
  always_comb begin
    read_cfg = 32'd0;
    case (acc_addr)
      10'h000: read_cfg = 32'h7201_1E5C;
      10'h001: read_cfg = {16'h0010, command};
      10'h002: read_cfg = 32'h0604_0000;
      10'h003: read_cfg = {8'h00, 8'h01, 8'h00, cache_line};
      10'h006: read_cfg = {8'h00, sub_bus, sec_bus, pri_bus};
      10'h007: read_cfg = {sec_status, 16'h0000};
      10'h008: read_cfg = {mem_limit_hi, 4'h0, mem_base_hi, 4'h0};
      10'h009: read_cfg = {pf_limit_hi, 4'h1, pf_base_hi, 4'h1};
      10'h00A: read_cfg = pf_base_up;
      10'h00B: read_cfg = pf_limit_up;
      10'h00D: read_cfg = 32'h0000_0040;
      10'h00F: read_cfg = {bridge_ctl, 8'h00, int_line};
      10'h010: read_cfg = 32'h0042_0010;
      10'h011: read_cfg = 32'h0000_8001;
      10'h012: read_cfg = {12'd0, dev_status, dev_ctl};
      10'h013: read_cfg = 32'h0010_0044;
      10'h014: read_cfg = {2'b00, link_up, 3'b000, link_up ? 6'd4 : 6'd0, 4'h4, link_ctl};
      10'h017: read_cfg = {16'd0, 12'd0, root_ctl};
      10'h01B: read_cfg = 32'h0000_001E;
      10'h01C: read_cfg = {16'd0, 12'd0, link_ctl2};
      10'h040: read_cfg = 32'h0002_0001;
      10'h041: read_cfg = unc_status;
      10'h042: read_cfg = unc_mask;
      10'h043: read_cfg = unc_sev;
      10'h044: read_cfg = cor_status;
      10'h045: read_cfg = cor_mask;
      10'h046: read_cfg = {27'd0, first_err};
      10'h04B: read_cfg = {29'd0, root_err_cmd};
      10'h04C: read_cfg = {25'd0, root_err_status};
      10'h04D: read_cfg = err_source;
      default: read_cfg = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (acc_valid && !acc_write) begin
      acc_rdata <= acc_config ? read_cfg : read_pcr;
    end
  end

  // Settings to the rest of the bridge
  assign cfg_mse     = command[1];
  assign cfg_bme     = command[2];
  assign cfg_rcb_128 = link_ctl[3];
  assign mem_base    = {32'd0, mem_base_hi, 20'h00000};
  assign mem_limit   = {32'd0, mem_limit_hi, 20'hFFFFF};
  assign pf_base     = {pf_base_up, pf_base_hi, 20'h00000};
  assign pf_limit    = {pf_limit_up, pf_limit_hi, 20'hFFFFF};
  assign cpl_timeout = pcr_timeout;
  assign inj_queue   = pcr_queue;
  assign inj_double  = pcr_double;
  assign inj_first   = pcr_column;
  assign inj_second  = pcr_column + {1'b0, pcr_span} + 8'd1;

  // Register the payload size flag, because it crosses to tl_clk through a one-bit synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_mps_256 <= 1'b0;
    end else begin
      cfg_mps_256 <= dev_ctl[7:5] != 3'd0;
    end
  end

endmodule
