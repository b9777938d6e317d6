# ------------------------------------------------------------------
# core_size.tcl  Core and die outline from the netlist area
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_verilog $::env(CBF_NETLIST)
link_design cbf_top

set db    [ord::get_db]
set block [ord::get_db_block]

# ==================================================================
# Areas in um2
# ==================================================================

proc master_area {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Every flop that the scan swap will replace counts at its scan twin's area.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set tap_area [master_area [$db findMaster TAPCELL_ASAP7_75t_L]]

# ==================================================================
# Core at the target utilization and aspect ratio
# ==================================================================

set utilization $::env(CBF_UTILIZATION)
set aspect      $::env(CBF_ASPECT)
set row_height  0.27
set tap_pitch   25.0

# Taps are two end caps and one tap every 25 um in each row.
set width 0.0
set height 0.0
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core [expr {$macro_area + ($cell_area + $tap_total) / $utilization}]
    set width  [expr {sqrt($core * $aspect)}]
    set height [expr {$width / $aspect}]
    set rows   [expr {$height / $row_height}]
    set tap_total [expr {$rows * (2 + $width / $tap_pitch) * $tap_area}]
}

# Width in whole sites and height in whole rows. Of the grid points next
# to the exact outline, the one nearest the target utilization is taken
# whose aspect ratio stays within 0.5%.
set x_grid 0.054
set y_grid 0.27
set best_gap 1.0
foreach rounded_height [list [expr {floor($height / $y_grid) * $y_grid}] [expr {ceil($height / $y_grid) * $y_grid}]] {
    set exact_width [expr {$core / $rounded_height}]
    foreach rounded_width [list [expr {floor($exact_width / $x_grid) * $x_grid}] [expr {ceil($exact_width / $x_grid) * $x_grid}]] {
        if {abs($rounded_width / $rounded_height / $aspect - 1.0) > 0.005} continue
        set gap [expr {abs(($cell_area + $tap_total) / ($rounded_width * $rounded_height - $macro_area) - $utilization)}]
        if {$gap < $best_gap} {
            set best_gap $gap
            set chosen [list $rounded_width $rounded_height]
        }
    }
}
lassign $chosen width height

# The macro plan needs room for both tile SRAMs and the 12 um channel
# between them, and for Gram pair A over the rest of the Gram unit.
set least_height [expr {2 * 46.8 + 12.0}]
if {$height < $least_height} {
    puts "core_size: height $height raised to $least_height for the macro plan"
    set height [expr {ceil($least_height / $y_grid) * $y_grid}]
    set width  [expr {ceil($height * $aspect / $x_grid) * $x_grid}]
}

# The outline is fixed at RTL freeze: the frozen core replaces the sized one.
if {[info exists ::env(CBF_FROZEN_CORE)] && $::env(CBF_FROZEN_CORE) ne ""} {
    lassign $::env(CBF_FROZEN_CORE) width height
    puts "core_size: frozen core $width x $height um"
}

set margin $::env(CBF_CORE_MARGIN)
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set achieved [expr {($cell_area + $tap_total) / ($width * $height - $macro_area)}]

# ==================================================================
# Results
# ==================================================================

set out [open $::env(CBF_CORE_FILE) w]
puts $out [format "DIE_AREA=0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "CORE_AREA=%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
puts $out [format "CELL_AREA_UM2=%.1f" $cell_area]
puts $out [format "MACRO_AREA_UM2=%.1f" $macro_area]
puts $out [format "TAP_AREA_UM2=%.1f" $tap_total]
puts $out [format "SCAN_FLOPS=%d" $flops]
puts $out [format "UTILIZATION=%.4f" $achieved]
close $out

puts [format "core_size: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    $width $height $cell_area $macro_area [expr {100 * $achieved}]]
