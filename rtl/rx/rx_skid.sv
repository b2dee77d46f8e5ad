// Receive input skid buffer
module rx_skid #(
  parameter int WIDTH = 134
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_space,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [2];
  logic             wr_index;
  logic             rd_index;
  logic [1:0]       count;
  logic             push;
  logic             pop;
  logic [1:0]       count_next;

  assign push = in_valid & in_space;
  assign pop  = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  // Capture the port straight into the free entry; valid only moves the pointer
  always_ff @(posedge clk) begin
    if (in_space) begin
      entry[wr_index] <= in_data;
    end
  end

  // Space is a register, so no input reaches the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_index  <= 1'b0;
      rd_index  <= 1'b0;
      count     <= 2'd0;
      in_space  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push) begin
        wr_index <= ~wr_index;
      end
      if (pop) begin
        rd_index <= ~rd_index;
      end
      count     <= count_next;
      in_space  <= (count_next != 2'd2);
      out_valid <= (count_next != 2'd0);
    end
  end

  assign out_data = entry[rd_index];

endmodule
