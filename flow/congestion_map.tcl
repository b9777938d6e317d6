# ------------------------------------------------------------------
# congestion_map.tcl  Global-route track usage per gcell
# ------------------------------------------------------------------

proc fail {text} {
    puts "congestion_map: FAIL $text"
    exit 1
}

read_db $::env(CBF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "[file tail $::env(CBF_DB)] holds no global route"
}

source [file join [file dirname [info script]] routing_layers.tcl]
set layers [routing_layers $tech $::env(CBF_MIN_LAYER) $::env(CBF_MAX_LAYER)]

set columns [$grid getGridX]
set rows    [$grid getGridY]
set die     [$block getDieArea]
set stream  [open $::env(CBF_MAP) w]
puts $stream "dbu [$block getDbUnitsPerMicron]"
set core    [$block getCoreArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $stream "grid_x $columns"
puts $stream "grid_y $rows"

# ==================================================================
# Macros and the layers they block
# ==================================================================

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set blocked {}
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $blocked} {
            lappend blocked [$layer getName]
        }
    }
    set box [$inst getBBox]
    puts $stream "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $blocked"
}

# ==================================================================
# Capacity and usage, one row of gcells a line
# ==================================================================

foreach layer $layers {
    set name [$layer getName]
    set total 0
    set over 0
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set capacity {}
        set usage {}
        for {set column 0} {$column < [llength $columns]} {incr column} {
            set tracks [$grid getCapacity $layer $column $row]
            set used [$grid getUsage $layer $column $row]
            lappend capacity $tracks
            lappend usage $used
            set total [expr {$total + $tracks}]
            if {$used > $tracks} {
                incr over
            }
        }
        puts $stream "capacity $name $row $capacity"
        puts $stream "usage $name $row $usage"
    }
    if {$total == 0} {
        fail "$name has no routing capacity in the gcell grid"
    }
    puts "congestion_map: $name, $over gcells over capacity"
}
close $stream
puts "congestion_map: [llength $columns] x [llength $rows] gcells, [llength $layers] layers, in $::env(CBF_MAP)"
