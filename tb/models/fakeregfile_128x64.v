// Behavioural model of fakeregfile_128x64

// Read faults that the testbench places in the queue RAMs
// Both register-file models use this package, and it lives here because every flow that reads one model
// also reads the other.
package fakeregfile_fault;

  // Queues as numbered in PCR_ECC_INJECT, and the macros of each, lowest row bits first
  localparam int QUEUES = 4;
  localparam int SLICES = 3;

  localparam string MACRO_PATH [QUEUES][SLICES] = '{
    '{"u_rx_path.u_payload_queue.g_ram[0].", "u_rx_path.u_payload_queue.g_ram[1].",
      "u_rx_path.u_payload_queue.g_ram[2]."},
    '{"u_rx_path.u_hdr_queue.g_ram[0].", "u_rx_path.u_hdr_queue.g_ram[1].", ""},
    '{"u_tx_path.u_payload_queue.g_ram[0].", "u_tx_path.u_payload_queue.g_ram[1].",
      "u_tx_path.u_payload_queue.g_ram[2]."},
    '{"u_tx_path.u_hdr_queue.u_ram_lo.", "u_tx_path.u_hdr_queue.u_ram_hi.", ""}
  };

  // Queue under test, and the row bits to flip on each of its next reads
  int           active_queue = -1;
  logic [191:0] masks[$];
  int           reads [QUEUES][SLICES];

  // Find the queue and slice of one macro instance from its path, or -1
  function automatic int slot_of(string path);
    for (int q = 0; q < QUEUES; q++) begin
      for (int s = 0; s < SLICES; s++) begin
        string name;
        name = MACRO_PATH[q][s];
        if (name.len() > 0) begin
          for (int p = 0; p + name.len() <= path.len(); p++) begin
            if (path.substr(p, p + name.len() - 1) == name) return q * SLICES + s;
          end
        end
      end
    end
    return -1;
  endfunction

  // Start flipping on the next reads of one queue
  function automatic void arm(int target, logic [191:0] row_masks[$]);
    active_queue = target;
    masks = row_masks;
    foreach (reads[q, s]) reads[q][s] = 0;
  endfunction

  function automatic void disarm();
    active_queue = -1;
    masks.delete();
  endfunction

  // Reads of the least-read macro of the queue under test since it was armed
  function automatic int reads_done();
    int least;
    least = -1;
    for (int s = 0; s < SLICES && active_queue >= 0; s++) begin
      if (MACRO_PATH[active_queue][s].len() > 0 && (least < 0 || reads[active_queue][s] < least)) begin
        least = reads[active_queue][s];
      end
    end
    return least;
  endfunction

  // Bits to flip in one read of one macro
  function automatic logic [63:0] read_flip(int slot);
    int q;
    int s;
    int n;
    if (active_queue < 0 || slot < 0 || slot / SLICES != active_queue) return '0;
    q = slot / SLICES;
    s = slot % SLICES;
    n = reads[q][s];
    reads[q][s] = n + 1;
    return (n < masks.size()) ? masks[n][64 * s +: 64] : '0;
  endfunction

endpackage

module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  int        fault_slot;

  initial fault_slot = fakeregfile_fault::slot_of($sformatf("%m."));

  // Write the enabled bits
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read one cycle after the address, with any bits the testbench flips
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ fakeregfile_fault::read_flip(fault_slot);
    end
  end

endmodule
