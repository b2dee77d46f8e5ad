// Valid/ready rules on one channel
`timescale 1ns / 1ps

module stream_check
  import tlp_pkg::*;
#(
  parameter int    WIDTH  = 1,
  parameter int    CTRL   = 1,
  parameter string NAME   = "channel",
  parameter bit    OUTPUT = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             armed,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload,
  input logic [CTRL-1:0]  control
);

  logic             held = 0;
  logic [WIDTH-1:0] held_payload;

  always @(posedge clk) begin
    if (armed) begin
      if (!rst_n && valid === 1'b1 && ready === 1'b1) begin
        fail($sformatf("%s: handshake while its reset is asserted", NAME));
      end
      if ($isunknown(OUTPUT ? valid : ready)) begin
        fail($sformatf("%s: %s is unknown", NAME, OUTPUT ? "valid" : "ready"));
      end
      if (OUTPUT && valid === 1'b1 && $isunknown(control)) begin
        fail($sformatf("%s: control fields unknown while valid", NAME));
      end
      if (OUTPUT && held && rst_n) begin
        if (valid !== 1'b1) begin
          fail($sformatf("%s: valid dropped before ready", NAME));
        end else if (payload !== held_payload) begin
          fail($sformatf("%s: payload changed while waiting for ready", NAME));
        end
      end
    end
    held         = rst_n && valid === 1'b1 && ready !== 1'b1;
    held_payload = payload;
  end

endmodule
