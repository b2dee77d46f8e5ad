// Small flop FIFO with a bulk mark
module fab_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  input  logic             mark_all,
  output logic             empty,
  output logic             full,
  output logic [WIDTH-1:0] head_data,
  output logic             head_mark
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];
  logic [DEPTH-1:0] mark;
  logic [AW:0]      wr_ptr;
  logic [AW:0]      rd_ptr;
  logic             do_push;
  logic             do_pop;
  logic [AW:0]      count;

  assign count     = wr_ptr - rd_ptr;
  assign empty     = (wr_ptr == rd_ptr);
  assign full      = (count == (AW + 1)'(DEPTH));
  assign head_data = store[rd_ptr[AW-1:0]];
  assign head_mark = mark[rd_ptr[AW-1:0]];
  assign do_push   = push & ~full;
  assign do_pop    = pop & ~empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      mark   <= '0;
    end else begin
      if (do_push) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (do_pop) begin
        rd_ptr <= rd_ptr + 1'b1;
      end

      // Mark the entries held now, not the one pushed with it
      if (mark_all) begin
        mark <= '1;
      end
      if (do_push) begin
        mark[wr_ptr[AW-1:0]] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      store[wr_ptr[AW-1:0]] <= push_data;
    end
  end

endmodule
