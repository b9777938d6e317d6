# ------------------------------------------------------------------
# report_events.tcl  Metal-only ECO of the report events
# ------------------------------------------------------------------

# The events move from the summary beat to the report's last beat. The
# new logic is made of spare cells near the event registers: their ties
# are cut and they are wired to the design's nets. No instance is added,
# removed, moved or resized, and only the changed nets are routed again.

# ==================================================================
# Procedures
# ==================================================================

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        puts "eco: FAIL [llength $found] instances match $pattern"
        exit 1
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        puts "eco: FAIL [$inst getName]/$pin is open"
        exit 1
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# The value that an output port shows, taken before its output buffers
proc output_value {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [pin_net $driver A]
    }
}

# An input port after its chain of input and hold buffers
proc input_value {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
            return $net
        }
        set net [pin_net [lindex $loads 0] Y]
    }
}

# Nets of a register's buffer and inverter tree with their polarity:
# {net inversions} pairs, starting at the register's QN.
proc register_tree {flop} {
    set found {}
    set pending [list [list [pin_net $flop QN] 1]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net inversions
        lappend found $item
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend pending [list [pin_net $inst Y] $inversions]
            } elseif {[is_inverter $inst]} {
                lappend pending [list [pin_net $inst Y] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# The net of the tree with even (true) or odd (complement) polarity
# whose driver is nearest to the point
proc nearest_of_tree {tree parity point} {
    set best ""
    foreach item $tree {
        lassign $item net inversions
        if {$inversions % 2 != $parity} continue
        set here [distance [centre_of [driver_of $net]] $point]
        if {$best eq "" || $here < [lindex $best 1]} {
            set best [list $net $here]
        }
    }
    return [lindex $best 0]
}

# ==================================================================
# Base layout
# ==================================================================

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

set base $::env(CBF_BASE_DB)
read_db $base
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
puts "eco: base [file normalize $base]"

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}

# ==================================================================
# Design nets of the change
# ==================================================================

# Event registers. The reset-seen register keeps its logic.
set event_done     [find_one u_report_stream.event_done*]
set event_overflow [find_one u_report_stream.event_overflow*]
set event_partial  [find_one u_report_stream.event_partial*]
set event_reset    [find_one u_report_stream.event_reset_seen*]

set event_x 0
set event_y 0
foreach flop [list $event_done $event_overflow $event_partial $event_reset] {
    lassign [centre_of $flop] x y
    incr event_x $x
    incr event_y $y
}
set events_at [list [expr {$event_x / 4}] [expr {$event_y / 4}]]
puts [format "eco: event registers at %.2f %.2f um" [microns [lindex $events_at 0]] [microns [lindex $events_at 1]]]

set beat_valid  [output_value m_axis_tvalid]
set beat_last   [output_value m_axis_tlast]
set beat_ready  [input_value m_axis_tready]
set reset_tree  [register_tree [find_one {u_reset_sync.rst$_*}]]
set not_reset   [nearest_of_tree $reset_tree 1 $events_at]

# ==================================================================
# Spare cells by query
# ==================================================================

# A spare counts as free while every input sits on a tie of its own
# cluster and its output is open. Clusters are taken nearest first.
proc is_free_spare {inst} {
    set cluster [lindex [split [$inst getName] .] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && $pin ne "QN"} {
                return 0
            }
            continue
        }
        if {$pin in {SI SE CLK}} continue
        if {$net eq "NULL"} {
            return 0
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match $cluster.tie* [$driver getName]]} {
            return 0
        }
    }
    return 1
}

set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_x\d+y\d+)\.gate$} [$inst getName] -> cluster]} {
        lappend clusters [list $cluster [distance [centre_of $inst] $events_at]]
    }
}
set clusters [lmap item [lsort -integer -index 1 $clusters] {lindex $item 0}]
if {[llength $clusters] == 0} {
    puts "eco: FAIL no spare clusters in the base"
    exit 1
}

set spares_taken {}
proc take_spare {master_pattern {cluster_only ""}} {
    global clusters spares_taken
    foreach cluster [expr {$cluster_only eq "" ? $clusters : [list $cluster_only]}] {
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![string match $cluster.* $name] || [dict exists $spares_taken $name]} continue
            if {![string match $master_pattern [[$inst getMaster] getName]]} continue
            if {![is_free_spare $inst]} continue
            dict set spares_taken $name 1
            return $inst
        }
    }
    puts "eco: FAIL no free spare of $master_pattern"
    exit 1
}

