# -----------------------------------------------------------------
# write_netlist.tcl  Netlist of a saved layout for the equivalence check
# -----------------------------------------------------------------
# Taps and fill go, and so do the scan outputs, which the RTL ties low and
# the layout drives from the chains: the check compares the function with
# scan_en held low.

read_db $::env(IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
