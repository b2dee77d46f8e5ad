// Regional clock gate with its enable flop
module natron_region_gate (
  input  logic clk_trunk,
  input  logic clk_free,
  input  logic wake,
  input  logic rst_n,
  input  logic test_en,
  output logic en_q,
  output logic gclk
);

  // Open the region one cycle after wake, and throughout its reset
  always_ff @(posedge clk_free) begin
    en_q <= wake | ~rst_n;
  end

  natron_clk_gate u_gate (
    .clk     (clk_trunk),
    .en      (en_q),
    .test_en (test_en),
    .gclk    (gclk)
  );

endmodule
