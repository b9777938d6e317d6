# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by clock domain and location
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set chain_count $::env(CBF_SCAN_CHAINS)

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 920 "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {flop} {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_q"]
        $output connect $net
    }
    return $net
}

# ==================================================================
# Scan flops by clock domain
# ==================================================================

proc scan_flops {clock} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend found [list $inst \
            [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    }
    return $found
}

# Serpentine through bands of 5.4 um, so that neighbours in a chain are
# neighbours in the layout.
proc serpentine {flops} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / 5.4)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered [lsort -real -index 1 $keyed]
    set ordered [lsort -integer -index 0 $ordered]
    return [lmap item $ordered {lindex $item 2}]
}

set hclk_flops [scan_flops hclk]
set clk_flops  [scan_flops clk]

set swapped 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr swapped
    }
}
if {$swapped != [llength $hclk_flops] + [llength $clk_flops]} {
    utl::error FLW 921 "scan stitch: $swapped scan flops, but [llength $hclk_flops] on hclk and [llength $clk_flops] on clk"
}

# Chain 0 holds the hclk flops. The clk flops are cut into vertical
# stripes of equal count, one for each further chain.
set chains [list [serpentine $hclk_flops]]
set clk_chains [expr {$chain_count - 1}]
set by_x [lsort -real -index 1 $clk_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set first [expr {$chain * $total / $clk_chains}]
    set last  [expr {($chain + 1) * $total / $clk_chains - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}

# ==================================================================
# Stitch
# ==================================================================

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    # A chain must not end on the first stage of a synchronizer, whose
    # output may feed nothing but the second stage.
    set end [expr {[llength $flops] - 1}]
    if {[string match *sync_stage1* [[lindex $flops $end] getName]]} {
        set flops [lreplace $flops $end-1 $end [lindex $flops $end] [lindex $flops $end-1]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop]
    }

    # The RTL ties the scan output low, so its tie cell goes and the last
    # flop of the chain drives the port.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$port getNet]
    $port disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $previous

    utl::info FLW 922 "scan chain $chain: [llength $flops] flops"
}
