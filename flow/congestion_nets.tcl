# ------------------------------------------------------------------
# congestion_nets.tcl  Nets through the gcells over capacity
# ------------------------------------------------------------------
#
# Reads the global route (CBF_DB, a 5_1_grt.odb), finds the gcells whose
# track usage exceeds the capacity on a layer from CBF_MIN_LAYER to
# CBF_MAX_LAYER (the count of flow/congestion_map.tcl), and lists the
# nets whose route guides cover them on that layer, grouped by the unit
# of the driver. Synthesis is flat: a named register, SRAM or port gives
# the unit by its name; an unnamed cell takes the unit most common among
# the named cells nearest to it through nets of at most 32 pins. A net
# "passes" a gcell when its guide on that layer spans more than one
# gcell, and "ends" there when the guide is that gcell alone (a pin or
# via stack). The table of every net and gcell goes to CBF_NETS_OUT.

proc fail {text} {
    puts "congestion_nets: FAIL $text"
    exit 1
}

read_db $::env(CBF_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "[file tail $::env(CBF_DB)] holds no global route"
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]

source [file join [file dirname [info script]] routing_layers.tcl]
set layers [routing_layers $tech $::env(CBF_MIN_LAYER) $::env(CBF_MAX_LAYER)]

set columns [$grid getGridX]
set rows    [$grid getGridY]
set die     [$block getDieArea]
lappend columns [$die xMax]
lappend rows    [$die yMax]

# Index of the gcell that holds coordinate v: lines are the lower edges
proc cell_index {lines v} {
    set low 0
    set high [expr {[llength $lines] - 2}]
    while {$low < $high} {
        set mid [expr {($low + $high + 1) / 2}]
        if {[lindex $lines $mid] <= $v} {
            set low $mid
        } else {
            set high [expr {$mid - 1}]
        }
    }
    return $low
}

# ==================================================================
# Gcells over capacity
# ==================================================================

set over_total 0
array set over {}
array set bounds {}
foreach layer $layers {
    set name [$layer getName]
    set count 0
    for {set row 0} {$row < [llength $rows] - 1} {incr row} {
        for {set column 0} {$column < [llength $columns] - 1} {incr column} {
            set tracks [$grid getCapacity $layer $column $row]
            set used [$grid getUsage $layer $column $row]
            if {$used > $tracks} {
                set over($name,$column,$row) [list $used $tracks]
                incr count
                if {![info exists bounds($name)]} {
                    set bounds($name) [list $column $row $column $row]
                }
                lassign $bounds($name) c0 r0 c1 r1
                set bounds($name) [list [expr {min($c0, $column)}] [expr {min($r0, $row)}] \
                    [expr {max($c1, $column)}] [expr {max($r1, $row)}]]
            }
        }
    }
    puts "congestion_nets: $name, $count gcells over capacity"
    incr over_total $count
}
if {$over_total == 0} {
    puts "congestion_nets: no gcell over capacity"
    exit 0
}

# Place of a gcell: the nearest macro and the face of it, or "over" it
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc gcell_place {c g} {
    global columns rows macros
    set x [expr {([lindex $columns $c] + [lindex $columns [expr {$c + 1}]]) / 2.0}]
    set y [expr {([lindex $rows $g] + [lindex $rows [expr {$g + 1}]]) / 2.0}]
    set best ""
    set nearest 1e18
    foreach inst $macros {
        set box [$inst getBBox]
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $nearest} {
            set nearest $distance
            if {$distance == 0} {
                set side over
            } elseif {$dx >= $dy} {
                set side [expr {$x < [$box xMin] ? "west of" : "east of"}]
            } else {
                set side [expr {$y < [$box yMin] ? "south of" : "north of"}]
            }
            set best "$side [string map {\\ ""} [$inst getName]]"
        }
    }
    return $best
}

# ==================================================================
# Units of the instances
# ==================================================================

# The name with the most votes, or the default for none
proc most_votes {votes default} {
    set best $default
    set most 0
    dict for {name count} $votes {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    return $best
}

proc unit_of_name {name} {
    set name [string map {\\ ""} $name]
    if {![string match u_* $name]} {
        return ""
    }
    set parts [split $name .]
    if {[lindex $parts 0] in {u_engine u_feedback_unit} && [llength $parts] > 2} {
        return "[lindex $parts 0].[lindex $parts 1]"
    }
    return [lindex $parts 0]
}

# Unit of an instance: its name, else the named instances nearest to it
proc unit_of_inst {inst} {
    global unit_cache
    set key [$inst getName]
    if {[info exists unit_cache($key)]} {
        return $unit_cache($key)
    }
    set unit [unit_of_name $key]
    if {$unit ne ""} {
        set unit_cache($key) $unit
        return $unit
    }
    set seen [dict create $key 1]
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        set votes [dict create]
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 32} continue
                foreach other $pins {
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {[dict exists $seen $name]} continue
                    dict set seen $name 1
                    set named [unit_of_name $name]
                    if {$named ne ""} {
                        dict incr votes $named
                    } else {
                        lappend next $neighbour
                    }
                }
            }
        }
        if {[dict size $votes] > 0} {
            set best [most_votes $votes none]
            set unit_cache($key) $best
            return $best
        }
        set front $next
    }
    set unit_cache($key) "none"
    return "none"
}

# Unit of a clock net: the unit most common among the registers it
# reaches, through the clock buffers below it
proc clock_unit {net depth} {
    set votes [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set named [unit_of_name [$inst getName]]
        if {$named ne ""} {
            dict incr votes $named
            continue
        }
        if {$depth >= 8} continue
        foreach out [$inst getITerms] {
            set below [$out getNet]
            if {[$out isOutputSignal] && $below ne "NULL"} {
                set unit [clock_unit $below [expr {$depth + 1}]]
                if {$unit ne "none"} {
                    dict incr votes $unit
                }
            }
        }
    }
    return [most_votes $votes none]
}

