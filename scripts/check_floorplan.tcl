# ------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed design
# ------------------------------------------------------------------

source [file dirname [info script]]/utilization.tcl

set passed 0
set failed 0

proc verdict {ok item text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: PASS $item: $text"
    } else {
        incr failed
        puts "check_floorplan: FAIL $item: $text"
    }
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ==================================================================
# Flow settings
# ==================================================================

# Settings files in order, a later setting replacing an earlier one
set settings [dict create]
foreach file $::env(CBF_FLOW_CONFIG) {
    set config [open $file]
    foreach line [split [read $config] "\n"] {
        if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $config
}

foreach {name expected} {
    MIN_ROUTING_LAYER M2  MAX_ROUTING_LAYER M7  IO_PLACER_H {M4 M6}  IO_PLACER_V {M5 M7}
    CBF_UTILIZATION 0.56  CBF_ASPECT 1.5  CBF_SCAN_CHAINS 8
} {
    set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
    verdict [expr {$value eq $expected}] setting "$name is $value, target $expected"
}

set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
verdict [expr {abs($core_width / $core_height - 1.5) < 0.01}] aspect \
    [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

# ==================================================================
# Utilization
# ==================================================================

set start [dict create]
set core_file [open $::env(CBF_CORE_FILE)]
foreach line [split [read $core_file] "\n"] {
    if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
        dict set start $name $value
    }
}
close $core_file
set start_utilization [expr {100.0 * [dict get $start UTILIZATION]}]
verdict [expr {abs($start_utilization - 56.0) < 1.0}] utilization \
    [format "outline sized for %.1f%% of the synthesized area, target 56%%" $start_utilization]
verdict [expr {[dict get $utilization center] < 65.0}] utilization \
    [format "register file and lanes at %.1f%%, limit 65%%" [dict get $utilization center]]
puts [format "check_floorplan: note overall utilization %.1f%%" [dict get $utilization overall]]

# ==================================================================
# Register file in the centre
# ==================================================================

# A register file cut around a Gram SRAM pair sends hundreds of nets
# over it on M6. Where the settings ask for it, at most 1% of the
# register file's cells may lie west of Gram pair B.
set pair_b_west [lindex $gram 2 1]
set file_cells 0
set file_west  0
foreach inst [$block getInsts] {
    if {![string match u_engine.register_file.* [$inst getName]]} continue
    incr file_cells
    set box [$inst getBBox]
    if {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] < $pair_b_west} {
        incr file_west
    }
}
set file_text [format "%d of %d register file cells west of Gram pair B (x %.2f um)" $file_west $file_cells $pair_b_west]
if {[dict exists $settings CBF_REGISTER_FILE_CENTRE] && [dict get $settings CBF_REGISTER_FILE_CENTRE] eq "1"} {
    verdict [expr {$file_cells > 0 && $file_west <= 0.01 * $file_cells}] register_file "$file_text, limit 1%"
} else {
    puts "check_floorplan: note $file_text, not held by these settings"
}

# ==================================================================
# Macros
# ==================================================================

set halo 1.08
set channel_least 12.0
set gram_order {R0 MY R0 MY}
set tile_order {R0 R0}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
set macros [lsort -dictionary -index 0 $macros]

set gram_index 0
set tile_index 0
foreach pair $macros {
    lassign $pair name inst
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    if {$master eq "fakeram_256x128"} {
        set expected [lindex $gram_order $gram_index]
        incr gram_index
    } else {
        set expected [lindex $tile_order $tile_index]
        incr tile_index
    }
    verdict [expr {$orient eq $expected}] orientation "$name is $orient, plan $expected"
}

