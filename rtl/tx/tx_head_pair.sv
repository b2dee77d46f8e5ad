// Two prefetched queue heads
module tx_head_pair #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             update,
  input  logic [WIDTH-1:0] update_data,
  output logic             valid0,
  output logic             valid1,
  output logic [WIDTH-1:0] data0,
  output logic [WIDTH-1:0] data1
);

  logic             next_valid0;
  logic             next_valid1;
  logic [WIDTH-1:0] next_data0;
  logic [WIDTH-1:0] next_data1;

  // Shift on pop, then fill the first free slot
  always_comb begin
    next_valid0 = valid0;
    next_valid1 = valid1;
    next_data0  = update ? update_data : data0;
    next_data1  = data1;
    if (pop) begin
      next_valid0 = valid1;
      next_valid1 = 1'b0;
      next_data0  = data1;
    end
    if (push) begin
      if (!next_valid0) begin
        next_valid0 = 1'b1;
        next_data0  = push_data;
      end else begin
        next_valid1 = 1'b1;
        next_data1  = push_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
    end else begin
      valid0 <= next_valid0;
      valid1 <= next_valid1;
    end
  end

  always_ff @(posedge clk) begin
    data0 <= next_data0;
    data1 <= next_data1;
  end

endmodule
