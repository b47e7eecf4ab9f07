rtl/common/dse_pkg.sv
rtl/common/dse_clock_gate.sv
rtl/common/dse_reset_sync.sv
rtl/common/dse_sram_256x128.sv
rtl/common/dse_sram_256x64.sv
rtl/common/dse_sram_256x32.sv
rtl/common/dse_march_engine.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
rtl/lane/dse_code_constants.sv
rtl/lane/dse_bit_aligner.sv
rtl/lane/dse_code_lengths.sv
rtl/lane/dse_code_table_builder.sv
rtl/lane/dse_header_parser.sv
rtl/lane/dse_symbol_decoder.sv
rtl/lane/dse_token_queue.sv
rtl/lane/dse_huffman_decoder.sv
rtl/lane/dse_input_staging.sv
rtl/lane/dse_copy_engine.sv
rtl/lane/dse_scanner.sv
rtl/lane/dse_page_port.sv
rtl/lane/dse_lane_bist.sv
rtl/lane/dse_lane.sv
tb/unit/lane/dse_input_staging_checks.sv
tb/unit/lane/dse_bit_aligner_checks.sv
tb/unit/lane/dse_huffman_decoder_checks.sv
tb/unit/lane/dse_copy_engine_checks.sv
tb/unit/lane/dse_lane_binds.sv
tb/unit/lane/tb_lane.sv
