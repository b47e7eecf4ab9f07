// ---------------------------------------------------------------------------
// lint.vlt  Lint waivers for the top's control units
// ---------------------------------------------------------------------------
`verilator_config

// Kit cell models are not linted
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/stdcell/*"
lint_off -rule TIMESCALEMOD -file "*/platforms/asap7/verilog/stdcell/*"

// APB signals without a use: the slave starts on psel in either phase,
// ignores the address bits below the word and the two upper protection bits
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/dse_apb_regs.sv" -match "*apb_penable*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/dse_apb_regs.sv" -match "*apb_pprot*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/dse_apb_regs.sv" -match "*apb_paddr*"

// The TAP controller, instruction and BIST control reset without tck, while
// the data registers and TDO reset synchronously from the same TRST
lint_off -rule SYNCASYNCNET -file "*/rtl/top/dse_tap.sv"

// March engine busy outputs are not needed
lint_off -rule PINCONNECTEMPTY -file "*/rtl/top/dse_bist_ctrl.sv"

// The top's own scan chains are stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/dse_top.sv" -match "*scan_in*"
