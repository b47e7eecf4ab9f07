rtl/common/dse_pkg.sv
rtl/common/dse_clock_gate.sv
rtl/common/dse_sram_256x64.sv
tb/models/fakeram_256x64.sv
rtl/lane/dse_scanner.sv
tb/unit/lane/tb_scanner.sv