# An R0 macro has its pins on the west edge and an MY macro on the east
# edge. The channel runs from that face to the next macro or the core edge.
set boxes {}
foreach pair $macros {
    set box [[lindex $pair 1] getBBox]
    lappend boxes [list [lindex $pair 0] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach pair $macros {
    lassign $pair name inst
    set box [lsearch -exact -inline -index 0 $boxes $name]
    lassign $box - left bottom right top
    set west [expr {[$inst getOrient] eq "R0"}]
    set face [expr {$west ? $left : $right}]
    set reach [expr {$west ? $face - $core_left : $core_right - $face}]
    foreach other $boxes {
        lassign $other other_name other_left other_bottom other_right other_top
        if {$other_name eq $name || $other_top <= $bottom || $other_bottom >= $top} continue
        if {$west && $other_right <= $face} {
            set reach [expr {min($reach, $face - $other_right)}]
        } elseif {!$west && $other_left >= $face} {
            set reach [expr {min($reach, $other_left - $face)}]
        }
    }
    verdict [expr {$reach >= $channel_least}] channel [format "%s pin face has %.2f um, least %.1f" $name $reach $channel_least]
}

# No cell within the halo around a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set cell_left   [microns [$box xMin]]
    set cell_bottom [microns [$box yMin]]
    set cell_right  [microns [$box xMax]]
    set cell_top    [microns [$box yMax]]
    foreach macro $boxes {
        lassign $macro - left bottom right top
        if {$cell_right > $left - $halo + 0.001 && $cell_left < $right + $halo - 0.001 &&
            $cell_top > $bottom - $halo + 0.001 && $cell_bottom < $top + $halo - 0.001} {
            incr intruders
            if {$intruders <= 5} {
                puts "check_floorplan: [$inst getName] lies in the keep-out of a macro"
            }
        }
    }
}
verdict [expr {$intruders == 0}] keepout "$intruders cells within $halo um of a macro"

# ==================================================================
# Pins
# ==================================================================

set die [$block getDieArea]
set sides {
    {s_axis_*} west {M4 M6}
    {m_axis_*} east {M4 M6}
    {ahb_* irq hclk hresetn} north {M5 M7}
    {scan_* test_mode clk rst_n} south {M5 M7}
}
set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    set side ""
    set allowed {}
    foreach {patterns expected layers} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $expected
                set allowed $layers
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {[$shape xMin] <= [$die xMin]} {
                set at west
            } elseif {[$shape xMax] >= [$die xMax]} {
                set at east
            } elseif {[$shape yMax] >= [$die yMax]} {
                set at north
            } elseif {[$shape yMin] <= [$die yMin]} {
                set at south
            } else {
                set at inside
            }
            if {$at ne $side || $layer ni $allowed} {
                lappend misplaced "$name ($at, $layer)"
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] pins "[llength $misplaced] of $pins ports off their edge or layer [lrange $misplaced 0 4]"

# Supply pins are on M9 only
set supply_layers {}
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend supply_layers [[$shape getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq "M9"}] supply "block supply pins on $supply_layers"

# ==================================================================
# Scan chains
# ==================================================================

# The driver of a net as {port NAME} or {pin ITERM}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list port [$bterm getName]]
    }
    return {}
}

proc is_repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}

# The port behind a net, through buffers, inverters and clock gates.
# Returns the port name and the number of inversions.
proc source_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return [list $driver $inversions]
        }
        if {$kind eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
            if {[regexp {^(INV|CKINV)} $master]} {
                incr inversions
            }
        } elseif {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            break
        }
    }
    return [list "" $inversions]
}

# The SI pins and ports that a net reaches through buffers and inverters
proc chain_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        dict set scan_flops [$inst getName] $inst
    } elseif {[regexp {^(DFF|SDF|ASYNC)} $master]} {
        lappend plain_flops [$inst getName]
    }
}

set excluded [dict get $settings CBF_SCAN_EXCLUDE]
set stray [lsearch -all -inline -not $plain_flops $excluded]
verdict [expr {[llength $stray] == 0}] scan "[llength $stray] functional flops outside the reset synchronizer [lrange $stray 0 4]"

set chain_lengths {}
set chained [dict create]
set chain_count [dict get $settings CBF_SCAN_CHAINS]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set end "no port"
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        set next [lsearch -all -inline -index 0 $loads flop]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] != 1} {
            if {[llength $ports] == 1} {
                set end [lindex $ports 0 1]
            }
            if {[llength $next] > 1} {
                set end "a fork into [llength $next] flops"
            }
            break
        }
        set flop [lindex $next 0 1]
        if {[dict exists $chained [$flop getName]]} {
            set end "a loop at [$flop getName]"
            break
        }
        dict set chained [$flop getName] $chain
        incr length
        set last $flop
        lappend domains [lindex [source_port [[$flop findITerm CLK] getNet]] 0]
        set net [[$flop findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    set expected [expr {$chain == 0 ? "hclk" : "clk"}]
    verdict [expr {$end eq "scan_out\[$chain\]" && $domains eq $expected}] chain \
        "chain $chain has $length flops on {$domains}, ends at $end"
    if {$last ne ""} {
        verdict [expr {![string match *sync_stage1* [$last getName]]}] chain \
            "chain $chain ends on [$last getName]"
    }
    if {$chain > 0} {
        lappend chain_lengths $length
    }
}

set unchained [expr {[dict size $scan_flops] - [dict size $chained]}]
verdict [expr {$unchained == 0}] chain "$unchained scan flops outside every chain"
set longest  [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
verdict [expr {$longest - $shortest <= 1}] chain "clk chains hold $shortest to $longest flops"

# scan_en reaches every scan flop through a tree of buffers
set enable_faults 0
foreach {name inst} $scan_flops {
    lassign [source_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "scan_en" || $inversions % 2} {
        incr enable_faults
    }
}
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict [expr {$enable_faults == 0 && $enable_loads <= 32}] scan_enable \
    "$enable_faults scan flops off scan_en, $enable_loads loads on the port"

# Clock gates take their test enable from test_mode
set gate_faults 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    lassign [source_port [[$inst findITerm SE] getNet]] port inversions
    if {$port ne "test_mode" || $inversions % 2} {
        incr gate_faults
    }
}
verdict [expr {$gate_faults == 0}] clock_gates "$gate_faults of $gates clock gates with SE off test_mode"

# ==================================================================
# Verdict
# ==================================================================

puts "check_floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
