{
  "top": "dse_lane",
  "files": [
    "rtl/common/dse_pkg.sv",
    "rtl/common/dse_sync.sv",
    "rtl/common/dse_reset_sync.sv",
    "rtl/common/dse_clock_gate.sv",
    "rtl/common/dse_march_engine.sv",
    "rtl/common/dse_sram_256x128.sv",
    "rtl/common/dse_sram_256x64.sv",
    "rtl/common/dse_sram_256x32.sv",
    "rtl/lane/dse_bit_aligner.sv",
    "rtl/lane/dse_code_constants.sv",
    "rtl/lane/dse_code_lengths.sv",
    "rtl/lane/dse_code_table_builder.sv",
    "rtl/lane/dse_copy_engine.sv",
    "rtl/lane/dse_header_parser.sv",
    "rtl/lane/dse_huffman_decoder.sv",
    "rtl/lane/dse_input_staging.sv",
    "rtl/lane/dse_lane.sv",
    "rtl/lane/dse_lane_bist.sv",
    "rtl/lane/dse_page_port.sv",
    "rtl/lane/dse_scanner.sv",
    "rtl/lane/dse_symbol_decoder.sv",
    "rtl/lane/dse_token_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dse_tb",
    "files": [
      "rtl/common/dse_sram_2048x39.sv",
      "rtl/common/dse_sram_256x256.sv",
      "rtl/top/dse_apb_regs.sv",
      "rtl/top/dse_bist_ctrl.sv",
      "rtl/top/dse_context_pager.sv",
      "rtl/top/dse_data_path.sv",
      "rtl/top/dse_dispatcher.sv",
      "rtl/top/dse_flow_context.sv",
      "rtl/top/dse_isolation.sv",
      "rtl/top/dse_lane_link.sv",
      "rtl/top/dse_merger.sv",
      "rtl/top/dse_power_seq.sv",
      "rtl/top/dse_tap.sv",
      "rtl/top/dse_top.sv",
      "tb/dse_tb_pkg.sv",
      "tb/dse_apb_driver.sv",
      "tb/dse_axi_memory.sv",
      "tb/dse_regulator.sv",
      "tb/dse_report_sink.sv",
      "tb/dse_stream_source.sv",
      "tb/dse_tap_driver.sv",
      "tb/dse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=streams",
      "+test=resets",
      "+test=power",
      "+test=pages",
      "+test=rules",
      "+test=regs,after_end,evictions,rules_off,flow_loss +points=1",
      "+test=tap",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dse_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dse_lane/config.mk",
    "sdc": [
      "constraints/dse_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}