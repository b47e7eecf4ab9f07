rtl/common/dse_sram_256x32.sv
tb/models/fakeram7_256x32.sv
rtl/common/dse_march_engine.sv
tb/unit/lane/tb_march_engine.sv
