rtl/common/dse_pkg.sv
rtl/common/dse_clock_gate.sv
rtl/common/dse_sram_256x128.sv
tb/models/fakeram_256x128.sv
rtl/lane/dse_copy_engine.sv
tb/unit/lane/dse_input_staging_checks.sv
tb/unit/lane/dse_bit_aligner_checks.sv
tb/unit/lane/dse_huffman_decoder_checks.sv
tb/unit/lane/dse_copy_engine_checks.sv
tb/unit/lane/dse_lane_binds.sv
tb/unit/lane/tb_copy_engine.sv
