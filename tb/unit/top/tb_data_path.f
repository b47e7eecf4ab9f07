rtl/common/dse_pkg.sv
rtl/common/dse_clock_gate.sv
rtl/common/dse_sram_2048x39.sv
rtl/common/dse_sram_256x256.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram7_256x256.sv
rtl/top/dse_flow_context.sv
rtl/top/dse_merger.sv
rtl/top/dse_dispatcher.sv
rtl/top/dse_context_pager.sv
rtl/top/dse_data_path.sv
tb/unit/top/tb_top_memory.sv
tb/unit/top/tb_top_lane.sv
tb/unit/top/tb_data_path.sv
