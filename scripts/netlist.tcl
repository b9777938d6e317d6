# ------------------------------------------------------------------
# netlist.tcl  Verilog netlist of a stage DEF
# ------------------------------------------------------------------

# Taps, fill and decap carry no logic and have no simulation model.
source [file dirname [info script]]/load_design.tcl
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CBF_NETLIST)
