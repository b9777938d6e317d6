# ------------------------------------------------------------------
# check_design.tcl  Constraint, macro and supply checks of a stage
# ------------------------------------------------------------------

read_db $::env(CBF_DB)
foreach lib $::env(CBF_LIBS) {
    read_liberty $lib
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    upvar #0 failures failures
    incr failures
    puts "check_design: FAIL $text"
}

# ==================================================================
# Constraints
# ==================================================================

# A name that matches nothing is only a warning of the timer, so the
# messages of reading the constraints are kept and searched.
utl::teeStringBegin
read_sdc $::env(CBF_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {STA-\d+\].*(not found|does nothing|no match)} $line]} {
        fail "constraint: $line"
    }
}

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set endpoints [regexp -all -line {^\s+\S} $unconstrained]
if {[regexp {unconstrained endpoint} $unconstrained]} {
    fail "$endpoints unconstrained endpoints"
    puts $unconstrained
}

with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[string trim $unclocked] ne ""} {
    fail "unclocked register pins"
    puts $unclocked
}

# ==================================================================
# Macros
# ==================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] != 6} {
    fail "[llength $macros] macros, six expected"
}

# ==================================================================
# Supplies
# ==================================================================

set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net getName] ne $pin} {
            incr open_pins
            if {$open_pins <= 10} {
                puts "check_design: [$inst getName]/$pin not on its supply net"
            }
        }
    }
}
if {$open_pins > 0} {
    fail "$open_pins supply pins off their nets"
}

# Before detailed placement the cells are off their rows, so only the
# grid and the macros are checked then.
set grid_stage {}
if {![info exists ::env(CBF_LEGAL)] || !$::env(CBF_LEGAL)} {
    set grid_stage -floorplanning
}
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        fail "$supply has no block pin"
        continue
    }
    if {[catch {check_power_grid -net $supply {*}$grid_stage} message]} {
        fail "$supply grid: $message"
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {$failures > 0} {
    puts "check_design: $failures failures"
    exit 1
}
puts "check_design: constraints, macros and supplies pass"
