rtl/natron_pkg.sv
rtl/common/natron_ecc_pkg.sv
rtl/common/natron_ecc_enc.sv
rtl/common/natron_ecc_dec.sv
rtl/common/natron_sync.sv
rtl/common/natron_gray_sync.sv
rtl/common/natron_ram_64x64.sv
rtl/common/natron_ram_128x64.sv
tb/models/fakeregfile_64x64.v
tb/models/fakeregfile_128x64.v
rtl/tx/tx_head_pair.sv
rtl/tx/mmio_queue.sv
rtl/tx/ur_cpl_queue.sv
rtl/tx/tx_hdr_queue.sv
rtl/tx/tx_payload_queue.sv
rtl/tx/tx_header_gen.sv
rtl/tx/tx_framer.sv
rtl/tx/tx_path.sv
tests/unit/tx/tb_tx_path.sv
