# ------------------------------------------------------------------
# worst_paths.tcl  Worst setup or hold paths of a routed stage
# ------------------------------------------------------------------

proc fail {text} {
    puts "worst_paths: FAIL $text"
    exit 1
}

foreach name {CBF_DEF CBF_LIBS CBF_SDC CBF_CORNER CBF_CHECK CBF_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(CBF_CORNER)
set check  $::env(CBF_CHECK)
set report $::env(CBF_REPORT)
set count  [expr {[info exists ::env(CBF_PATH_COUNT)] ? $::env(CBF_PATH_COUNT) : 10}]
if {$check ni {setup hold}} {
    fail "CBF_CHECK is $check, not setup or hold"
}

# With CBF_EXTRACT set, the parasitics are extracted here from the
# routed wires with the platform's rules instead of read from the SPEF.
set extract [expr {[info exists ::env(CBF_EXTRACT)] && $::env(CBF_EXTRACT) ne ""}]
if {!$extract && (![info exists ::env(CBF_SPEF)] || ![file exists $::env(CBF_SPEF)])} {
    fail "no SPEF of the routed stage"
}
if {$extract} {
    unset -nocomplain ::env(CBF_SPEF)
}

source [file dirname [info script]]/../scripts/load_design.tcl

if {!$::clock_tree_built} {
    fail "[file tail $::env(CBF_DEF)] has no clock tree, so the clocks cannot be propagated"
}
if {$extract} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted here ([file tail $spef])"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set stage [file tail $::env(CBF_DEF)]
puts "worst_paths: $corner $check, $stage, mode func, clocks propagated, parasitics $parasitics"

# ==================================================================
# Parasitics on every loaded net
# ==================================================================

# Loads of the net that a pin drives
proc fanout {pin} {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
        return 0
    }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Unused outputs (adder carries, SRAM read bits) carry no wire and are
# passed by. Any other driver without parasitics means a SPEF of another
# layout.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set lines [split $annotation "\n"]
set summary [lsearch -all -inline -regexp $lines {^Found [0-9]+ }]
if {[llength $summary] != 2} {
    fail "annotation report not understood: [lrange $lines 0 2]"
}
if {![regexp {^Found 0 partially} [lindex $summary 1]]} {
    fail "[lindex $summary 1]"
}
set unloaded 0
set loaded {}
foreach line $lines {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[catch {sta::get_port_pin_error driver $name} pin]} {
        fail "unannotated driver $name not found"
    }
    if {[fanout $pin] == 0} {
        incr unloaded
    } else {
        lappend loaded $name
    }
}
regexp {^Found ([0-9]+) } [lindex $summary 0] -> listed
if {$unloaded + [llength $loaded] != $listed} {
    fail "$listed unannotated drivers reported, [expr {$unloaded + [llength $loaded]}] read"
}
if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded nets without parasitics, first [lindex $loaded 0]"
}
puts "worst_paths: parasitics on every loaded net, $unloaded unloaded drivers without"

# ==================================================================
# Path analysis
# ==================================================================

# Each path is read from the timing report, which gives every pin of
# the data path with its delay, the clock latencies and the common path
# credit the same way in any OpenROAD-based timer. The report command
# is passed with its values filled in, because some timers run the body
# of with_output_to_variable in a scope of its own and hide its errors.
proc split_reports {text} {
    lrange [split [string map [list "\nStartpoint: " "\x01"] "\n$text"] "\x01"] 1 end
}

proc ps {seconds} {
    expr {double([sta::format_time $seconds 3])}
}

proc number {text} {
    expr {[string is double -strict $text] ? double($text) : ""}
}

