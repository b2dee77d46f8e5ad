// Binary counter crossing as Gray code
module natron_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] gray_src;
  logic [WIDTH-1:0] gray_dst;

  // Register the Gray code in the source domain
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      gray_src <= '0;
    end else begin
      gray_src <= src_count ^ (src_count >> 1);
    end
  end

  // Check that the count steps by at most one, since a far-domain sample is only safe then
  // The check starts after two reset edges in a row, when a count on a gated clock has been cleared too,
  // because a start from random values holds any count before that. The edge count changes only in assertion
  // actions, so synthesis drops it with the assertions.
  bit [1:0] reset_edges;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      assert (reset_edges == 2'd2) else reset_edges <= reset_edges + 2'd1;
    end else begin
      assert (reset_edges != 2'd1) else reset_edges <= 2'd0;
      assert (reset_edges != 2'd2 || $countones(gray_src ^ (src_count ^ (src_count >> 1))) <= 1)
        else $error("natron_gray_sync: the count stepped by more than one");
    end
  end

  natron_sync #(.WIDTH(WIDTH)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (gray_src),
    .q     (gray_dst)
  );

  // Convert back to binary
  always_comb begin
    dst_count[WIDTH-1] = gray_dst[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      dst_count[i] = dst_count[i+1] ^ gray_dst[i];
    end
  end

endmodule
