# ------------------------------------------------------------------
# pre_cts.tcl  SRAM clock gates at their pins, early clock target
# ------------------------------------------------------------------

# Each SRAM is clocked through its own gate, whose only load is the
# SRAM clock pin. The gate is moved beside that pin on the macro face
# that holds it, and legalized to the nearest free site outside the halo,
# so the gated net stays short.
set block [ord::get_db_block]
set sram_gates {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm clk]
    set gate_pin ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate_pin $iterm
        }
    }
    set gate [$gate_pin getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 933 "[$inst getName] clock is not driven by a clock gate"
    }

    set box [$inst getBBox]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set gate_x [expr {[$box xMin] - $width}]
    } else {
        set gate_x [$box xMax]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    lappend sram_gates $gate
}

detailed_placement

# The tree builder would put a buffer of its own between each gate and
# its SRAM. The gated nets are kept as they are, each a short net from
# a gate of the strongest drive to one pin.
foreach gate $sram_gates {
    set_dont_touch [[$gate findITerm GCLK] getNet]
}

foreach gate $sram_gates {
    lassign [$gate getLocation] x y
    utl::info FLW 931 [format "%s at %.3f %.3f" [$gate getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The SRAM clock pins stay on the register tree, through their gates,
# and the tree is asked to reach them CBF_SRAM_CLOCK_LEAD ps before the
# registers. The tree builder times a sink through the gate in front of
# it, so the gate's delay counts in the lead. The lead meets the SRAM
# hold of 50 ps by skew. The latency is a target for the tree builder
# only, and is gone once the tree is built.
set lead $::env(CBF_SRAM_CLOCK_LEAD)
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_clock_pins [get_pins "[$inst getName]/clk"]
    }
}
set_clock_latency [expr {-$lead}] $sram_clock_pins
utl::info FLW 930 "[llength $sram_clock_pins] SRAM clock pins asked to lead by $lead ps"
