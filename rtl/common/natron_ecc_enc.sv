// Hsiao SEC-DED encoder
module natron_ecc_enc #(
  parameter int DATA_W  = 128,
  parameter int CHECK_W = 9
) (
  input  logic [DATA_W-1:0]  data,
  output logic [CHECK_W-1:0] check
);

  localparam logic [4095:0] HSIAO = natron_ecc_pkg::hsiao_matrix(DATA_W, CHECK_W);
  localparam logic [DATA_W*CHECK_W-1:0] H = HSIAO[DATA_W*CHECK_W-1:0];

  always_comb begin
    check = '0;
    for (int i = 0; i < DATA_W; i++) begin
      if (data[i]) begin
        check = check ^ H[i*CHECK_W +: CHECK_W];
      end
    end
  end

endmodule
