# ------------------------------------------------------------------
# spare_cells.tcl  Spare cell clusters on a regular grid
# ------------------------------------------------------------------

# The clusters stand on a square grid of CBF_SPARE_PITCH um centred on
# the core. A grid point on a macro or its halo moves to the nearest
# free sites, and is dropped if it then lies within half a pitch of
# another cluster. Clusters are placed FIXED before the first global
# placement, so placement, the clock tree, repair and fill work around
# them.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(CBF_SPARE_PITCH) * $dbu)}]

# ==================================================================
# Cluster contents
# ==================================================================

# Upper row: the spare clock gate and the flops behind it. Lower row:
# gates for an ECO's next-state and decode logic, and the ties.
set ::spare_upper_row {
    gate   ICGx1_ASAP7_75t_R
    flop0  SDFHx1_ASAP7_75t_R
    flop1  SDFHx1_ASAP7_75t_R
    flop2  SDFHx1_ASAP7_75t_R
    flop3  SDFHx1_ASAP7_75t_R
}
set ::spare_lower_row {
    tielo0 TIELOx1_ASAP7_75t_R
    inv0   INVx1_ASAP7_75t_R
    inv1   INVx2_ASAP7_75t_R
    buf0   BUFx2_ASAP7_75t_R
    buf1   BUFx4_ASAP7_75t_R
    nand0  NAND2x1_ASAP7_75t_R
    nand1  NAND2x1_ASAP7_75t_R
    nor0   NOR2x1_ASAP7_75t_R
    nor1   NOR2x1_ASAP7_75t_R
    and0   AND2x2_ASAP7_75t_R
    or0    OR2x2_ASAP7_75t_R
    tielo1 TIELOx1_ASAP7_75t_R
    xor0   XOR2x2_ASAP7_75t_R
    aoi0   AOI21x1_ASAP7_75t_R
    oai0   OAI21x1_ASAP7_75t_R
    ao0    AO22x1_ASAP7_75t_R
    aoi1   AOI22x1_ASAP7_75t_R
    tiehi0 TIEHIx1_ASAP7_75t_R
    tielo2 TIELOx1_ASAP7_75t_R
}

proc spare_row_width {cells} {
    set width 0
    foreach {role master} $cells {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}
set ::spare_width [expr {max([spare_row_width $::spare_upper_row], [spare_row_width $::spare_lower_row])}]

# ==================================================================
# Free stretches of row pairs
# ==================================================================

# Rows stop at the macro halos, and the taps are the only cells placed
# so far.
set ::spare_rows {}
set ::spare_rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set item [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    lappend ::spare_rows $item
    dict lappend ::spare_rows_at [$box yMin] $item
}

set ::spare_taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free stretches {left right} of the span on the rows at y
proc spare_free {left right ys} {
    set cuts {}
    foreach y $ys {
        if {![dict exists $::spare_taken $y]} continue
        foreach item [dict get $::spare_taken $y] {
            lassign $item taken_left taken_right
            if {$taken_left < $right && $left < $taken_right} {
                lappend cuts [list $taken_left $taken_right]
            }
        }
    }
    set stretches {}
    set start $left
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_left cut_right
        if {$cut_left > $start} {
            lappend stretches [list $start $cut_left]
        }
        set start [expr {max($start, $cut_right)}]
    }
    if {$start < $right} {
        lappend stretches [list $start $right]
    }
    return $stretches
}

# The slot of a cluster nearest the point in Manhattan distance: two
# rows on top of each other with a free stretch of the cluster's width.
# Returns {distance x lower_row upper_row}.
proc spare_slot {x y} {
    set best {}
    foreach lower $::spare_rows {
        lassign $lower lower_bottom lower_top lower_left lower_right site
        if {![dict exists $::spare_rows_at $lower_top]} continue
        foreach upper [dict get $::spare_rows_at $lower_top] {
            lassign $upper upper_bottom upper_top upper_left upper_right
            set left  [expr {max($lower_left, $upper_left)}]
            set right [expr {min($lower_right, $upper_right)}]
            foreach stretch [spare_free $left $right [list $lower_bottom $upper_bottom]] {
                lassign $stretch free_left free_right
                set start [expr {$lower_left + (($free_left - $lower_left + $site - 1) / $site) * $site}]
                set last  [expr {$lower_left + (($free_right - $::spare_width - $lower_left) / $site) * $site}]
                if {$last < $start} continue
                set wanted [expr {$lower_left + round(double($x - $::spare_width / 2 - $lower_left) / $site) * $site}]
                set slot_x [expr {max($start, min($wanted, $last))}]
                set distance [expr {abs($slot_x + $::spare_width / 2 - $x) + abs($lower_top - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $slot_x $lower $upper]
                }
            }
        }
    }
    return $best
}

# ==================================================================
# Cluster cells and their nets
# ==================================================================

set ::spare_clock       [[$block findBTerm clk] getNet]
set ::spare_scan_enable [[$block findBTerm scan_en] getNet]
set ::spare_test_mode   [[$block findBTerm test_mode] getNet]

proc spare_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    return $net
}

