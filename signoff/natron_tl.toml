include = "signoff/natron_tl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/natron_tl/synth/natron_tl.v"
def = "build/natron_tl/final/natron_tl.def"
gds = "build/natron_tl/final/natron_tl.gds"

[[mode]]
name = "func"
sdc = ["constraints/natron_tl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/natron_tl.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Scan ports carry a budget in func too, so that every port is constrained in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Supply bumps
# Each rail has 16 um pads on a 50 um pitch, VSS offset by 25 um from VDD both ways. A pad feeds its
# rail at points along the M9 straps that it covers. Only pads that lie wholly over the die are listed.
[power]
sources.VDD = [
  ["M9", 27.68, 33.90], ["M9", 27.68, 39.90], ["M9", 27.68, 45.90],
  ["M9", 34.88, 33.90], ["M9", 34.88, 39.90], ["M9", 34.88, 45.90],
  ["M9", 70.88, 33.90], ["M9", 70.88, 39.90], ["M9", 70.88, 45.90],
  ["M9", 78.08, 33.90], ["M9", 78.08, 39.90], ["M9", 78.08, 45.90],
  ["M9", 114.08, 33.90], ["M9", 114.08, 39.90], ["M9", 114.08, 45.90],
  ["M9", 121.28, 33.90], ["M9", 121.28, 39.90], ["M9", 121.28, 45.90],
  ["M9", 27.68, 83.90], ["M9", 27.68, 89.90], ["M9", 27.68, 95.90],
  ["M9", 34.88, 83.90], ["M9", 34.88, 89.90], ["M9", 34.88, 95.90],
  ["M9", 70.88, 83.90], ["M9", 70.88, 89.90], ["M9", 70.88, 95.90],
  ["M9", 78.08, 83.90], ["M9", 78.08, 89.90], ["M9", 78.08, 95.90],
  ["M9", 114.08, 83.90], ["M9", 114.08, 89.90], ["M9", 114.08, 95.90],
  ["M9", 121.28, 83.90], ["M9", 121.28, 89.90], ["M9", 121.28, 95.90],
  ["M9", 27.68, 133.90], ["M9", 27.68, 139.90], ["M9", 27.68, 145.90],
  ["M9", 34.88, 133.90], ["M9", 34.88, 139.90], ["M9", 34.88, 145.90],
  ["M9", 70.88, 133.90], ["M9", 70.88, 139.90], ["M9", 70.88, 145.90],
  ["M9", 78.08, 133.90], ["M9", 78.08, 139.90], ["M9", 78.08, 145.90],
  ["M9", 114.08, 133.90], ["M9", 114.08, 139.90], ["M9", 114.08, 145.90],
  ["M9", 121.28, 133.90], ["M9", 121.28, 139.90], ["M9", 121.28, 145.90],
]
sources.VSS = [
  ["M9", 45.68, 8.90], ["M9", 45.68, 14.90], ["M9", 45.68, 20.90],
  ["M9", 52.88, 8.90], ["M9", 52.88, 14.90], ["M9", 52.88, 20.90],
  ["M9", 88.88, 8.90], ["M9", 88.88, 14.90], ["M9", 88.88, 20.90],
  ["M9", 96.08, 8.90], ["M9", 96.08, 14.90], ["M9", 96.08, 20.90],
  ["M9", 45.68, 58.90], ["M9", 45.68, 64.90], ["M9", 45.68, 70.90],
  ["M9", 52.88, 58.90], ["M9", 52.88, 64.90], ["M9", 52.88, 70.90],
  ["M9", 88.88, 58.90], ["M9", 88.88, 64.90], ["M9", 88.88, 70.90],
  ["M9", 96.08, 58.90], ["M9", 96.08, 64.90], ["M9", 96.08, 70.90],
  ["M9", 45.68, 108.90], ["M9", 45.68, 114.90], ["M9", 45.68, 120.90],
  ["M9", 52.88, 108.90], ["M9", 52.88, 114.90], ["M9", 52.88, 120.90],
  ["M9", 88.88, 108.90], ["M9", 88.88, 114.90], ["M9", 88.88, 120.90],
  ["M9", 96.08, 108.90], ["M9", 96.08, 114.90], ["M9", 96.08, 120.90],
  ["M9", 45.68, 158.90], ["M9", 45.68, 164.90], ["M9", 45.68, 170.90],
  ["M9", 52.88, 158.90], ["M9", 52.88, 164.90], ["M9", 52.88, 170.90],
  ["M9", 88.88, 158.90], ["M9", 88.88, 164.90], ["M9", 88.88, 170.90],
  ["M9", 96.08, 158.90], ["M9", 96.08, 164.90], ["M9", 96.08, 170.90],
  ["M9", 132.08, 8.90], ["M9", 132.08, 14.90], ["M9", 132.08, 20.90],
  ["M9", 139.28, 8.90], ["M9", 139.28, 14.90], ["M9", 139.28, 20.90],
  ["M9", 132.08, 58.90], ["M9", 132.08, 64.90], ["M9", 132.08, 70.90],
  ["M9", 139.28, 58.90], ["M9", 139.28, 64.90], ["M9", 139.28, 70.90],
  ["M9", 132.08, 108.90], ["M9", 132.08, 114.90], ["M9", 132.08, 120.90],
  ["M9", 139.28, 108.90], ["M9", 139.28, 114.90], ["M9", 139.28, 120.90],
  ["M9", 132.08, 158.90], ["M9", 132.08, 164.90], ["M9", 132.08, 170.90],
  ["M9", 139.28, 158.90], ["M9", 139.28, 164.90], ["M9", 139.28, 170.90],
]

# Crossings between tl_clk and fab_clk

# Gray-coded queue pointers, toggles and levels
# The synchronizers clear with their queue ends, whose resets come from the two reset bridges' registers.

# Gray-coded queue pointers and counts
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.u_hdr_queue.u_*_sync.gray_src", "u_rx_path.u_payload_queue.u_*_sync.gray_src",
        "u_tx_path.u_hdr_queue.u_*_sync.gray_src", "u_tx_path.u_payload_queue.u_*_sync.gray_src",
        "u_tx_path.u_mmio_queue.u_*_sync.gray_src", "u_retired_sync.gray_src", "u_tx_path.u_np_left_sync.gray_src",
        "u_fab_bridge.u_cpu_cpl_queue.pub_gray", "u_fab_bridge.u_cpu_cpl_queue.rd_gray_fab_out"]
