# ------------------------------------------------------------------
# sram_clock.tcl  SRAM clock lead and hold buffers at one corner
# ------------------------------------------------------------------

set corner         $::env(CBF_CORNER)
set gates_required [expr {[info exists ::env(CBF_SRAM_GATES)] && $::env(CBF_SRAM_GATES) eq "1"}]
set count_hold     [expr {[info exists ::env(CBF_SRAM_HOLD)] && $::env(CBF_SRAM_HOLD) eq "1"}]
set failed 0

proc fail {text} {
    global failed
    incr failed
    puts "sram_clock: FAIL $text"
}

# Extracted parasitics only, so that a stage without them fails here
# rather than falling back to estimates in load_design.tcl.
foreach {kind path} [list DEF $::env(CBF_DEF) SPEF [expr {[info exists ::env(CBF_SPEF)] ? $::env(CBF_SPEF) : ""}]] {
    if {$path eq "" || ![file isfile $path]} {
        puts "sram_clock: FAIL no $kind ($path)"
        exit 1
    }
}

source [file dirname [info script]]/load_design.tcl

puts "sram_clock: [file tail $::env(CBF_DEF)] at $corner, parasitics $parasitics"

# ==================================================================
# Netlist walk
# ==================================================================

set buffer_masters {BUF* HB*}

proc signal_terms {inst io_type} {
    set terms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io_type} {
            lappend terms $iterm
        }
    }
    return $terms
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    set matched 0
    foreach pattern $::buffer_masters {
        if {[string match $pattern $master]} {
            set matched 1
        }
    }
    return [expr {$matched && [llength [signal_terms $inst INPUT]] == 1
                  && [llength [signal_terms $inst OUTPUT]] == 1}]
}

# Instance driving the net of an input pin, or "" for a port or no driver
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
            return [$other getInst]
        }
    }
    return ""
}

# Buffers from an input pin back to the first other cell, nearest
# first, that cell, and the input pin it drives
proc buffers_before {iterm} {
    set chain {}
    set inst [driver_of $iterm]
    while {$inst ne "" && [is_buffer $inst] && [lsearch -exact $chain $inst] < 0} {
        lappend chain $inst
        set iterm [lindex [signal_terms $inst INPUT] 0]
        set inst [driver_of $iterm]
    }
    return [list $chain $inst $iterm]
}

proc source_text {source iterm} {
    if {$source ne ""} {
        return "[$source getName] ([[$source getMaster] getName])"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [llength [$net getBTerms]] > 0} {
        return "port [[lindex [$net getBTerms] 0] getName]"
    }
    return "no driver"
}

proc arrival {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return "missing"
    }
    return [get_property $pin arrival_max_rise]
}

# ==================================================================
# SRAMs and their gates
# ==================================================================

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] == 0} {
    fail "no SRAM in [file tail $::env(CBF_DEF)]"
}

# The gate is the clock gate ahead of the SRAM clock pin, past any
# buffers on its net.
set gate_of [dict create]
foreach sram $srams {
    set clock_pin [$sram findITerm clk]
    lassign [buffers_before $clock_pin] chain source last_pin
    if {$source ne "" && [string match ICG* [[$source getMaster] getName]]} {
        dict set gate_of [$sram getName] [$source getName]
    } elseif {$gates_required} {
        fail "[$sram getName] has no clock gate, its clk comes from [source_text $source $last_pin]\
              through [llength $chain] buffers"
    }
}

# ==================================================================
# Arrivals at the corner
# ==================================================================

# Late rising arrivals with derates, as in clock_tree.tcl
set flop_sum   0.0
set flop_count 0
foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "clk reaches [get_full_name $pin] with no arrival ($value)"
        continue
    }
    set flop_sum [expr {$flop_sum + $value}]
    incr flop_count
}
if {$flop_count == 0} {
    fail "clk reaches no flop"
    exit 1
}
set flop_mean [expr {$flop_sum / $flop_count}]
puts [format "sram_clock: %s clk reaches %d flops, mean arrival %.1f ps" $corner $flop_count $flop_mean]

puts [format "sram_clock: %s %-28s %9s %9s %9s %7s" $corner SRAM "gate CLK" "SRAM clk" "flop mean" lead]
set smallest {}
foreach sram $srams {
    set name [$sram getName]
    set sram_arrival [arrival $name/clk]
    if {![string is double -strict $sram_arrival]} {
        fail "$name/clk has no arrival ($sram_arrival)"
        continue
    }

    set gate_text none
    if {[dict exists $gate_of $name]} {
        set gate [dict get $gate_of $name]
        set gate_arrival [arrival $gate/CLK]
        if {![string is double -strict $gate_arrival]} {
            fail "$gate/CLK has no arrival ($gate_arrival)"
            continue
        }
        set gate_text [format %.1f $gate_arrival]
    }

    set lead [expr {$flop_mean - $sram_arrival}]
    puts [format "sram_clock: %s %-28s %9s %9.1f %9.1f %7.1f" $corner $name $gate_text $sram_arrival $flop_mean $lead]
    if {$smallest eq "" || $lead < [lindex $smallest 0]} {
        set smallest [list $lead $name]
    }
}
if {$smallest ne ""} {
    puts [format "sram_clock: %s smallest lead %.1f ps at %s" $corner {*}$smallest]
}

# ==================================================================
# Hold buffers on SRAM inputs
# ==================================================================

# A hold buffer driving several SRAM pins is counted once in each
# SRAM's and in the overall total.
if {$count_hold} {
    set all_hold [dict create]
    set all_pins 0
    set all_with 0
    set all_worst 0
    puts [format "sram_clock: hold %-28s %6s %9s %10s %11s" SRAM inputs "with hold" "hold cells" "worst chain"]
    foreach sram $srams {
        set hold [dict create]
        set pins 0
        set with 0
        set worst 0
        foreach iterm [signal_terms $sram INPUT] {
            if {[[$iterm getMTerm] getName] eq "clk"} {
                continue
            }
            incr pins
            set length 0
            foreach buffer [lindex [buffers_before $iterm] 0] {
                if {[string match hold* [$buffer getName]]} {
                    incr length
                    dict set hold [$buffer getName] 1
                    dict set all_hold [$buffer getName] 1
                }
            }
            if {$length > 0} {
                incr with
            }
            set worst [expr {max($worst, $length)}]
        }
        puts [format "sram_clock: hold %-28s %6d %9d %10d %11d" [$sram getName] $pins $with [dict size $hold] $worst]
        incr all_pins $pins
        incr all_with $with
        set all_worst [expr {max($all_worst, $worst)}]
    }
    puts [format "sram_clock: hold total %d hold buffers, %d of %d SRAM input pins with one or more, worst chain %d" \
        [dict size $all_hold] $all_with $all_pins $all_worst]
}

# ==================================================================
# Verdict
# ==================================================================

if {$failed > 0} {
    puts "sram_clock: $corner $failed failed"
    exit 1
}
puts "sram_clock: $corner pass"
