# ------------------------------------------------------------------
# spares_and_scan.tcl  Spare clusters, then the scan chains
# ------------------------------------------------------------------

# The spare flops are placed first, so that the stitch takes them into
# the chains with the design's own flops.
set flow_dir [file dirname [info script]]
source $flow_dir/spare_cells.tcl
source $flow_dir/scan_stitch.tcl
