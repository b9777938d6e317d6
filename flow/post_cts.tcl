# ------------------------------------------------------------------
# post_cts.tcl  Port budgets and repair after the tree
# ------------------------------------------------------------------

# The constraints count port delays from the mean register arrival,
# which exists only once the tree is built.
set ::clock_tree_built 1
source $::env(CBF_SDC)

# SRAM clock lead
# The lead behind a gate is not taken off the SRAM pins by the tree
# builder, and would leave them timed as ideal.
set mean [mean_clock_arrival clk slow]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [get_pins "[$inst getName]/clk"]
    unset_clock_latency $clock_pin
    set arrival [sta::pin_property $clock_pin arrival_max_rise]
    set gate_clock_pin [get_pins "[file rootname [$inst getName]].u_clock_gate.*/CLK"]
    set gate_arrival [sta::pin_property $gate_clock_pin arrival_max_rise]
    utl::info FLW 932 [format "%s clock at %.1f ps, its gate at %.1f ps, registers at %.1f ps, slow corner" \
        [$inst getName] $arrival $gate_arrival $mean]
}

repair_timing_helper
detailed_placement
