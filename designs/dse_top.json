{
  "top": "dse_top",
  "files": [
    "rtl/common/dse_pkg.sv",
    "rtl/common/dse_sync.sv",
    "rtl/common/dse_reset_sync.sv",
    "rtl/common/dse_clock_gate.sv",
    "rtl/common/dse_march_engine.sv",
    "rtl/common/dse_sram_256x128.sv",
    "rtl/common/dse_sram_256x64.sv",
    "rtl/common/dse_sram_256x32.sv",
    "rtl/common/dse_sram_2048x39.sv",
    "rtl/common/dse_sram_256x256.sv",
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
    "rtl/lane/dse_token_queue.sv",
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
    "rtl/top/dse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dse_tb",
    "files": [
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
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=streams",
      "+test=resets",
      "+test=power",
      "+test=pages",
      "+test=rules,rule_wrap",
      "+test=regs,after_end,evictions,rules_off,flow_loss +points=1",
      "+test=tap",
      "+test=tap_fault +mbist_fault_macro=u_flow_context.u_record_high.u_macro +mbist_fault_word=1150 +mbist_fault_bit=21",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dse_model.py",
  "macros": [
    "dse_lane",
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dse_top/config.mk",
    "sdc": [
      "constraints/dse_top.sdc"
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