# ------------------------------------------------------------------
# synth.tcl  Flat synthesis of cbf_top with gatesyn
# ------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ==================================================================
# Libraries, standard cells first for the units
# ==================================================================

foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ==================================================================
# Design rules
# ==================================================================

# Registers keep their RTL names and polarity so that the scan swap and
# the register-by-register checks find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# K and other design defines of the configuration
foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ==================================================================
# Build and write
# ==================================================================

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
write_netlist $out_dir/cbf_top.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
