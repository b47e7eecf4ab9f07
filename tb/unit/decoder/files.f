// ---------------------------------------------------------------
// files.f  Sources of the decoder unit testbench
// ---------------------------------------------------------------
rtl/common/dse_pkg.sv
rtl/common/dse_sram_256x32.sv
tb/models/fakeram7_256x32.sv
rtl/lane/dse_code_constants.sv
rtl/lane/dse_token_queue.sv
rtl/lane/dse_bit_aligner.sv
rtl/lane/dse_symbol_decoder.sv
rtl/lane/dse_code_lengths.sv
rtl/lane/dse_header_parser.sv
rtl/lane/dse_code_table_builder.sv
rtl/lane/dse_huffman_decoder.sv
tb/unit/decoder/tb_huffman_decoder.sv
