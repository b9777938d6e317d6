# ------------------------------------------------------------------
# pre_cts.tcl  Early clock target for the SRAMs
# ------------------------------------------------------------------

# The SRAM clock pins stay on the register tree, which is asked to reach
# them CBF_SRAM_CLOCK_LEAD ps before the registers. The lead meets their
# 50 ps hold by skew. The latency is a target for the tree builder only,
# and is gone once the tree is built.
set lead $::env(CBF_SRAM_CLOCK_LEAD)
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins "[$inst getName]/clk"]
    }
}
set_clock_latency [expr {-$lead}] $sram_clock_pins
utl::info FLW 930 "[llength $sram_clock_pins] SRAM clock pins asked to lead by $lead ps"