# One report as a dict of the figures the table needs
proc read_report {report} {
    set path [dict create group "" launch "" capture "" crpr 0.0 margin "" input_delay "" slack "" points {}]
    set section launch
    foreach line [split $report "\n"] {
        if {[regexp {^Path Group: (.+)$} $line -> group]} {
            dict set path group $group
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $line -> delay]} {
            dict set path [expr {$section eq "launch" ? "launch" : "capture"}] [number $delay]
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
            dict set path crpr [number $delay]
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(library (setup|hold) time|output external delay|max_delay|min_delay)} $line -> delay]} {
            dict set path margin [expr {abs([number $delay])}]
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v] input external delay} $line -> delay]} {
            dict set path input_delay [number $delay]
        } elseif {$section eq "launch" && [regexp {^\s*([0-9]+)?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} \
                       $line -> fanout delay time name cell]} {
            dict lappend path points [list $name $cell [number $delay] $fanout]
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line]} {
            set section capture
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
            dict set path slack [number $slack]
        }
    }
    foreach key {slack margin} {
        if {[dict get $path $key] eq ""} {
            fail "no $key in the report of [lindex [split $report "\n"] 0]"
        }
    }
    if {[llength [dict get $path points]] < 2} {
        fail "no data path in the report of [lindex [split $report "\n"] 0]"
    }
    return $path
}

proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] == 0} {
        fail "pin $name of the report not found"
    }
    sta::get_port_pin_error pin $pin
}

proc location {pin} {
    global dbu
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc is_macro {pin} {
    expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}
}

# Name of a start or end: the port, or the register or macro without
# the suffix of synthesis, with the pin where it is not the data pin
proc point_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    set name [regsub {\$_.*$} [get_full_name [$pin instance]] ""]
    set port [$pin port_name]
    if {$port ni {D Q QN}} {
        append name "/$port"
    }
    return $name
}

# RTL unit from the instance name: at most two levels of hierarchy
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return "port"
    }
    set levels [split [regsub {\$_.*$} [get_full_name [$pin instance]] ""] .]
    if {[llength $levels] < 2} {
        return "cbf_top"
    }
    join [lrange $levels 0 [expr {min(1, [llength $levels] - 2)}]] .
}

proc analyse {report} {
    global check
    set path [read_report $report]
    set points [dict get $path points]

    # A register or macro launches from its clock pin, a port from itself
    set start_pin [find_pin [lindex $points 0 0]]
    set launch_index [expr {[$start_pin is_top_level_port] ? 0 : 1}]
    if {$launch_index == 1} {
        set start_pin [find_pin [lindex $points 1 0]]
    }
    set end_pin [find_pin [lindex $points end 0]]

    # Cells, wires and the longest hop after the launching pin
    set cells 0
    set buffers 0
    set cell_delay 0.0
    set wire_delay 0.0
    set hop_delay 0.0
    set hop_from ""
    set hop_to ""
    set widest 0
    set widest_delay 0.0
    set driver_delay 0.0
    set driver_fanout 0
    set previous [lindex $points $launch_index]
    foreach point [lrange $points [expr {$launch_index + 1}] end] {
        lassign $point name cell delay fanout
        if {$fanout ne ""} {
            incr cells
            set instance [[find_pin $name] instance]
            set library_cell [$instance liberty_cell]
            if {$library_cell ne "NULL" && ([$library_cell is_buffer] || [$library_cell is_inverter])} {
                incr buffers
            }
            set cell_delay [expr {$cell_delay + $delay}]
            set driver_delay $delay
            set driver_fanout $fanout
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
            if {$delay > $hop_delay} {
                set hop_delay $delay
                set hop_from [lindex $previous 0]
                set hop_to $name
            }
            if {$driver_fanout > $widest} {
                set widest $driver_fanout
                set widest_delay [expr {$driver_delay + $delay}]
            }
            set driver_fanout 0
        }
        set previous $point
    }
    set launch_fanout [lindex $points $launch_index 3]
    if {$launch_fanout ne "" && $launch_fanout > $widest} {
        set widest $launch_fanout
    }
    set hop_length 0.0
    if {$hop_from ne ""} {
        lassign [location [find_pin $hop_from]] x0 y0
        lassign [location [find_pin $hop_to]] x1 y1
        set hop_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }

    # Skew as it costs this check. The common path credit comes signed
    # as it moves the required time: up for setup, down for hold.
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set crpr [dict get $path crpr]
    set skew ""
    if {![$start_pin is_top_level_port] && ![$end_pin is_top_level_port] && $launch ne "" && $capture ne ""} {
        set skew [expr {$check eq "setup" ? $launch - $capture - $crpr : $capture - $launch + $crpr}]
    }

    dict create slack [dict get $path slack] group [dict get $path group] \
        start [point_name $start_pin] start_unit [unit_of $start_pin] \
        end [point_name $end_pin] end_unit [unit_of $end_pin] \
        start_port [$start_pin is_top_level_port] end_port [$end_pin is_top_level_port] \
        start_macro [is_macro $start_pin] end_macro [is_macro $end_pin] \
        input_delay [dict get $path input_delay] margin [dict get $path margin] \
        access [expr {$launch_index == 1 ? [lindex $points 1 2] : ""}] \
        cells $cells buffers $buffers cell_delay $cell_delay wire_delay $wire_delay \
        hop_delay $hop_delay hop_length $hop_length widest $widest widest_delay $widest_delay skew $skew
}

