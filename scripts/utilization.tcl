# ------------------------------------------------------------------
# utilization.tcl  Cell utilization overall and by floorplan region
# ------------------------------------------------------------------

# Utilization is standard-cell area, scan flops and taps included and
# fill and decap left out, over the core area outside the macros. Cells
# count in the region that holds their centre.

if {[info commands ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(CBF_DEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# ==================================================================
# Regions from the placed macros
# ==================================================================

set gram {}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    lappend macro_boxes $corners
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend gram [list [$inst getName] {*}$corners]
    }
}
set gram [lsort -dictionary -index 0 $gram]
if {[llength $gram] != 4} {
    puts "utilization: [llength $gram] Gram SRAMs found, four expected"
    exit 1
}

# West holds the Gram unit and pair A, the channel lies between the
# pairs, pair B carries the angle unit above it, the centre holds the
# register file and lanes, and the east the feedback unit and tiles.
set pair_a_right [lindex $gram 1 3]
set pair_b_left  [lindex $gram 2 1]
set pair_b_right [lindex $gram 3 3]
set feedback_left [expr {$core_left + 130.0 * ($core_right - $core_left) / 181.5}]

set regions [list \
    west    $core_left     $pair_a_right \
    channel $pair_a_right  $pair_b_left \
    angle   $pair_b_left   $pair_b_right \
    center  $pair_b_right  $feedback_left \
    east    $feedback_left $core_right]

proc overlap {low high other_low other_high} {
    expr {max(0.0, min($high, $other_high) - max($low, $other_low))}
}

# ==================================================================
# Areas
# ==================================================================

set cell_area [dict create]
set free_area [dict create]
foreach {name left right} $regions {
    set area [expr {($right - $left) * ($core_top - $core_bottom)}]
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area - [overlap $left $right $x0 $x1] * [overlap $core_bottom $core_top $y0 $y1]}]
    }
    dict set free_area $name $area
    dict set cell_area $name 0.0
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    foreach {name left right} $regions {
        if {$x >= $left && $x < $right} {
            dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
            break
        }
    }
}

set utilization [dict create]
set total_cells 0.0
set total_free  0.0
foreach {name left right} $regions {
    dict set utilization $name [expr {100.0 * [dict get $cell_area $name] / [dict get $free_area $name]}]
    set total_cells [expr {$total_cells + [dict get $cell_area $name]}]
    set total_free  [expr {$total_free + [dict get $free_area $name]}]
}
dict set utilization overall [expr {100.0 * $total_cells / $total_free}]

puts [format "utilization: %-8s %9s %9s %7s" region "cells um2" "free um2" percent]
foreach {name left right} $regions {
    puts [format "utilization: %-8s %9.1f %9.1f %6.1f%%" $name \
        [dict get $cell_area $name] [dict get $free_area $name] [dict get $utilization $name]]
}
puts [format "utilization: %-8s %9.1f %9.1f %6.1f%%" overall $total_cells $total_free [dict get $utilization overall]]
