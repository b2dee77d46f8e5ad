rtl/natron_pkg.sv
rtl/common/natron_ecc_pkg.sv
rtl/common/natron_sync.sv
rtl/common/natron_rst_sync.sv
rtl/common/natron_rst_bridge.sv
rtl/common/natron_ecc_enc.sv
rtl/common/natron_ecc_dec.sv
rtl/fab/fab_skid.sv
rtl/fab/fab_fifo.sv
rtl/fab/cpu_cpl_queue.sv
rtl/fab/cfg_space.sv
rtl/fab/axi_slave.sv
rtl/fab/axi_master.sv
rtl/fab/fab_bridge.sv
tests/unit/fab/fab_bridge_tb.sv
