# ------------------------------------------------------------------
# handoff_timing.tcl  Timing model, SDC and port figures, one corner
# ------------------------------------------------------------------

set corner $::env(CBF_CORNER)

define_corners $corner
foreach lib $::env(CBF_LIBS) {
    read_liberty -corner $corner $lib
}

# The router's database, or the DEF beside it for a timer that cannot
# read that database
if {[info exists ::env(CBF_DEF)]} {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
        read_lef $lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_def $::env(CBF_DEF)
} else {
    read_db $::env(CBF_DB)
}
read_spef $::env(CBF_SPEF)

# Timer settings of the layout tool
if {[info exists ::env(CBF_TIMER)] && $::env(CBF_TIMER) ne ""} {
    source $::env(CBF_TIMER)
}

# Port budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(CBF_SDC)
set_propagated_clock [all_clocks]

# Late rising arrivals at the clock pins, derates included, as the
# project's clock tree check reads them. The SRAMs are listed apart.
foreach clock {clk hclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    puts [format "handoff: %s %s reference %s, mean arrival %.1f ps" $corner $clock \
        [get_full_name $reference] [mean_clock_arrival $clock]]
    set flops {}
    set macros {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros $arrival
        } else {
            lappend flops $arrival
        }
    }
    set flops [lsort -real $flops]
    puts [format "handoff: %s %s insertion %.1f to %.1f ps, skew %.1f ps, %d flops" $corner $clock \
        [lindex $flops 0] [lindex $flops end] [expr {[lindex $flops end] - [lindex $flops 0]}] [llength $flops]]
    if {[llength $macros]} {
        set macros [lsort -real $macros]
        puts [format "handoff: %s %s SRAM clock pins %.1f to %.1f ps" $corner $clock [lindex $macros 0] [lindex $macros end]]
    }
}