# ==================================================================
# Main contributor
# ==================================================================

# Ports, crossings and macros are named first, since their budgets or
# access times are fixed. Otherwise a wire, a wide net or the skew is
# named when it stands out of a path whose stages take 20 to 40 ps at
# SS, else the depth.
set long_wire_ps   40.0
set wide_net_loads 16
set wide_net_ps    60.0
set setup_skew_ps  20.0
set hold_skew_ps   10.0

proc contributor {path} {
    global check long_wire_ps wide_net_loads wide_net_ps setup_skew_ps hold_skew_ps
    dict with path {}
    if {$group eq "path delay"} {
        return [format "crossing bound, %d cells" $cells]
    }
    if {$start_port} {
        return [format "port budget, input delay %.0f ps" $input_delay]
    }
    if {$end_port} {
        return [format "port budget, output delay %.0f ps" $margin]
    }
    if {$check eq "setup"} {
        if {$start_macro && $access ne ""} {
            return [format "SRAM read, %.0f ps clock to output" $access]
        }
        if {$end_macro} {
            return [format "SRAM setup %.0f ps" $margin]
        }
        set reasons {}
        if {$hop_delay >= $long_wire_ps} {
            lappend reasons $hop_delay [format "long wire, %.0f ps over %.0f um" $hop_delay $hop_length]
        }
        if {$widest >= $wide_net_loads && $widest_delay >= $wide_net_ps} {
            lappend reasons $widest_delay [format "high-fanout net, %d loads, %.0f ps" $widest $widest_delay]
        }
        if {$skew ne "" && $skew >= $setup_skew_ps} {
            lappend reasons $skew [format "clock skew, %.0f ps" $skew]
        }
        if {[llength $reasons] > 0} {
            return [lindex [lsort -stride 2 -index 0 -real -decreasing $reasons] 1]
        }
        return [format "logic depth, %d cells" $cells]
    }
    if {$end_macro} {
        return [format "SRAM hold %.0f ps" $margin]
    }
    if {$skew ne "" && $skew >= $hold_skew_ps} {
        return [format "clock skew, %.0f ps" $skew]
    }
    if {[string match */SI $end]} {
        return [format "scan hop, %d cells" $cells]
    }
    return [format "short path, %d cells" $cells]
}

# ==================================================================
# Paths
# ==================================================================

set delay_type [expr {$check eq "setup" ? "max" : "min"}]

# A later report can free the path ends that find_timing_paths returned,
# so the text reports come first.
sta::with_output_to_variable report_text [list report_checks -path_delay $delay_type -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack -format full -fields {input_pins fanout} -digits 3]
set reports [lrange [split_reports $report_text] 0 [expr {$count - 1}]]
set ends [lrange [find_timing_paths -path_delay $delay_type -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack] 0 [expr {$count - 1}]]
if {[llength $ends] < $count || [llength $reports] != [llength $ends]} {
    fail "[llength $ends] $check paths and [llength $reports] reports found, $count asked for"
}

set paths {}
set endpoints [dict create]
foreach end $ends text $reports {
    set endpoint [get_full_name [$end pin]]
    if {[$end is_unconstrained]} {
        fail "unconstrained path to $endpoint"
    }
    if {[dict exists $endpoints $endpoint]} {
        fail "endpoint $endpoint listed twice"
    }
    dict set endpoints $endpoint 1
    set path [analyse $text]
    if {abs([dict get $path slack] - [ps [$end slack]]) > 0.05} {
        fail "report of $endpoint gives [dict get $path slack] ps, the timer [ps [$end slack]] ps"
    }
    dict set path contributor [contributor $path]
    lappend paths $path
}

