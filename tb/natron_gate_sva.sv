// Regional gate wake checks
// These binds reach inside the block, which the sign-off bench must not do, so this file stays out of the
// bench files of design.json and runs from make gate-wake instead.
`timescale 1ns / 1ps

package natron_gate_pkg;
  localparam int GATES = 4;
  localparam string NAMES [GATES] = '{"rg_rx", "rg_tx", "rg_oce_p", "rg_oce_s"};

  bit attached [GATES] = '{default: 1'b0};
  int open_run [GATES] = '{default: 0};

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int gate_of(string path);
    for (int g = 0; g < GATES; g++) begin
      if (contains(path, NAMES[g])) return g;
    end
    return -1;
  endfunction
endpackage

// Watch one gate cell
// The probe sits on the ICG cell, so it also finds the gates of a netlist whose units are flattened.
module natron_gate_probe (
  input logic clk,
  input logic ena,
  input logic se
);
  int gate;

  initial begin
    gate = natron_gate_pkg::gate_of($sformatf("%m"));
    if (gate < 0) begin
      $error("gate wake: no regional gate in the path %m");
    end else begin
      natron_gate_pkg::attached[gate] = 1'b1;
    end
  end

  // Sample mid-cycle, when the enable and the scan enable are settled
  always @(negedge clk) begin
    if (gate >= 0) begin
      natron_gate_pkg::open_run[gate] = (ena === 1'b0 && se === 1'b0) ? 0 : natron_gate_pkg::open_run[gate] + 1;
    end
  end
endmodule

// Check the gates at each quiet point of the testbench
// The testbench counts a quiet point after 24 cycles with no traffic. A gate open through all of them is
// held awake, since the longest close bound is 5 idle cycles.
module natron_gate_quiet #(
  parameter int CYCLES = 24
) (
  input int quiesced
);
  int checked = 0;

  always @(quiesced) begin
    if (quiesced > 0) begin
      int watched;
      watched = 0;
      for (int g = 0; g < natron_gate_pkg::GATES; g++) begin
        if (natron_gate_pkg::attached[g]) watched++;
        if (natron_gate_pkg::attached[g] && natron_gate_pkg::open_run[g] >= CYCLES) begin
          $error("gate wake: %s stayed open through %0d quiet cycles", natron_gate_pkg::NAMES[g], CYCLES);
        end
      end
      if (watched != natron_gate_pkg::GATES) begin
        $error("gate wake: %0d of %0d gate cells watched at a quiet point", watched, natron_gate_pkg::GATES);
      end
      checked++;
    end
  end

  final begin
    $display("gate wake: %0d quiet points checked", checked);
  end
endmodule

// Bound the wake of one gate
// work is the region's work terms, held its reset terms, and need a level that requires the gate open in
// the same cycle and for TRAIL cycles after.
module natron_gate_bounds #(
  parameter int GATE  = 0,
  parameter int CLOSE = 2,
  parameter int TRAIL = 0
) (
  input logic clk,
  input logic work,
  input logic held,
  input logic need,
  input logic en,
  input logic test_en
);
  localparam string NAME = natron_gate_pkg::NAMES[GATE];

  bit         armed = 1'b0;
  int         idle  = 0;
  logic [1:0] need_seen = '0;

  // Judge nothing before the first reset, because a random start holds any enable
  // Everything is sampled on the falling edge, where the enable flops and the gated registers have settled.
  // A reset can assert between that edge and the next rising one, so the checks also stand down while it is
  // held, which is at least four cycles.
  always @(negedge clk) begin
    if (held === 1'b1) armed <= 1'b1;
    idle      <= (work !== 1'b0 || held !== 1'b0) ? 0 : (idle < CLOSE ? idle + 1 : idle);
    need_seen <= {need_seen[0], need === 1'b1};
  end

  // Open from the cycle after work is pending
  wake_open: assert property (@(negedge clk) disable iff (!armed || held !== 1'b0 || test_en !== 1'b0) work |=> en)
    else $error("gate wake: %s closed in the cycle after its region had work", NAME);

  // Closed once the region has been idle for CLOSE cycles
  wake_close: assert property (@(negedge clk) disable iff (!armed || held !== 1'b0 || test_en !== 1'b0) idle >= CLOSE |-> !en)
    else $error("gate wake: %s still open after %0d idle cycles of its region", NAME, CLOSE);

  // Open with need and for TRAIL cycles after
  wake_need: assert property (@(negedge clk) disable iff (!armed || held !== 1'b0 || test_en !== 1'b0)
                              (need || (TRAIL > 0 && need_seen[0]) || (TRAIL > 1 && need_seen[1])) |-> en)
    else $error("gate wake: %s closed in a cycle that needs it open", NAME);

  // Check that the gate cell of this region is watched too
  initial begin
    @(negedge clk);
    if (!natron_gate_pkg::attached[GATE]) $error("gate wake: no probe on the cell of %s", NAME);
  end
endmodule

bind ICGx2_ASAP7_75t_L natron_gate_probe u_gate_probe (
  .clk (CLK),
  .ena (ENA),
  .se  (SE)
);

bind natron_tl_tb natron_gate_quiet u_gate_quiet (
  .quiesced (quiesced)
);

bind rx_path natron_gate_bounds #(.GATE(0), .CLOSE(2)) u_rx_wake_bounds (
  .clk     (clk_tl_free),
  .work    (dl_rx_valid | skid_valid | checker_busy | hdr_busy | payload_busy | inj_request
            | u_fab_bridge.u_cpu_cpl_queue.tl_busy),
  .held    (~tl_q_rst_n | ~tl_rst_n | ~u_fab_bridge.u_cpu_cpl_queue.tl_ok | ~rg_rx.rst_n),
  .need    (1'b0),
  .en      (rx_clk_en),
  .test_en (rg_rx.test_en)
);

bind tx_path natron_gate_bounds #(.GATE(1), .CLOSE(2)) u_tx_wake_bounds (
  .clk     (clk_tl_free),
  .work    (activity | u_engine.tx_commit_wake),
  .held    (~tl_end_rst_n | ~rg_tx.rst_n),
  .need    (commit_valid),
  .en      (tx_clk_en),
  .test_en (rg_tx.test_en)
);

bind engine natron_gate_bounds #(.GATE(2), .CLOSE(3)) u_oce_p_wake_bounds (
  .clk     (clk_tl_free),
  .work    (primary_busy | fc_update | inject_pending),
  .held    (~tl_rst_n | ~rg_oce_p.rst_n),
  .need    (1'b0),
  .en      (oce_p_clk_en),
  .test_en (rg_oce_p.test_en)
);

bind engine natron_gate_bounds #(.GATE(3), .CLOSE(5), .TRAIL(2)) u_oce_s_wake_bounds (
  .clk     (clk_tl_free),
  .work    (primary_busy | fc_update | inject_pending),
  .held    (~tl_rst_n | ~rg_oce_s.rst_n),
  .need    (oce_p_clk_en),
  .en      (oce_s_clk_en),
  .test_en (rg_oce_s.test_en)
);