reason = "Gray-coded queue pointers, the posted retirement count and the count of non-posted starts are registered in their own domain and cross through a two-flop natron_sync (Natron-TL specification, Memories and queues)"
gated_by = ["u_tl_rst_bridge.applied", "u_tl_rst_bridge.request", "u_tl_rst_bridge.u_ack_sync.stage2",
            "u_fab_rst_bridge.applied", "u_fab_rst_bridge.request", "u_fab_rst_bridge.u_ack_sync.stage2"]

# Event and injection toggles
[[crossing]]
scheme = "synchroniser"
from = ["g_event_sync[*].u_*_event.toggle", "u_fab_bridge.u_cpu_cpl_queue.u_unexpected_sync.toggle",
        "u_fab_bridge.u_cfg_space.inj_ecc_toggle", "u_fab_bridge.u_cfg_space.inj_lockstep_toggle"]
reason = "single-bit toggles, which natron_pulse_sync and the injecting queues turn back into one pulse for each change"
gated_by = ["u_tl_rst_bridge.applied", "u_tl_rst_bridge.request", "u_tl_rst_bridge.u_ack_sync.stage2",
            "u_fab_rst_bridge.applied", "u_fab_rst_bridge.request", "u_fab_rst_bridge.u_ack_sync.stage2"]

# Register levels
[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_fc_sampler.link_up", "u_engine.u_lockstep.lockstep_err", "u_fab_bridge.u_cfg_space.command[2]",
        "u_fab_bridge.u_cfg_space.cfg_mps_256", "u_tl_rst_bridge.request", "u_tl_rst_bridge.applied", "u_fab_rst_bridge.request", "u_fab_rst_bridge.applied"]
reason = "levels from single registers: link up for PCR_STATUS and the DMA master's link-down drop, the lockstep error for PCR_STATUS, Bus Master Enable for the receive checker, Max_Payload_Size 256 B for the completion split, and the reset request and its acknowledge of each reset bridge (Clocks, resets and scan, Resets)"
gated_by = ["u_tl_rst_bridge.applied", "u_tl_rst_bridge.request", "u_tl_rst_bridge.u_ack_sync.stage2",
            "u_fab_rst_bridge.applied", "u_fab_rst_bridge.request", "u_fab_rst_bridge.u_ack_sync.stage2"]

