# ------------------------------------------------------------------
# load_design.tcl  Layout, and timing at SS, of a stage DEF
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CBF_DEF)

# Clock pins of flops and clock gates hung on a clock port itself
proc direct_clock_pins {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set count 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr count
        }
    }
    return $count
}

if {![info exists ::env(CBF_LIBS)]} {
    return
}

# ==================================================================
# Timing
# ==================================================================

foreach lib $::env(CBF_LIBS) {
    read_liberty $lib
}

# Clocks stay ideal until the tree is built, and the port budgets then
# count from its mean arrival.
set ::clock_tree_built [expr {[direct_clock_pins clk] + [direct_clock_pins hclk] == 0}]
read_sdc $::env(CBF_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Extracted parasitics where the stage has them, else estimates from
# the placement with clock wires on M5, as the tree was built.
set spef [expr {[info exists ::env(CBF_SPEF)] ? $::env(CBF_SPEF) : ""}]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
