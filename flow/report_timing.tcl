# ------------------------------------------------------------------
# report_timing.tcl  Setup timing of a placed stage at SS
# ------------------------------------------------------------------

read_db $::env(CBF_DB)
foreach lib $::env(CBF_LIBS) {
    read_liberty $lib
}
read_sdc $::env(CBF_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