# Cancel flags of timed-out CPU requests
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_bridge.u_axi_slave.tag_cancel"]
reason = "one level per tag, raised when a queued request's read times out and cleared when the link side reports the request dropped; each bit is read alone by the head that carries its tag, so a cycle of skew between bits is harmless (Natron-TL interface specification, CPU slave, Reads)"
gated_by = ["u_tl_rst_bridge.applied", "u_tl_rst_bridge.request", "u_tl_rst_bridge.u_ack_sync.stage2",
            "u_fab_rst_bridge.applied", "u_fab_rst_bridge.request", "u_fab_rst_bridge.u_ack_sync.stage2"]

# Owed flags and late-done toggles of CPU-read completion tags
[[crossing]]
scheme = "synchroniser"
from = ["u_fab_bridge.u_cpu_cpl_queue.tag_owed", "u_fab_bridge.u_cpu_cpl_queue.owed_seen",
        "u_fab_bridge.u_cpu_cpl_queue.late_done"]
reason = "per tag, a level held while the read is live, which the link end follows for each tag alone, the same level as the link end has taken it, which the fabric end reads back for each tag alone, and a toggle flipped when the link end drops the last late completion of the tag, which the fabric end takes one tag at a time; a cycle of skew between bits is harmless (Natron-TL interface specification, CPU slave, Reads)"
gated_by = ["u_tl_rst_bridge.applied", "u_tl_rst_bridge.request", "u_tl_rst_bridge.u_ack_sync.stage2",
            "u_fab_rst_bridge.applied", "u_fab_rst_bridge.request", "u_fab_rst_bridge.u_ack_sync.stage2"]

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["tl_rst_n"]
to = ["u_tl_rst_sync.stage*"]
reason = "tl_rst_n asserts asynchronously and reaches state only through natron_rst_sync, which releases it on the second tl_clk edge; the fabric side learns of it through the reset bridge's synchronized request (Clocks, resets and scan, Resets)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fab_rst_n"]
to = ["u_fab_rst_sync.stage*"]
reason = "fab_rst_n asserts asynchronously and reaches state only through natron_rst_sync, which releases it on the second fab_clk edge; the link side learns of it through the reset bridge's synchronized request (Clocks, resets and scan, Resets)"

