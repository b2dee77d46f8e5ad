// Reset bridge without the handshake
module natron_rst_bridge (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic scan_mode,
  output logic src_logic_rst_n,
  output logic src_end_rst_n,

  input  logic dst_clk,
  input  logic dst_busy,
  output logic dst_hold,
  output logic dst_rst_n
);

  // Assert the far reset asynchronously, whatever the far domain is doing, and reset the own ends at once
  natron_rst_sync u_far_sync (
    .clk       (dst_clk),
    .arst_n    (src_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (dst_rst_n)
  );

  assign src_logic_rst_n = src_rst_n;
  assign src_end_rst_n   = src_rst_n;
  assign dst_hold        = ~dst_rst_n;

endmodule