# The two flops that hold the summary flags come from one cluster.
set flop_cluster ""
foreach cluster $clusters {
    set free 0
    foreach inst [$block getInsts] {
        if {[string match $cluster.flop* [$inst getName]] && [is_free_spare $inst]} {
            incr free
        }
    }
    if {$free >= 2} {
        set flop_cluster $cluster
        break
    }
}
if {$flop_cluster eq ""} {
    puts "eco: FAIL no cluster with two free spare flops"
    exit 1
}
set held_overflow_flop [take_spare SDFH* $flop_cluster]
set held_partial_flop  [take_spare SDFH* $flop_cluster]

# ==================================================================
# Hookup
# ==================================================================

set changed_nets {}
set used {}

proc touch {net} {
    global changed_nets
    $net setDoNotTouch 0
    dict set changed_nets [$net getName] 1
}

# Cut the pin from its net and put it on another
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    touch $net
    $iterm connect $net
}

# A spare gate of the type, on these input nets, driving a new net
proc spare_gate {master_pattern name inputs} {
    global used
    set inst [take_spare $master_pattern]
    $inst setDoNotTouch 0
    foreach {pin net} $inputs {
        rewire $inst $pin $net
    }
    set output [odb::dbNet_create [ord::get_db_block] "eco_$name"]
    [$inst getFirstOutput] connect $output
    touch $output
    lappend used [list [$inst getName] [[$inst getMaster] getName] eco_$name]
    return $output
}

# Register values that the logic reads, true or complemented. A
# complement is taken at the inverter that drives the value, or made
# with a spare inverter.
proc complement_of {net} {
    set driver [driver_of $net]
    if {$driver ne "" && [is_inverter $driver]} {
        return [pin_net $driver A]
    }
    return [spare_gate INVx* "not_[$net getName]" [list A $net]]
}

proc beat_bit {index} {
    output_value "m_axis_tdata\[$index\]"
}

set type_63      [beat_bit 63]
set type_61      [beat_bit 61]
set type_60      [beat_bit 60]
set type_62_n    [complement_of [beat_bit 62]]
set overflow_n   [complement_of [beat_bit 42]]
set partial_n    [complement_of [beat_bit 43]]
set reset_flag   [beat_bit 44]

# The held flags' register outputs, QN, carry their complements.
set held_overflow_n [pin_net $held_overflow_flop QN]
set held_partial_n  [pin_net $held_partial_flop QN]

# m_axis_tready comes late, so it enters each next-state term through
# as few gates as the spares allow.

# Summary beat type on the output register
set type_a_n   [spare_gate NAND2x* type_high_not_set [list A $type_63 B $type_61]]
set type_b_n   [spare_gate NAND2x* type_low_not_set  [list A $type_60 B $type_62_n]]
set summary    [spare_gate NOR2x*  summary_type      [list A $type_a_n B $type_b_n]]
set summary_n  [spare_gate OR2x*   summary_type_n    [list A $type_a_n B $type_b_n]]

# Flags of the report, complemented: the beat's on a summary beat, else the held ones
set flag_o_n   [spare_gate AO22x*  overflow_flag_n   [list A1 $summary A2 $overflow_n B1 $summary_n B2 $held_overflow_n]]
set flag_p_n   [spare_gate AO22x*  partial_flag_n    [list A1 $summary A2 $partial_n B1 $summary_n B2 $held_partial_n]]

# Beat accepted, and last beat accepted out of reset
set taken_n    [spare_gate NAND2x* beat_not_taken    [list A $beat_valid B $beat_ready]]
set accepted   [spare_gate INVx*   beat_taken        [list A $taken_n]]
set live_n     [spare_gate NAND2x* last_not_live     [list A $beat_last B $not_reset]]
set last_n     [spare_gate OR2x*   last_not_taken    [list A $taken_n B $live_n]]

# Held flags: cleared by the reset, loaded on an accepted summary beat
set keep_o     [spare_gate AOI22x* overflow_kept     [list A1 $accepted B1 $taken_n A2 $flag_o_n B2 $held_overflow_n]]
set keep_p     [spare_gate AOI22x* partial_kept      [list A1 $accepted B1 $taken_n A2 $flag_p_n B2 $held_partial_n]]
set next_o     [spare_gate AND2x*  held_overflow_next [list A $not_reset B $keep_o]]
set next_p     [spare_gate AND2x*  held_partial_next  [list A $not_reset B $keep_p]]

# Events at the last beat
set done_next     [spare_gate AOI21x* event_done_next     [list A1 $summary A2 $reset_flag B $last_n]]
set overflow_next [spare_gate NOR2x*  event_overflow_next [list A $last_n B $flag_o_n]]
set partial_next  [spare_gate NOR2x*  event_partial_next  [list A $last_n B $flag_p_n]]

