// ---------------------------------------------------------------------------
// bist_netlist.f  Bench files of the memory BIST on the netlists
// ---------------------------------------------------------------------------
tests/bist/bist_pkg.sv
tb/dse_tb_pkg.sv
tb/dse_apb_driver.sv
tb/dse_tap_driver.sv
tests/common/bench_memory.sv
tests/common/bench_regulator.sv
tests/bist/bist_access_monitor.sv
tests/bist/tb_bist_netlist.sv
