{
  "top": "natron_tl",
  "files": [
    "rtl/natron_pkg.sv",
    "rtl/common/natron_ecc_pkg.sv",
    "rtl/common/natron_clk_buf.sv",
    "rtl/common/natron_clk_gate.sv",
    "rtl/common/natron_clk_mux.sv",
    "rtl/common/natron_ecc_dec.sv",
    "rtl/common/natron_ecc_enc.sv",
    "rtl/common/natron_gray_sync.sv",
    "rtl/common/natron_pulse_sync.sv",
    "rtl/common/natron_ram_128x64.sv",
    "rtl/common/natron_ram_64x64.sv",
    "rtl/common/natron_region_gate.sv",
    "rtl/common/natron_rst_bridge.sv",
    "rtl/common/natron_rst_sync.sv",
    "rtl/common/natron_scan_port.sv",
    "rtl/common/natron_sync.sv",
    "rtl/engine/bundle_pkg.sv",
    "rtl/engine/engine.sv",
    "rtl/engine/fc_sampler.sv",
    "rtl/engine/lockstep.sv",
    "rtl/engine/oce.sv",
    "rtl/rx/rx_checker.sv",
    "rtl/rx/rx_hdr_queue.sv",
    "rtl/rx/rx_path.sv",
    "rtl/rx/rx_payload_queue.sv",
    "rtl/rx/rx_skid.sv",
    "rtl/tx/mmio_queue.sv",
    "rtl/tx/tx_framer.sv",
    "rtl/tx/tx_hdr_queue.sv",
    "rtl/tx/tx_head_pair.sv",
    "rtl/tx/tx_header_gen.sv",
    "rtl/tx/tx_path.sv",
    "rtl/tx/tx_payload_queue.sv",
    "rtl/tx/ur_cpl_queue.sv",
    "rtl/fab/axi_master.sv",
    "rtl/fab/axi_slave.sv",
    "rtl/fab/cfg_space.sv",
    "rtl/fab/cpu_cpl_queue.sv",
    "rtl/fab/fab_bridge.sv",
    "rtl/fab/fab_fifo.sv",
    "rtl/fab/fab_skid.sv",
    "rtl/natron_tl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tl_clk",
      "period_ns": 1.1764,
      "target_ns": 1.1764
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tl_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "natron_tl_tb",
    "files": [
      "tb/tlp_pkg.sv",
      "tb/natron_ref_model.sv",
      "tb/stream_check.sv",
      "tb/link_partner.sv",
      "tb/axi_cpu_master.sv",
      "tb/axi_memory.sv",
      "tb/natron_tl_tb.sv",
      "tb/models/fakeregfile_128x64.v",
      "tb/models/fakeregfile_64x64.v"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=cpu",
      "+test=dma",
      "+test=ordering",
      "+test=credits",
      "+test=errors",
      "+test=ecc",
      "+test=lockstep",
      "+test=resets +verilator+rand+reset+2",
      "+test=linkdown",
      "+test=mixed"
    ]
  },
  "spec": "doc/index.rst",
  "model": "tb/natron_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/natron_tl.func.sdc",
      "constraints/natron_tl.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dma_write_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}