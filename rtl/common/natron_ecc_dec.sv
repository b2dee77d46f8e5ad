// Hsiao SEC-DED decoder and corrector
module natron_ecc_dec #(
  parameter int DATA_W  = 128,
  parameter int CHECK_W = 9
) (
  input  logic [DATA_W-1:0]  data,
  input  logic [CHECK_W-1:0] check,
  output logic [DATA_W-1:0]  data_out,
  output logic               single_err,
  output logic               double_err
);

  localparam logic [4095:0] HSIAO = natron_ecc_pkg::hsiao_matrix(DATA_W, CHECK_W);
  localparam logic [DATA_W*CHECK_W-1:0] H = HSIAO[DATA_W*CHECK_W-1:0];

  logic [CHECK_W-1:0] syndrome;
  logic [DATA_W-1:0]  flip;

  always_comb begin
    syndrome = check;
    for (int i = 0; i < DATA_W; i++) begin
      if (data[i]) begin
        syndrome = syndrome ^ H[i*CHECK_W +: CHECK_W];
      end
    end
  end

  // Locate a single data-bit error by its column
  always_comb begin
    for (int i = 0; i < DATA_W; i++) begin
      flip[i] = (syndrome == H[i*CHECK_W +: CHECK_W]);
    end
  end

  assign data_out = data ^ flip;

  // A single error is a data column or a lone check bit; any other syndrome is uncorrectable
  assign single_err = (|flip) | ($countones(syndrome) == 1);
  assign double_err = (syndrome != '0) & ~single_err;

endmodule
