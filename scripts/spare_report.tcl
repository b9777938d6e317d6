# ------------------------------------------------------------------
# spare_report.tcl  Spare clusters: counts, area, reach and hookup
# ------------------------------------------------------------------

# CBF_SPARE_STAGE is base, where every spare input must be tied, or eco,
# where an input may also be driven by the design's logic.

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage $::env(CBF_SPARE_STAGE)
set failed 0

proc fail {text} {
    global failed
    incr failed
    puts "spare_report: FAIL $text"
}

proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}
}

# ==================================================================
# Spares by cluster and type
# ==================================================================

set clusters [dict create]
set types    [dict create]
set spare_area 0.0
set cell_area  0.0
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {^(spare_x\d+y\d+)\.(\w+)$} [$inst getName] -> cluster role]} {
        dict lappend clusters $cluster $inst
        dict incr types $master
        set spare_area [expr {$spare_area + [area_of $inst]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $inst]}]
        lappend cells $inst
    }
}
if {[dict size $clusters] == 0} {
    puts "spare_report: FAIL no spare clusters in $::env(CBF_DEF)"
    exit 1
}

puts [format "spare_report: %-26s %6s %9s" type count "area um2"]
foreach master [lsort [dict keys $types]] {
    set count [dict get $types $master]
    set area [expr {$count * double([[[ord::get_db] findMaster $master] getWidth]) \
                    * [[[ord::get_db] findMaster $master] getHeight] / $dbu / $dbu}]
    puts [format "spare_report: %-26s %6d %9.2f" $master $count $area]
}
puts [format "spare_report: %d clusters, %.1f um2 of spares, %.2f%% of the other standard cells (%.1f um2)" \
    [dict size $clusters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# ==================================================================
# Reach: each cell to its nearest cluster centre
# ==================================================================

set centres {}
dict for {cluster insts} $clusters {
    set left ""
    foreach inst $insts {
        set box [$inst getBBox]
        if {$left eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
        }
        set left   [expr {min($left, [$box xMin])}]
        set bottom [expr {min($bottom, [$box yMin])}]
        set right  [expr {max($right, [$box xMax])}]
        set top    [expr {max($top, [$box yMax])}]
    }
    lappend centres [list [expr {($left + $right) / 2.0 / $dbu}] [expr {($bottom + $top) / 2.0 / $dbu}]]
}

set farthest 0.0
set farthest_manhattan 0.0
set farthest_cell ""
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {[$box xCenter] / double($dbu)}]
    set y [expr {[$box yCenter] / double($dbu)}]
    set nearest ""
    set nearest_manhattan ""
    foreach centre $centres {
        lassign $centre centre_x centre_y
        set dx [expr {abs($x - $centre_x)}]
        set dy [expr {abs($y - $centre_y)}]
        set straight [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $straight < $nearest} {
            set nearest $straight
        }
        if {$nearest_manhattan eq "" || $dx + $dy < $nearest_manhattan} {
            set nearest_manhattan [expr {$dx + $dy}]
        }
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [$inst getName]
    }
    set farthest_manhattan [expr {max($farthest_manhattan, $nearest_manhattan)}]
}
puts [format "spare_report: farthest cell %.1f um from a cluster in a straight line (%s), %.1f um Manhattan" \
    $farthest $farthest_cell $farthest_manhattan]
if {$farthest > 25.0} {
    fail [format "%s is %.1f um from the nearest cluster, limit 25 um" $farthest_cell $farthest]
}

# ==================================================================
# Hookup
# ==================================================================

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The cell and the net that drive a net, through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_repeater $driver]} {
            return [list $driver $net]
        }
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL"} {
            return [list "" $net]
        }
        set net $input
    }
    return [list "" $net]
}

# Spare inputs: tied, or in an ECO driven by logic
set tied 0
set driven 0
set used {}
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set is_used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            set role [lindex [split [$inst getName] .] 1]
            if {[string match flop* $role] && $pin in {SI SE CLK}} continue
            if {[string match gate $role] && $pin in {CLK SE}} continue
            if {$net eq "NULL"} {
                fail "[$inst getName]/$pin is open"
                continue
            }
            set driver [driver_of $net]
            if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]
                && [string match $cluster.* [$driver getName]]} {
                incr tied
            } elseif {$stage eq "eco" && ($driver ne "" || [llength [$net getBTerms]] > 0)} {
                incr driven
                set is_used 1
            } else {
                fail "[$inst getName]/$pin is on [$net getName], not on a tie of its cluster"
            }
        }
        if {$is_used} {
            lappend used [$inst getName]
        }
    }
}
puts "spare_report: $tied spare inputs tied, $driven driven by logic"
foreach name $used {
    puts "spare_report: used $name"
}

# Spare flops on their cluster's gate, whose test enable is test_mode
set flops 0
dict for {cluster insts} $clusters {
    foreach inst $insts {
        set role [lindex [split [$inst getName] .] 1]
        if {$role eq "gate"} {
            set test_net [[$inst findITerm SE] getNet]
            set test_port ""
            if {$test_net ne "NULL"} {
                lassign [source_of $test_net] test_source test_net
                set test_port [lindex [$test_net getBTerms] 0]
            }
            if {$test_port eq "" || $test_source ne "" || [$test_port getName] ne "test_mode"} {
                fail "[$inst getName]/SE is not on test_mode"
            }
            continue
        }
        if {![string match flop* $role]} continue
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        lassign [expr {$clock eq "NULL" ? [list "" ""] : [source_of $clock]}] gate root
        if {[$inst getName] in $used} {
            # A used flop is clocked from the clk tree, ungated
            if {$gate ne "" || $root eq "" || [lindex [$root getBTerms] 0] eq ""
                || [[lindex [$root getBTerms] 0] getName] ne "clk"} {
                fail "used [$inst getName] is not clocked from the clk tree through buffers alone"
            }
        } elseif {$gate eq "" || [$gate getName] ne "$cluster.gate"} {
            fail "[$inst getName] is clocked by [expr {$gate eq "" ? "no cell" : [$gate getName]}], not by $cluster.gate"
        }
    }
}

# Spare flops in the scan chains, traced from each scan_in port
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_repeater $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set chained [dict create]
foreach port [$block getBTerms] {
    if {![string match {scan_in*} [$port getName]]} continue
    set net [$port getNet]
    while {$net ne "NULL"} {
        set next [chain_next $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict exists $chained [$flop getName]]} break
        dict set chained [$flop getName] 1
        set net [[$flop findITerm QN] getNet]
    }
}
set off_chain {}
dict for {cluster insts} $clusters {
    foreach inst $insts {
        if {[string match *.flop* [$inst getName]] && ![dict exists $chained [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    }
}
if {[llength $off_chain] > 0} {
    fail "[llength $off_chain] spare flops off every scan chain, first [lindex $off_chain 0]"
}
puts "spare_report: $flops spare flops, [expr {$flops - [llength $off_chain]}] in the scan chains"

if {$failed > 0} {
    puts "spare_report: $failed failed"
    exit 1
}
puts "spare_report: PASS"