proc spare_row {prefix cells row x} {
    lassign $row bottom top left right site orient
    set placed {}
    foreach {role master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create [ord::get_db_block] $master "$prefix.$role"]
        $inst setOrient $orient
        $inst setLocation $x $bottom
        $inst setPlacementStatus FIRM
        dict set placed $role $inst
        dict lappend ::spare_taken $bottom [list $x [expr {$x + [$master getWidth]}]]
        incr x [$master getWidth]
    }
    return $placed
}

# Inputs of the gates alternate between two low ties, the flops' data
# and the gate enable take a third, and the high tie stays open for an
# ECO that opens the clock gate by metal.
proc spare_cluster {prefix slot} {
    lassign $slot distance x lower upper
    set cells [dict merge [spare_row $prefix $::spare_upper_row $upper $x] \
                          [spare_row $prefix $::spare_lower_row $lower $x]]

    set ties {}
    foreach role {tielo0 tielo1 tielo2 tiehi0} {
        set tie [dict get $cells $role]
        set net [spare_net "$prefix.$role.net"]
        [$tie getFirstOutput] connect $net
        $tie setDoNotTouch 1
        dict set ties $role $net
    }

    set gate [dict get $cells gate]
    set gated_clock [spare_net "$prefix.gated_clock"]
    [$gate findITerm CLK]  connect $::spare_clock
    [$gate findITerm ENA]  connect [dict get $ties tielo2]
    [$gate findITerm SE]   connect $::spare_test_mode
    [$gate findITerm GCLK] connect $gated_clock
    foreach role {flop0 flop1 flop2 flop3} {
        set flop [dict get $cells $role]
        [$flop findITerm CLK] connect $gated_clock
        [$flop findITerm D]   connect [dict get $ties tielo2]
        [$flop findITerm SE]  connect $::spare_scan_enable
    }

    set side 0
    foreach {role master} $::spare_lower_row {
        if {[string match tie* $role]} continue
        set inst [dict get $cells $role]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm connect [dict get $ties [expr {$side ? "tielo1" : "tielo0"}]]
            set side [expr {!$side}]
        }
        $inst setDoNotTouch 1
    }
    dict for {role net} $ties {
        $net setDoNotTouch 1
    }
}

# ==================================================================
# Grid points
# ==================================================================

set core [$block getCoreArea]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set lines   [expr {max(1, round(double([$core dy]) / $pitch))}]
set origin_x [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
set origin_y [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2}]

# A point counts as on free sites when its slot lies within a row pair
# and half a cluster of it.
set free_reach [expr {$::spare_width / 2 + 2 * [[$db findMaster TAPCELL_ASAP7_75t_L] getHeight]}]
set on_grid {}
set moved {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$origin_x + $column * $pitch}]
        set y [expr {$origin_y + $line * $pitch}]
        set slot [spare_slot $x $y]
        if {$slot eq ""} {
            utl::error FLW 940 "spare cells: no free slot for grid point x$column y$line"
        }
        if {[lindex $slot 0] <= $free_reach} {
            lappend on_grid [list "spare_x${column}y${line}" $x $y]
        } else {
            lappend moved [list "spare_x${column}y${line}" $x $y]
        }
    }
}

set centres {}
set dropped 0
foreach point [concat $on_grid $moved] {
    lassign $point prefix x y
    set slot [spare_slot $x $y]
    lassign $slot distance slot_x lower
    set centre_x [expr {$slot_x + $::spare_width / 2}]
    set centre_y [lindex $lower 1]
    set near 0
    foreach centre $centres {
        if {abs([lindex $centre 0] - $centre_x) + abs([lindex $centre 1] - $centre_y) < $pitch / 2} {
            set near 1
        }
    }
    if {$near} {
        incr dropped
        continue
    }
    spare_cluster $prefix $slot
    lappend centres [list $centre_x $centre_y]
}

global_connect

set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
utl::info FLW 941 [format "spare cells: %d clusters on a %.1f um grid, %d on grid points, %d moved, %d dropped, %.1f um2" \
    [llength $centres] [expr {double($pitch) / $dbu}] [llength $on_grid] [expr {[llength $moved] - $dropped}] \
    $dropped $spare_area]
