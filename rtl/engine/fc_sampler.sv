// Flow-control update sampler
module fc_sampler (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             dl_fc_valid,
  input  logic [1:0]       dl_fc_type,
  input  logic [7:0]       dl_fc_hdr,
  input  logic [11:0]      dl_fc_data,
  input  logic             dl_link_up,
  input  logic             link_down_taken,
  output logic             link_up,
  output logic             link_down,
  output logic             fc_update,
  output logic [2:0][7:0]  limit_hdr,
  output logic [2:0][11:0] limit_data,
  output logic [2:0]       infinite_hdr,
  output logic [2:0]       infinite_data
);

  logic link_fall;

  assign link_fall = link_up & ~dl_link_up;

  // Sample the ports straight into the limit registers
  // A fall of dl_link_up clears every type first, so an InitFC in the same cycle still lands.
  // An InitFC is taken even in reset. The synchronized reset is released two cycles after tl_rst_n, and the
  // data link layer may send its first InitFC in the first cycle after tl_rst_n rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up   <= 1'b0;
      link_down <= 1'b0;
      fc_update <= 1'b0;
      for (int t = 0; t < 3; t++) begin
        if (dl_fc_valid && !dl_link_up && dl_fc_type == 2'(t)) begin
          limit_hdr[t]     <= dl_fc_hdr;
          limit_data[t]    <= dl_fc_data;
          infinite_hdr[t]  <= dl_fc_hdr == 8'd0;
          infinite_data[t] <= dl_fc_data == 12'd0;
        end else begin
          limit_hdr[t]     <= '0;
          limit_data[t]    <= '0;
          infinite_hdr[t]  <= 1'b0;
          infinite_data[t] <= 1'b0;
        end
      end
    end else begin
      link_up   <= dl_link_up;
      fc_update <= dl_fc_valid;

      // Hold the link-down event until the primary engine has been clocked with it
      link_down <= link_fall | (link_down & ~link_down_taken);

      for (int t = 0; t < 3; t++) begin
        if (link_fall) begin
          limit_hdr[t]     <= '0;
          limit_data[t]    <= '0;
          infinite_hdr[t]  <= 1'b0;
          infinite_data[t] <= 1'b0;
        end

        if (dl_fc_valid && dl_fc_type == 2'(t)) begin
          if (!dl_link_up) begin
            limit_hdr[t]     <= dl_fc_hdr;
            limit_data[t]    <= dl_fc_data;
            infinite_hdr[t]  <= dl_fc_hdr == 8'd0;
            infinite_data[t] <= dl_fc_data == 12'd0;
          end else begin
            if (!infinite_hdr[t]) begin
              limit_hdr[t] <= dl_fc_hdr;
            end
            if (!infinite_data[t]) begin
              limit_data[t] <= dl_fc_data;
            end
          end
        end
      end
    end
  end

endmodule
