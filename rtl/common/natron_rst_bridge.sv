// Reset handshake into the far domain
module natron_rst_bridge (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic scan_mode,
  output logic src_logic_rst_n,
  output logic src_end_rst_n,

  input  logic dst_clk,
  input  logic dst_busy,
  output logic dst_hold,
  output logic dst_rst_n
);

  logic request;
  logic request_dst;
  logic applied;
  logic ack;

  // Request the far reset until the far domain has applied it
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request <= 1'b1;
    end else if (ack) begin
      request <= 1'b0;
    end
  end

  natron_sync #(.WIDTH(1)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_dst)
  );

  // Apply it once no transfer in progress reads the far queue ends
  always_ff @(posedge dst_clk) begin
    if (!request_dst) begin
      applied <= 1'b0;
    end else if (!dst_busy) begin
      applied <= 1'b1;
    end
  end

  natron_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (src_clk),
    .rst_n (1'b1),
    .d     (applied),
    .q     (ack)
  );

  // Reset the own queue ends only while the far ends are in reset, and keep the domain closed until the
  // far domain has released them again
  assign src_end_rst_n   = ~ack | scan_mode;
  assign src_logic_rst_n = src_rst_n & ((~request & ~ack) | scan_mode);

  assign dst_hold  = request_dst & ~scan_mode;
  assign dst_rst_n = ~applied | scan_mode;

endmodule