# Write a generated view with its banner in place of the writer's stamp
proc write_view {file banner} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub {^(/\*|#)[^\n]*generated-by:[^\n]*\n} $text {} text
    set stream [open $file w]
    puts -nonewline $stream "$banner$text"
    close $stream
}

# ==================================================================
# Timing model
# ==================================================================

# The model's clock-to-output arcs come without the derates, while its
# checks and the flat timing carry them. The arcs are scaled by the late
# derate, and the early ones (sdf_cond) by the early derate, of the SDC.
proc scale_output_arcs {model sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    foreach side {early late} {
        set found {}
        foreach kind {cell net} {
            if {[regexp "\nset_timing_derate -$side +(\[0-9.\]+) -${kind}_delay\n" $text -> value]} {
                lappend found $value
            }
        }
        if {[llength $found] != 2 || [lindex $found 0] != [lindex $found 1]} {
            error "$sdc: no single $side derate on cells and nets"
        }
        set derate($side) [lindex $found 0]
    }

    set stream [open $model]
    set lines [split [read $stream] \n]
    close $stream
    set kind ""
    set side late
    set scaling 0
    set out {}
    foreach line $lines {
        if {[regexp {^\s*timing\(\) \{} $line]} {
            set kind ""
            set side late
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> kind]} {
        } elseif {[regexp {^\s*sdf_cond :} $line]} {
            set side early
        } elseif {$kind in {rising_edge falling_edge} && [regexp {^\s*cell_(rise|fall)\(} $line]} {
            set scaling 1
        } elseif {$scaling && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $line -> head numbers tail]} {
            set numbers [join [lmap number [split $numbers ,] { format %.2f [expr {$number * $derate($side)}] }] ,]
            set line "$head\"$numbers\"$tail"
            if {[string first ");" $tail] >= 0} {
                set scaling 0
            }
        }
        lappend out $line
    }
    set stream [open $model w]
    puts -nonewline $stream [join $out \n]
    close $stream
}

if {[info exists ::env(CBF_MODEL)]} {
    set model $::env(CBF_MODEL)
    write_timing_model -corner $corner -library_name cbf_top_$corner -cell_name cbf_top $model

    # The model carries no leakage, so the corner's total is added
    with_output_to_variable power { report_power -corner $corner -format json -digits 6 }
    if {![regexp {"Total": \{[^\}]*"leakage": ([-+.0-9eE]+)} $power -> leakage]} {
        error "no total leakage in the power report"
    }

    # The writer gives the placed cell area, but a top level counts a
    # hard block by its Liberty area, so the model takes the footprint.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set footprint [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

    set stream [open $model]
    set text [read $stream]
    close $stream
    if {![regexp {\n *area : ([0-9.]+);} $text -> cell_area]} {
        error "no area line in $model"
    }
    regsub {(\n( *)area : )[^\n]*\n} $text \
        "\\1[format %.3f $footprint];\n\\2cell_leakage_power : [format %.1f [expr {$leakage * 1e12}]];\n" text
    set stream [open $model w]
    puts -nonewline $stream $text
    close $stream

    scale_output_arcs $model $::env(CBF_SDC)

    set name [file tail $model]
    write_view $model [join [list \
        "/* ------------------------------------------------------------------" \
        " * $name  $corner timing model, generated by make handoff" \
        " * ------------------------------------------------------------------ */" ""] \n]
    puts [format "handoff: %s leakage %.3f mW" $corner [expr {$leakage * 1e3}]]
    puts [format "handoff: %s area %.3f um2, the footprint of %.3f x %.3f um (placed cells %.3f um2)" $corner \
        $footprint [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $cell_area]
}

# ==================================================================
# Stand-alone constraints
# ==================================================================

if {[info exists ::env(CBF_SDC_OUT)]} {
    set sdc $::env(CBF_SDC_OUT)
    write_sdc -digits 4 $sdc
    set references {}
    foreach clock {clk hclk} {
        lappend references "#   $clock: [get_full_name [lindex [at_mean_arrival $clock] end]]"
    }
    set name [file tail $sdc]
    write_view $sdc [join [concat [list \
        "# ------------------------------------------------------------------" \
        "# $name  Constraints as signed off at $corner, generated by make handoff" \
        "# ------------------------------------------------------------------" \
        "" \
        "# Port delays count from the clock arrival at one register clock pin" \
        "# (-reference_pin), the one nearest the mean arrival of its tree at" \
        "# this corner. Each corner has its own file because that register can" \
        "# differ. At the top level the budget outside the block is therefore" \
        "# measured from the block's mean register clock, not from its port:" ] \
        $references [list ""]] \n]
}

# ==================================================================
# Port figures of the flat timing
# ==================================================================

# Inputs: setup and hold requirement against the capturing clock's port
# edge. Outputs: clock-to-output from the launching clock's port edge.
# The clock uncertainty is taken out first, because the model leaves it
# to the clocks of the top level.
if {[info exists ::env(CBF_FLAT)]} {
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set stream [open $::env(CBF_FLAT) w]
    puts $stream "port\tclock\tcheck\tps"

    proc start_arrival {end} {
        get_property [lindex [get_property $end points] 0] arrival
    }
    proc end_arrival {end} {
        get_property [lindex [get_property $end points] end] arrival
    }

    # The worst path of each port figure is listed with every arc that it
    # takes from one output of a cell to another (CON to SN of a full
    # adder). The model writer leaves such arcs out.
    set paths ""
    if {[info exists ::env(CBF_PATHS)]} {
        set paths [open $::env(CBF_PATHS) w]
        puts $paths "port\tclock\tcheck\tps\tfrom\tto\tcells\toutput_arcs"
    }
    proc list_path {paths name clock check value end} {
        if {$paths eq ""} return
        set arcs {}
        set cells 0
        set previous ""
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set pin_name [get_full_name $pin]
            set slash [string last / $pin_name]
            if {$slash > 0 && [get_property $pin direction] eq "output"} {
                set cell [string range $pin_name 0 [expr {$slash - 1}]]
                incr cells
                if {[lindex $previous 0] eq $cell} {
                    lappend arcs "$cell/[lindex $previous 1]>[string range $pin_name [expr {$slash + 1}] end]"
                }
                set previous [list $cell [string range $pin_name [expr {$slash + 1}] end]]
            } else {
                set previous ""
            }
        }
        puts $paths [format "%s\t%s\t%s\t%.2f\t%s\t%s\t%d\t%s" $name $clock $check $value \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
            $cells [expr {[llength $arcs] ? [join $arcs ,] : "-"}]]
    }

    # Paths bounded by set_max_delay (crossings, rst_n) are timed against
    # no clock edge and left out, as are paths between the two clocks.
    foreach port [get_ports -filter "direction == input"] {
        set name [get_full_name $port]
        if {$name in {clk hclk}} continue
        foreach side {max min} check {setup hold} {
            set found {}
            foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 1] {
                if {[$end is_path_delay]} continue
                set launch [get_property $end startpoint_clock]
                set capture [get_property $end endpoint_clock]
                if {$launch eq "" || $capture eq "" || [get_full_name $launch] ne [get_full_name $capture]} continue
                set slack [get_property $end slack]
                if {![string is double -strict $slack]} continue
                set clock [get_full_name $capture]
                if {$check eq "setup"} {
                    set value [expr {[get_property $capture period] - [start_arrival $end] - $slack}]
                } else {
                    set value [expr {[start_arrival $end] - $slack}]
                }
                if {![dict exists $found $clock] || $value > [lindex [dict get $found $clock] 0]} {
                    dict set found $clock [list $value $end]
                }
            }
            dict for {clock worst} $found {
                lassign $worst value end
                puts $stream [format "%s\t%s\t%s\t%.2f" $name $clock $check $value]
                list_path $paths $name $clock $check $value $end
            }
        }
    }

    foreach port [get_ports -filter "direction == output"] {
        set name [get_full_name $port]
        foreach side {max min} check {output_max output_min} {
            foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
                if {[$end is_path_delay]} continue
                set launch [get_property $end startpoint_clock]
                if {$launch eq ""} continue
                set value [end_arrival $end]
                puts $stream [format "%s\t%s\t%s\t%.2f" $name [get_full_name $launch] $check $value]
                list_path $paths $name [get_full_name $launch] $check $value $end
            }
        }
    }
    if {$paths ne ""} {
        close $paths
    }
    close $stream
}

# ==================================================================
# Slack at every endpoint
# ==================================================================

# The worst path to each endpoint with the constraints as they are read,
# for the comparison with the sign-off's own timing
if {[info exists ::env(CBF_SLACK)]} {
    set stream [open $::env(CBF_SLACK) w]
    puts $stream "side\tendpoint\tstartpoint\tps"
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
            set slack [get_property $end slack]
            if {![string is double -strict $slack]} continue
            puts $stream [format "%s\t%s\t%s\t%.3f" $side [get_full_name [get_property $end endpoint]] \
                [get_full_name [get_property $end startpoint]] $slack]
        }
    }
    close $stream
}
