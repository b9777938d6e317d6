# ------------------------------------------------------------------
# register_file.tcl  Register file slack and area share at SS
# ------------------------------------------------------------------

source [file dirname [info script]]/load_design.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set prefix u_engine.register_file

proc fail {text} {
    puts "register_file: FAIL $text"
    exit 1
}

set clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
puts "register_file: [file tail $::env(CBF_DEF)], clocks $clocks, parasitics $parasitics"

# ==================================================================
# Flops and clock gates
# ==================================================================

set word_flops [get_cells -quiet -filter "ref_name !~ ICG*" $prefix.slots*]
set word_gates [get_cells -quiet -filter "ref_name =~ ICG*" $prefix.slots*]
set read_flops [get_cells -quiet -filter "ref_name !~ ICG*" $prefix.reads*]
foreach {group cells} [list "word flops" $word_flops "word clock gates" $word_gates "read port flops" $read_flops] {
    if {[llength $cells] == 0} {
        fail "no $group under $prefix"
    }
}
puts [format "register_file: %d word flops, %d word clock gates, %d read port flops" \
    [llength $word_flops] [llength $word_gates] [llength $read_flops]]

# ==================================================================
# Worst slack
# ==================================================================

proc worst_path {what args} {
    set ends [find_timing_paths -path_delay max {*}$args]
    if {[llength $ends] == 0} {
        fail "no $what path"
    }
    set end [lindex $ends 0]
    set slack [sta::format_time [$end slack] 1]
    if {![string is double -strict $slack]} {
        fail "$what slack is $slack"
    }
    set from [get_full_name [[[$end path] start_path] pin]]
    set to [get_full_name [[$end path] pin]]
    return [list $slack $from $to]
}

set read_ends [get_pins -of_objects $read_flops -filter "lib_pin_name == D"]
lassign [worst_path read -from $word_flops -to $read_ends] slack from to
puts "register_file: worst read slack $slack ps, $from to $to"

set data_ends [get_pins -of_objects $word_flops -filter "lib_pin_name == D"]
lassign [worst_path "write data" -to $data_ends] data_slack from to
puts "register_file: worst write slack into the word flops $data_slack ps, $from to $to"

set enable_ends [get_pins -of_objects $word_gates -filter "lib_pin_name == ENA"]
lassign [worst_path "write enable" -to $enable_ends] enable_slack from to
puts "register_file: worst write slack into the clock gate enables $enable_slack ps, $from to $to"
puts "register_file: worst write slack [expr {min($data_slack, $enable_slack)}] ps"

# ==================================================================
# Area
# ==================================================================

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell area counts every standard cell but taps, fill and decap.
set total 0.0
set members [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set total [expr {$total + [area $inst]}]
    if {[string match $prefix.* [$inst getName]]} {
        dict set members [$inst getName] 1
        lappend queue $inst
    }
}
set named_area 0.0
dict for {name -} $members {
    set named_area [expr {$named_area + [area [$block findInst $name]]}]
}
set named_count [dict size $members]
puts [format "register_file: %d cells named %s (flops, clock gates), %.1f um2, %.1f%% of %.1f um2 cell area" \
    $named_count $prefix $named_area [expr {100.0 * $named_area / $total}] $total]

# Synthesis is flat, so the port logic carries no hierarchical name. It
# is found as the combinational cells whose every load lies in the
# register file, taken back from the named cells until none is added.
proc feeds_only_members {inst} {
    global members
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                return 0
            }
        }
    }
    return 1
}

set logic_area 0.0
while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach driver_pin [[$input getNet] getITerms] {
            if {![$driver_pin isOutputSignal]} continue
            set driver [$driver_pin getInst]
            set master [[$driver getMaster] getName]
            if {[dict exists $members [$driver getName]] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} $master]
                || [[$driver getMaster] isBlock]} continue
            if {[feeds_only_members $driver]} {
                dict set members [$driver getName] 1
                set logic_area [expr {$logic_area + [area $driver]}]
                lappend queue $driver
            }
        }
    }
}
set whole_area [expr {$named_area + $logic_area}]
puts [format "register_file: with the logic that drives only them, %d cells, %.1f um2, %.1f%% of the cell area" \
    [dict size $members] $whole_area [expr {100.0 * $whole_area / $total}]]
puts "register_file: pass"
