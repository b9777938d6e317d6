# ------------------------------------------------------------------
# save_image.tcl  Picture of a placed or routed DEF
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(CBF_DEF)

# The picture spans the die exactly, so that marks can be drawn on it
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]

# The supply straps on M8 and M9 would hide the cells and signal wires
save_image -width $::env(CBF_IMAGE_WIDTH) -area $area \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    $::env(CBF_IMAGE)

# Spare clusters, and the spares that an ECO wired, as boxes in um for
# flow/palette_png.py to outline
if {[info exists ::env(CBF_MARKS)]} {
    set used {}
    if {[info exists ::env(CBF_USED_SPARES)] && [file exists $::env(CBF_USED_SPARES)]} {
        set changes [open $::env(CBF_USED_SPARES)]
        foreach line [split [read $changes] "\n"] {
            if {[regexp {^spare +(\S+)} $line -> name]} {
                lappend used $name
            }
        }
        close $changes
    }
    set clusters [dict create]
    set marks [open $::env(CBF_MARKS) w]
    puts $marks "area $area"
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_x\d+y\d+)\.} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        dict lappend clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$inst getName] in $used} {
            puts $marks [format "used %.3f %.3f %.3f %.3f" {*}[lmap value [list [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
        }
    }
    dict for {cluster boxes} $clusters {
        set left   [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
        set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
        set right  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
        set top    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
        puts $marks [format "cluster %.3f %.3f %.3f %.3f" {*}[lmap value [list $left $bottom $right $top] \
            {expr {double($value) / $dbu}}]]
    }
    close $marks
}
