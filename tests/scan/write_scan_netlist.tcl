# -----------------------------------------------------------------
# write_scan_netlist.tcl  Netlist of a saved layout with its chains
# -----------------------------------------------------------------
# Unlike the equivalence check's netlist this keeps the scan ports.
# Taps, fill and decaps have no function and are left out.

read_db $::env(IN)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