# Setup endpoints within 50 and 100 ps of failing, by unit
set near_limits {50 100}
set near [dict create]
if {$check eq "setup"} {
    set near_ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [lindex $near_limits end]]
    foreach end $near_ends {
        set unit [unit_of [$end pin]]
        set slack [ps [$end slack]]
        foreach limit $near_limits {
            if {![dict exists $near $unit,$limit]} {
                dict set near $unit,$limit 0
            }
            if {$slack < $limit} {
                dict incr near $unit,$limit
            }
        }
    }
}

# Worst slack of both checks, for comparison with other runs
set setup_worst [sta::format_time [sta::worst_slack_cmd max] 1]
set hold_worst  [sta::format_time [sta::worst_slack_cmd min] 1]
puts [format "worst_paths: %s worst setup slack %+.1f ps, worst hold slack %+.1f ps" $corner $setup_worst $hold_worst]

# ==================================================================
# Table
# ==================================================================

set header [list "#" "Slack" "Start" "Start unit" "End" "End unit" "Cells" "Buffers" "Cell ps" "Wire ps" "Skew ps" "Fanout" "Main contributor"]
set rows [list $header]
set index 0
foreach path $paths {
    incr index
    set skew [dict get $path skew]
    lappend rows [list $index [format "%+.1f" [dict get $path slack]] \
        [dict get $path start] [dict get $path start_unit] [dict get $path end] [dict get $path end_unit] \
        [dict get $path cells] [dict get $path buffers] \
        [format "%.0f" [dict get $path cell_delay]] [format "%.0f" [dict get $path wire_delay]] \
        [expr {$skew eq "" ? "-" : [format "%.0f" $skew]}] [dict get $path widest] [dict get $path contributor]]
}

foreach row [lrange $rows 1 end] {
    lassign $row index slack start start_unit end end_unit cells
    puts [format "worst_paths: %2d %7s ps  %s (%s) -> %s (%s), %d cells, %s" \
        $index $slack $start $start_unit $end $end_unit $cells [lindex $row end]]
}

set widths {}
foreach column [lindex $rows 0] {
    lappend widths 0
}
foreach row $rows {
    set column 0
    foreach field $row {
        lset widths $column [expr {max([lindex $widths $column], [string length $field])}]
        incr column
    }
}

file mkdir [file dirname $report]
set stream [open $report w]
puts $stream "Worst $check paths at $corner, mode func, $stage, parasitics $parasitics, clocks propagated"
puts $stream [format "Worst setup slack %+.1f ps, worst hold slack %+.1f ps" $setup_worst $hold_worst]
puts $stream ""
foreach row $rows {
    set line ""
    set column 0
    foreach field $row {
        append line [format "%-*s  " [lindex $widths $column] $field]
        incr column
    }
    puts $stream [string trimright $line]
}
if {[dict size $near] > 0} {
    lassign $near_limits low high
    set counts {}
    foreach unit [lsort -unique [lmap key [dict keys $near] {lindex [split $key ,] 0}]] {
        lappend counts [list $unit [dict get $near $unit,$low] [dict get $near $unit,$high]]
    }
    puts $stream ""
    puts $stream "Setup endpoints below $low and $high ps of slack, by unit"
    puts $stream ""
    puts $stream [format "%-28s  %8s  %8s" "Unit" "< $low ps" "< $high ps"]
    foreach entry [lsort -index 2 -integer -decreasing $counts] {
        lassign $entry unit below_low below_high
        puts $stream [format "%-28s  %8d  %8d" $unit $below_low $below_high]
        puts "worst_paths: $unit, setup endpoints below $low ps $below_low, below $high ps $below_high"
    }
}
puts $stream ""
puts $stream "Cells lie between the launching and the capturing register, buffers and inverters included."
puts $stream "Cell and wire delays follow the launching pin. The wire delay is that along the wires, whose load shows in the cell delays."
puts $stream "Skew is the clock arrival difference that this check pays, less the common path credit."
puts $stream "Fanout is that of the widest net on the path."
close $stream

puts "worst_paths: table in $report"
