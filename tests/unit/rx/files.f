rtl/natron_pkg.sv
rtl/common/natron_ecc_pkg.sv
rtl/common/natron_sync.sv
rtl/common/natron_gray_sync.sv
rtl/common/natron_rst_sync.sv
rtl/common/natron_rst_bridge.sv
rtl/common/natron_ecc_enc.sv
rtl/common/natron_ecc_dec.sv
rtl/common/natron_ram_64x64.sv
rtl/common/natron_ram_128x64.sv
tb/models/fakeregfile_64x64.v
tb/models/fakeregfile_128x64.v
rtl/rx/rx_skid.sv
rtl/rx/rx_checker.sv
rtl/rx/rx_hdr_queue.sv
rtl/rx/rx_payload_queue.sv
rtl/rx/rx_path.sv
tests/unit/rx/tb_rx_path.sv
