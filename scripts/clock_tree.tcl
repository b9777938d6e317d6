# ------------------------------------------------------------------
# clock_tree.tcl  Clock insertion and skew at SS, by clock
# ------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

set insertion_limit $::env(CBF_INSERTION_LIMIT)
set skew_limit      $::env(CBF_SKEW_LIMIT)
set passed 0
set failed 0

proc verdict {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "clock_tree: PASS $text"
    } else {
        incr failed
        puts "clock_tree: FAIL $text"
    }
}

puts "clock_tree: [file tail $::env(CBF_DEF)], parasitics $parasitics"

# ==================================================================
# Arrivals by clock
# ==================================================================

# Both figures take the late rising arrival at the flops' clock pins,
# derate included, so the skew is the spread of one tree without
# variation between its branches. The SRAM clock pins are clocked early
# on purpose and are listed apart.
foreach clock {clk hclk} {
    set direct [direct_clock_pins $clock]
    if {$direct > 0} {
        verdict 0 "$clock has no clock tree, its port drives $direct clock pins"
        continue
    }

    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set name [get_full_name $pin]
        if {![string is double -strict $arrival]} {
            verdict 0 "$clock reaches $name with no arrival ($arrival)"
            continue
        }
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros [list $arrival $name]
        } else {
            lappend flops [list $arrival $name]
        }
    }
    if {[llength $flops] == 0} {
        verdict 0 "$clock reaches no flop"
        continue
    }

    set flops [lsort -real -index 0 $flops]
    lassign [lindex $flops 0] earliest earliest_pin
    lassign [lindex $flops end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock_tree: %s reaches %d flops, earliest %.1f ps at %s" $clock [llength $flops] $earliest $earliest_pin]
    verdict [expr {$latest <= $insertion_limit}] \
        [format "%s insertion %.1f ps at %s, limit %s ps" $clock $latest $latest_pin $insertion_limit]
    verdict [expr {$skew <= $skew_limit}] \
        [format "%s skew %.1f ps, limit %s ps" $clock $skew $skew_limit]

    if {[llength $macros] > 0} {
        set macros [lsort -real -index 0 $macros]
        puts [format "clock_tree: %s reaches %d SRAM clock pins at %.1f to %.1f ps" $clock \
            [llength $macros] [lindex $macros 0 0] [lindex $macros end 0]]
    }
}

# ==================================================================
# Verdict
# ==================================================================

puts "clock_tree: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
