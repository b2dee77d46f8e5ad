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
  input  logic             push_stale,
  input  logic             mark_stale,
  output logic             valid0,
  output logic             valid1,
  output logic [WIDTH-1:0] data0,
  output logic [WIDTH-1:0] data1,
  output logic             stale0,
  output logic             stale1
);

  logic             next_valid0;
  logic             next_valid1;
  logic [WIDTH-1:0] next_data0;
  logic [WIDTH-1:0] next_data1;
  logic             next_stale0;
  logic             next_stale1;

  // Shift on pop, then fill the first free slot
  always_comb begin
    next_valid0 = valid0;
    next_valid1 = valid1;
    next_data0  = update ? update_data : data0;
    next_data1  = data1;
    next_stale0 = stale0;
    next_stale1 = stale1;
    if (pop) begin
      next_valid0 = valid1;
      next_valid1 = 1'b0;
      next_data0  = data1;
      next_stale0 = stale1;
    end
    if (push) begin
      if (!next_valid0) begin
        next_valid0 = 1'b1;
        next_data0  = push_data;
        next_stale0 = push_stale;
      end else begin
        next_valid1 = 1'b1;
        next_data1  = push_data;
        next_stale1 = push_stale;
      end
    end
  end

  // Mark both heads as queued before a link-down
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      stale0 <= 1'b0;
      stale1 <= 1'b0;
    end else begin
      valid0 <= next_valid0;
      valid1 <= next_valid1;
      stale0 <= next_stale0 | mark_stale;
      stale1 <= next_stale1 | mark_stale;
    end
  end

  always_ff @(posedge clk) begin
    data0 <= next_data0;
    data1 <= next_data1;
  end

endmodule
