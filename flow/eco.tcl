# ------------------------------------------------------------------
# eco.tcl  Timing repair on the detailed routes
# ------------------------------------------------------------------

# ==================================================================
# Procedures
# ==================================================================

# The routes have one extraction model, read into each corner
proc extract_routes {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc picoseconds {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

proc timing_figures {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    dict create \
        setup_wns   [picoseconds [sta::worst_slack_scene $slow max]] \
        setup_tns   [picoseconds [sta::total_negative_slack_scene_cmd $slow max]] \
        setup_ends  [sta::endpoint_violation_count max] \
        hold_wns    [picoseconds [sta::worst_slack_scene $fast min]] \
        hold_tns    [picoseconds [sta::total_negative_slack_scene_cmd $fast min]] \
        hold_ends   [sta::endpoint_violation_count min] \
        slew        [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout      [sta::max_fanout_violation_count]
}

# Master, origin and orientation of every instance
proc cell_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $cells
}

# Instance pins of every signal net
proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            lappend names [$net getName]
        }
    }
    return $names
}

# ==================================================================
# Routed design, corners and parasitics
# ==================================================================

source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

set results $::env(RESULTS_DIR)
set routed  $results/5_2_route_pre_eco.odb
read_db $routed
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set open_nets [unrouted_nets $block]
if {[llength $open_nets] > 0} {
    puts "eco: FAIL [llength $open_nets] nets without wires in [file tail $routed], first [lindex $open_nets 0]"
    exit 1
}

extract_routes $results/5_2_eco_before.spef

# Port budgets count from the mean register arrival, so the
# constraints are read once the routed tree has its parasitics.
set ::clock_tree_built 1
source $::env(CBF_SDC)
set_propagated_clock [all_clocks]

# ==================================================================
# Figures before
# ==================================================================

set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)

set before [timing_figures]
puts "eco: constraints [file tail $::env(CBF_SDC)], setup margin $setup_margin ps, hold margin $hold_margin ps"

set cells_before [cell_state $block]
set pins_before  [net_pins $block]

# ==================================================================
# Repair
# ==================================================================

global_route -start_incremental

set figures $before
if {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout] > 0} {
    repair_design -verbose
    set figures [timing_figures]
}
if {[dict get $figures setup_wns] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -verbose
    set figures [timing_figures]
}
set hold_args {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
    set hold_args $::env(ECO_HOLD_ARGS)
}
if {[dict get $figures hold_wns] < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin {*}$hold_args -verbose
}

# ==================================================================
# Legalization of the changed cells
# ==================================================================

set cells_repaired [cell_state $block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [dict get $cells_repaired $name]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# ==================================================================
# Change list
# ==================================================================

set cells_after [cell_state $block]
set pins_after  [net_pins $block]

set added   {}
set resized {}
set moved   {}
set removed {}
set changed {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend added [list $name [lindex $state 0]]
        lappend changed $name
        continue
    }
    set old [dict get $cells_before $name]
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend resized [list $name [lindex $old 0] [lindex $state 0]]
        lappend changed $name
    } elseif {$old ne $state} {
        lappend moved [list $name {*}[lrange $old 1 3] {*}[lrange $state 1 3]]
        lappend changed $name
    }
}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed [list $name [lindex $state 0]]
    }
}

# Nets on a changed cell, and nets that gained or lost pins
set touched {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set touched [lsort [dict keys $touched]]

set reports $::env(REPORTS_DIR)
set changes [open $reports/5_2_eco_changes.txt w]
puts $changes "# Cell and net changes of the ECO stage, written by flow/eco.tcl"
foreach item $added   { puts $changes "added    [join $item]" }
foreach item $resized { puts $changes "resized  [join $item]" }
foreach item $removed { puts $changes "removed  [join $item]" }
foreach item $moved   { puts $changes "moved    [join $item]" }
foreach name $touched { puts $changes "rerouted $name" }
close $changes

# ==================================================================
# Incremental routing
# ==================================================================

set written $results/5_2_route.odb
if {[llength $changed] + [llength $removed] == 0} {
    # Nothing changed, so the routed database is passed on as it was
    global_route -end_incremental
    set after $before
    file copy -force $routed $written
    puts "eco: nothing to repair, [file tail $routed] copied unchanged"
} else {
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    set drc_report $reports/5_2_eco_drc.rpt
    set route_args [list -output_drc $drc_report -verbose 1]
    if {[info exists ::env(OR_SEED)]} {
        lappend route_args -or_seed $::env(OR_SEED)
    }
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    detailed_route {*}$route_args

    set drc_count 0
    if {[file exists $drc_report]} {
        set drc_file [open $drc_report]
        set drc_count [regexp -all -line {^\s*violation type} [read $drc_file]]
        close $drc_file
    }
    if {$drc_count > 0} {
        puts "eco: FAIL $drc_count routing violations after the ECO, see [file tail $drc_report]"
        exit 1
    }
    set open_nets [unrouted_nets $block]
    if {[llength $open_nets] > 0} {
        puts "eco: FAIL [llength $open_nets] nets without wires after the ECO, first [lindex $open_nets 0]"
        exit 1
    }
    if {![design_is_routed -verbose]} {
        puts "eco: FAIL open connections after the ECO"
        exit 1
    }

    extract_routes $results/5_2_eco_after.spef
    set after [timing_figures]
    write_db $written
}

# ==================================================================
# Figures after
# ==================================================================

set rows {
    setup_wns   "setup WNS, slow (ps)"
    setup_tns   "setup TNS, slow (ps)"
    setup_ends  "setup endpoints failing"
    hold_wns    "hold WNS, fast (ps)"
    hold_tns    "hold TNS, fast (ps)"
    hold_ends   "hold endpoints failing"
    slew        "slew violations"
    capacitance "capacitance violations"
    fanout      "fanout violations"
}
puts [format "eco: %-26s %10s %10s" figure before after]
foreach {key label} $rows {
    puts [format "eco: %-26s %10s %10s" $label [dict get $before $key] [dict get $after $key]]
}
foreach {label items} [list "cells added" $added "cells resized" $resized "cells removed" $removed \
                            "cells moved" $moved "nets rerouted" $touched] {
    puts [format "eco: %-26s %10s %10d" $label - [llength $items]]
}
puts "eco: wrote [file tail $written], changes listed in [file tail $reports/5_2_eco_changes.txt]"
