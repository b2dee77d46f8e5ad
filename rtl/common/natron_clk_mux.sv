// Functional and scan clock select
module natron_clk_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic sel_scan,
  output logic clk_out
);

  logic sel_n;

  // AO22 mux on clock cells so the tree tools see one driver
  INVx2_ASAP7_75t_L u_sel_inv (
    .A (sel_scan),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (sel_n),
    .B1 (clk_scan),
    .B2 (sel_scan),
    .Y  (clk_out)
  );

endmodule
