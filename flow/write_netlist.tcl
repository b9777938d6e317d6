# ------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a stage database
# ------------------------------------------------------------------

# Taps and fill carry no logic and have no timing view.
read_db $::env(CBF_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CBF_NETLIST)
