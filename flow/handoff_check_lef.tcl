# ------------------------------------------------------------------
# handoff_check_lef.tcl  Abstract LEF read back against the database
# ------------------------------------------------------------------

read_db $::env(CBF_DB)
set block [ord::get_db_block]
read_lef -library $::env(CBF_LEF)

set passed 0
set failed 0

proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_lef: PASS $text"
    } else {
        incr failed
        puts "check_lef: FAIL $text"
    }
}

proc boxes {shapes} {
    lsort [lmap box $shapes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}

set master ""
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findMaster cbf_top]] ne "NULL"} {
        set master $found
    }
}
if {$master eq ""} {
    puts "check_lef: FAIL no macro cbf_top in $::env(CBF_LEF)"
    puts "check_lef: 0 passed, 1 failed"
    exit 1
}

# ==================================================================
# Outline
# ==================================================================

set die [$block getDieArea]
verdict [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "size [$master getWidth] x [$master getHeight] against die [$die dx] x [$die dy]"
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die origin at 0 0"

# ==================================================================
# Pins
# ==================================================================

set ports [$block getBTerms]
verdict [expr {[llength [$master getMTerms]] == [llength $ports]}] \
    "[llength [$master getMTerms]] pins for [llength $ports] ports"

set missing {}
set moved {}
foreach bterm $ports {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    set placed {}
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach swire [[$bterm getNet] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend placed $box
                }
            }
        }
    } else {
        foreach bpin [$bterm getBPins] {
            lappend placed {*}[$bpin getBoxes]
        }
    }
    set drawn {}
    foreach mpin [$mterm getMPins] {
        lappend drawn {*}[$mpin getGeometry]
    }
    if {[boxes $placed] ne [boxes $drawn]} {
        lappend moved $name
    }
}
verdict [expr {![llength $missing]}] "every port has a pin (missing: [join [lrange $missing 0 9] {, }])"
verdict [expr {![llength $moved]}] "every pin has the layer and shape of the layout (differ: [join [lrange $moved 0 9] {, }])"

foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    set layers {}
    if {$mterm ne "NULL"} {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    verdict [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] "$net pin on M9 ([llength $layers] straps)"
}

# ==================================================================
# Obstructions
# ==================================================================

set whole {}
set partial {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$die dx] && [$box yMax] == [$die dy]} {
        lappend whole $layer
    } else {
        lappend partial $layer
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    verdict [expr {$layer in $whole}] "$layer blocked over the whole block"
}
verdict [expr {"M8" ni $whole && "M8" in $partial}] "M8 blocked on the grid straps only"
verdict [expr {"M9" ni $whole && "M9" ni $partial}] "M9 left to the supply pins"

puts "check_lef: $passed passed, $failed failed"
exit [expr {$failed > 0}]