# Driver, its unit and the class of a net. A clock net belongs to the
# unit of the registers it clocks.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
                set unit [clock_unit $net 0]
            } else {
                set unit [unit_of_inst $inst]
            }
            return [list [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] $unit]
        }
    }
    foreach bterm [$net getBTerms] {
        return [list [$bterm getName] port port]
    }
    return [list none none none]
}

# ==================================================================
# Guides over the gcells over capacity
# ==================================================================

set stream [open $::env(CBF_NETS_OUT) w]
puts $stream "# layer column row x_um y_um usage capacity net pass_or_end class fanout driver master unit"
array set through {}
array set nets_of {}
set crossings 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set hits {}
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![info exists bounds($name)]} continue
        set box [$guide getBox]
        lassign $bounds($name) b0 r0 b1 r1
        set c0 [cell_index $columns [$box xMin]]
        set c1 [cell_index $columns [expr {[$box xMax] - 1}]]
        set g0 [cell_index $rows [$box yMin]]
        set g1 [cell_index $rows [expr {[$box yMax] - 1}]]
        if {$c1 < $b0 || $c0 > $b1 || $g1 < $r0 || $g0 > $r1} continue
        set kind [expr {($c1 > $c0 || $g1 > $g0) ? "passes" : "ends"}]
        for {set c [expr {max($c0, $b0)}]} {$c <= min($c1, $b1)} {incr c} {
            for {set g [expr {max($g0, $r0)}]} {$g <= min($g1, $r1)} {incr g} {
                if {![info exists over($name,$c,$g)]} continue
                set key "$name,$c,$g"
                # a net counts once per gcell; a pass outranks an end
                if {[dict exists $hits $key] && [dict get $hits $key] eq "passes"} continue
                dict set hits $key $kind
            }
        }
    }
    if {[dict size $hits] == 0} continue
    lassign [net_driver $net] driver master unit
    set name [$net getName]
    set class [expr {$type eq "CLOCK" || [string match clknet* $name] ? "clock" : "signal"}]
    foreach iterm [$net getITerms] {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
            set class "SRAM pins"
            break
        }
    }
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    dict for {key kind} $hits {
        lassign [split $key ,] layer c g
        lassign $over($key) used tracks
        set x [expr {([lindex $columns $c] - $core_x) / double($dbu)}]
        set y [expr {([lindex $rows $g] - $core_y) / double($dbu)}]
        puts $stream [format "%s %d %d %.2f %.2f %g %g %s %s %s %d %s %s %s" $layer $c $g $x $y \
            $used $tracks $name $kind [string map {" " _} $class] $fanout $driver $master $unit]
        lappend through($key) $name
        lappend nets_of($unit) $name
        incr crossings
        dict incr ::unit_layer_count($unit) $layer
    }
    set ::net_class($name) $class
    set ::net_unit($name) $unit
}
close $stream

# ==================================================================
# Summary
# ==================================================================

puts "congestion_nets: $over_total gcells over capacity, $crossings net crossings, table in $::env(CBF_NETS_OUT)"
foreach key [lsort -dictionary [array names over]] {
    lassign [split $key ,] layer c g
    lassign $over($key) used tracks
    set count [expr {[info exists through($key)] ? [llength $through($key)] : 0}]
    puts [format "congestion_nets: gcell %-3s at core x %6.1f, y %6.1f um: usage %g of %g, %d nets" $layer \
        [expr {([lindex $columns $c] - $core_x) / double($dbu)}] [expr {([lindex $rows $g] - $core_y) / double($dbu)}] \
        $used $tracks $count]
}
# By place: gcells by layer and the nets through them by unit
array set place_cells {}
array set place_units {}
foreach key [array names over] {
    lassign [split $key ,] layer c g
    set where [gcell_place $c $g]
    dict incr place_cells($where) $layer
    if {[info exists through($key)]} {
        foreach net $through($key) {
            set place_units($where,$net) 1
        }
    }
}
foreach where [lsort [array names place_cells]] {
    set cells {}
    set total 0
    dict for {layer count} $place_cells($where) {
        lappend cells "$layer $count"
        incr total $count
    }
    set units [dict create]
    foreach key [array names place_units "$where,*"] {
        set net [string range $key [expr {[string length $where] + 1}] end]
        dict incr units $::net_unit($net)
    }
    set by_unit {}
    foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $units] {
        lappend by_unit "$unit $count"
    }
    puts [format "congestion_nets: place %-40s %3d gcells (%s); nets by unit: %s" $where $total \
        [join [lsort $cells] ", "] [join $by_unit ", "]]
}

set order {}
foreach unit [array names nets_of] {
    lappend order [list $unit [llength $nets_of($unit)] [llength [lsort -unique $nets_of($unit)]]]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
    lassign $entry unit crossings_of unique
    set by_layer {}
    dict for {layer count} $::unit_layer_count($unit) {
        lappend by_layer "$layer $count"
    }
    set classes [dict create]
    foreach net [lsort -unique $nets_of($unit)] {
        dict incr classes $::net_class($net)
    }
    set by_class {}
    dict for {class count} $classes {
        lappend by_class "$class $count"
    }
    puts [format "congestion_nets: unit %-32s %4d crossings, %4d nets (%s; %s)" $unit $crossings_of $unique \
        [join $by_layer ", "] [join $by_class ", "]]
}