rewire $event_done     D $done_next
rewire $event_overflow D $overflow_next
rewire $event_partial  D $partial_next

foreach {flop next} [list $held_overflow_flop $next_o $held_partial_flop $next_p] {
    rewire $flop D $next
    lappend used [list [$flop getName] [[$flop getMaster] getName] [$next getName]]
}

# The used flops keep their spare names, so that the layout keeps every
# cell of the base. The proof of the final netlist pairs registers by
# name, so the stage writes a map from each used flop to the name that
# synthesis gives its register in the patched RTL.
set synthesized [open $::env(CBF_ECO_SYNTH)]
set netlist [read $synthesized]
close $synthesized
set register_map {}
foreach {flop register} [list $held_overflow_flop held_overflow $held_partial_flop held_partial] {
    set matches [regexp -all -inline -line "^\\s*DFF\\S+ \\\\(u_report_stream\\.$register\\S*) +\\(" $netlist]
    set names [lsort -unique [lmap {match name} $matches {set name}]]
    if {[llength $names] != 1} {
        puts "eco: FAIL [llength $names] registers named u_report_stream.$register in the patched synthesis"
        exit 1
    }
    lappend register_map [list [$flop getName] [lindex $names 0]]
}
foreach item $register_map {
    puts [format "eco: register %s is %s" {*}$item]
}

# Each used flop moves its clock pin from the cluster's gate to the
# nearest ungated leaf of the clk tree: a net of a clock buffer that
# drives flop clock pins and reaches the clk port through buffers alone.
# The gate and the cluster's other flops stay as they are, so the gate's
# closed clock keeps them out of the functional state.
proc ungated_leaf {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0 || ![ungated_leaf $net]} continue
    lappend leaves [list $net [centre_of $driver]]
}
if {[llength $leaves] == 0} {
    puts "eco: FAIL no ungated leaf of the clk tree"
    exit 1
}

foreach flop [list $held_overflow_flop $held_partial_flop] {
    set best ""
    foreach leaf $leaves {
        set here [distance [lindex $leaf 1] [centre_of $flop]]
        if {$best eq "" || $here < [lindex $best 1]} {
            set best [list [lindex $leaf 0] $here]
        }
    }
    set leaf [lindex $best 0]
    rewire $flop CLK $leaf
    lappend used [list [$flop getName] [[$flop getMaster] getName] "CLK on [$leaf getName]"]
}

foreach item $used {
    puts [format "eco: spare %-22s %-22s %s" {*}$item]
}

# ==================================================================
# Cells held
# ==================================================================

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        puts "eco: FAIL $name was added, resized or moved"
        exit 1
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    puts "eco: FAIL the instance count changed"
    exit 1
}

# ==================================================================
# Incremental routing of the changed nets
# ==================================================================

global_route -start_incremental
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set reports $::env(REPORTS_DIR)
set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

set drc_count 0
if {[file exists $reports/eco_drc.rpt]} {
    set drc_file [open $reports/eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
    close $drc_file
}
if {$drc_count > 0} {
    puts "eco: FAIL $drc_count routing violations, see eco_drc.rpt"
    exit 1
}
if {![design_is_routed -verbose]} {
    puts "eco: FAIL open connections after the ECO"
    exit 1
}

# ==================================================================
# Changed paths
# ==================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco.spef
}
set ::clock_tree_built 1
source $::env(CBF_SDC)
set_propagated_clock [all_clocks]

set endpoints [list $event_done $event_overflow $event_partial $held_overflow_flop $held_partial_flop]
foreach flop $endpoints {
    set pin [get_pins [$flop getName]/D]
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "eco: path to %-40s setup %7.1f ps  hold %7.1f ps" [$flop getName]/D $setup $hold]
}

file delete -force $reports/eco_paths.txt
foreach flop $endpoints {
    foreach delay {max min} {
        report_checks -to [get_pins [$flop getName]/D] -path_delay $delay -fields {slew cap fanout} -digits 1 \
            >> $reports/eco_paths.txt
    }
}

set map_file [open $reports/eco_register_map.txt w]
foreach item $register_map {
    puts $map_file [join $item]
}
close $map_file

set changes [open $reports/eco_changes.txt w]
puts $changes "# Spares used and nets changed by eco/report_events.tcl"
foreach item $used {
    puts $changes "spare  [join $item]"
}
foreach name [lsort [dict keys $changed_nets]] {
    puts $changes "net    $name"
}
close $changes
puts "eco: [llength $used] spares used, [dict size $changed_nets] nets changed"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote 6_1_fill.odb"
