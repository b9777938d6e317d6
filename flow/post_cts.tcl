# ------------------------------------------------------------------
# post_cts.tcl  Port budgets and repair after the tree
# ------------------------------------------------------------------

# The constraints count port delays from the mean register arrival,
# which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(CBF_SDC)

# SRAM clock lead
set mean [mean_clock_arrival clk slow]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set arrival [sta::pin_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    utl::info FLW 932 [format "%s clock at %.1f ps, registers at %.1f ps, slow corner" \
        [$inst getName] $arrival $mean]
}

repair_timing_helper
detailed_placement
