# ------------------------------------------------------------------
# macros.tcl  SRAM placement by the floorplan plan
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_right - $core_left}]

# ==================================================================
# Macros by master, in name order
# ==================================================================

proc macros_of {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 901 "expected $count instances of $master_name, found [llength $found]"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Lower left corners go on the 0.432 um grid in x and on M4 tracks in y,
# so that the SRAM pins stay on track in either orientation.
proc snap {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc put {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus LOCKED
    puts [format "macro %-40s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orient]
}

lassign [macros_of fakeram_256x128 4] gram_0 gram_1 gram_2 gram_3
lassign [macros_of fakeram7_64x256 2] tile_0 tile_1
lassign [size_of $gram_0] gram_width gram_height
lassign [size_of $tile_0] tile_width tile_height

# ==================================================================
# Plan, scaled from the 181.5 um first cut
# ==================================================================

# The PHY band west of pair A and the channel between the pairs keep at
# least 12 um for the interface registers at the SRAM pin faces.
set scale   [expr {$core_width / 181.5}]
set band    [expr {max(12.0, 12.0 * $scale)}]
set channel [expr {max(12.0, 12.0 * $scale)}]

set pair_a_x [snap_up [expr {$core_left + $band}] 0.432]
set pair_a_y [snap [expr {$core_top - $gram_height}] 0.048]
set pair_b_x [snap_up [expr {$pair_a_x + 2 * $gram_width + $channel}] 0.432]
set pair_b_y $core_bottom
set tile_x   [snap [expr {$core_right - $tile_width}] 0.432]

# Gram pair A, north-west: SRAM 0 faces the Gram unit, SRAM 1 the channel
put $gram_0 $pair_a_x $pair_a_y R0
put $gram_1 [expr {$pair_a_x + $gram_width}] $pair_a_y MY

# Gram pair B, south: SRAM 2 faces the channel, SRAM 3 the angle unit
put $gram_2 $pair_b_x $pair_b_y R0
put $gram_3 [expr {$pair_b_x + $gram_width}] $pair_b_y MY

# Tile SRAMs, east corners, pins west to the feedback unit
put $tile_0 $tile_x [snap [expr {$core_top - $tile_height}] 0.048] R0
put $tile_1 $tile_x $core_bottom R0
