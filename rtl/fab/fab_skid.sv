// Registered skid buffer
module fab_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             live;
  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic [WIDTH-1:0] hold_next;
  logic [WIDTH-1:0] move_next;

  // Ready comes only from flops, and stays low through reset
  assign in_ready  = live & ~spare_valid;
  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign take      = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live        <= 1'b0;
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      live <= 1'b1;
      if (out_ready || !main_valid) begin
        main_valid  <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // Keep out_ready to the last select of the data path, since it is a late port input
  assign hold_next = main_valid ? main_data : in_data;
  assign move_next = spare_valid ? spare_data : in_data;

  always_ff @(posedge clk) begin
    main_data <= out_ready ? move_next : hold_next;
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
