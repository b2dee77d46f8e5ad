// Pulse crossing by toggle
module natron_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else if (src_pulse) begin
      toggle <= ~toggle;
    end
  end

  natron_sync #(.WIDTH(1)) u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
    end
  end

  assign dst_pulse = toggle_sync ^ toggle_seen;

endmodule