# Queue words read through the reader's own pointer
[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_mmio_queue.entry_word", "u_tx_path.u_mmio_queue.entry_check"]
to = ["u_tx_path.u_mmio_queue.raw_word", "u_tx_path.u_mmio_queue.raw_check"]
reason = "MMIO write entries are held until the synchronized write pointer passes them, and the tl read pointer selects the entry (Natron-TL specification, Memories and queues)"

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_hdr_queue.row_check", "u_tx_path.u_hdr_queue.row_tag", "u_tx_path.u_hdr_queue.row_payload"]
to = ["u_tx_path.u_hdr_queue.issue_check", "u_tx_path.u_hdr_queue.issue_tag", "u_tx_path.u_hdr_queue.issue_payload"]
reason = "transmit header check bits and tags stay in fab flops until the synchronized write pointer passes the row, and the tl read address selects the row (Natron-TL specification, Memories and queues)"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.u_hdr_queue.hdr_check", "u_rx_path.u_hdr_queue.p_has_data", "u_rx_path.u_hdr_queue.np_lost"]
to = ["u_rx_path.u_hdr_queue.raw_check", "u_rx_path.u_hdr_queue.raw_has_data", "u_rx_path.u_hdr_queue.raw_released_lost"]
reason = "receive header check bits, has-data flags and link-down marks stay in tl flops until the synchronized publish pointer passes the row, and the fabric read index selects the row (Natron-TL specification, Memories and queues)"

[[crossing]]
scheme = "qualified"
from = ["u_fab_bridge.u_cpu_cpl_queue.data_mem", "u_fab_bridge.u_cpu_cpl_queue.dchk_mem"]
to = ["u_fab_bridge.u_cpu_cpl_queue.raw_data", "u_fab_bridge.u_cpu_cpl_queue.raw_check"]
reason = "CPU-read completion beats stay in tl flops until the synchronized publish pointer passes them, and the fabric picker selects the slot"

[[crossing]]
scheme = "qualified"
from = ["u_fab_bridge.u_cpu_cpl_queue.meta_mem", "u_fab_bridge.u_cpu_cpl_queue.mchk_mem"]
to = ["u_fab_bridge.u_cpu_cpl_queue.meta_q", "u_fab_bridge.u_cpu_cpl_queue.meta_single",
      "u_fab_bridge.u_cpu_cpl_queue.meta_double"]
reason = "each slot's decoded meta word is taken on the cycle that the synchronized publish pointer first covers the slot, after the tl end has written it"

[[crossing]]
scheme = "qualified"
from = ["u_fab_bridge.u_cpu_cpl_queue.tag_dw"]
to = ["u_fab_bridge.u_cpu_cpl_queue.tag_left"]
reason = "each tag's reserved DW count is written at the reservation and held until the tag is reserved again, which happens only after the link end has passed the fall of the tag's owed flag back and its request has left, and the link end loads it when the request leaves on dl_tx, long after the reservation"

[[crossing]]
scheme = "qualified"
from = ["u_fab_bridge.u_cpu_cpl_queue.tag_written"]
to = ["u_fab_bridge.u_cpu_cpl_queue.beats_left"]
reason = "each tag's count of written beats changes only while the link end sees the tag owed, and the fabric end takes it only while its own owed flag and the synchronized flag passed back are both low"

[[crossing]]
scheme = "qualified"
from = ["u_fab_bridge.u_cpu_cpl_queue.tl_tag"]
to = ["u_fab_bridge.u_cpu_cpl_queue.cur_count_tag"]
reason = "each beat's tag copy is written with the beat and stays in tl flops until the synchronized publish pointer passes the slot, and the fabric picker selects the slot"

[[crossing]]
scheme = "qualified"
from = ["u_tx_path.u_framer.np_left_sent"]
to = ["u_fab_bridge.u_axi_slave.left_sent"]
reason = "the framer writes each non-posted start's sent flag when the start is made, and the fabric side reads it through its own index only after the synchronized count of starts has passed it"

# Injection settings taken with their toggle
[[crossing]]
scheme = "qualified"
from = ["u_fab_bridge.u_cfg_space.pcr_queue", "u_fab_bridge.u_cfg_space.pcr_double",
        "u_fab_bridge.u_cfg_space.pcr_column", "u_fab_bridge.u_cfg_space.pcr_span"]
to = ["u_rx_path.u_hdr_queue.inj_*", "u_rx_path.u_payload_queue.inj_*", "u_tx_path.u_ur_queue.inj_*",
      "u_fab_bridge.u_cpu_cpl_queue.inj_*"]
reason = "the PCR_ECC_INJECT queue, double, column and span fields are written with the arm toggle and held until the injection is applied, and the tl side samples them only in the cycle that the synchronized toggle changes (Natron-TL interface specification, Port control registers)"

# Fixed and ignored AXI signals
[[allow]]
what = "constant_output"
names = ["m_axi_awid", "m_axi_awsize", "m_axi_awburst", "m_axi_awlock", "m_axi_awcache", "m_axi_awprot",
         "m_axi_arid", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_arcache", "m_axi_arprot"]
reason = "the DMA master's fixed request attributes (Natron-TL interface specification, DMA master)"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_bresp", "m_axi_rresp[0]"]
reason = "every DMA request uses ID 0, so responses need no ID, BRESP is not checked, and RRESP[1] alone marks SLVERR and DECERR (Natron-TL interface specification, DMA master)"

[[allow]]
what = "unread_input"
names = ["s_axi_awlock", "s_axi_awcache", "s_axi_awprot", "s_axi_arlock", "s_axi_arcache", "s_axi_arprot"]
reason = "the CPU slave ignores lock, cache and protection attributes (Natron-TL interface specification, CPU slave)"

# Hand-off views, which make views writes from the final layout before the sign-off run
[[rebuilt]]
committed = "views/natron_tl.lef"
built = "build/natron_tl/views/natron_tl.lef"

[[rebuilt]]
committed = "views/natron_tl_*.lib"
built = "build/natron_tl/views/natron_tl_*.lib"

# Faults that the testbench must show at the ports
[[fault]]
name = "rx_dw3_bit31"
patch = "tests/cases/faults/rx_dw3_bit31.patch"
fails = "bench:run/test=dma"

[[fault]]
name = "cfg_pf_limit_reset"
patch = "tests/cases/faults/cfg_pf_limit_reset.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2"
