// Ungated clock branch buffer
module natron_clk_buf (
  input  logic clk,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_L u_buf (
    .A (clk),
    .Y (clk_out)
  );

endmodule
