# ------------------------------------------------------------------
# pins.tcl  Port edges by interface
# ------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set scale [expr {($core_right - $core_left) / 181.5}]

# Spans of the plan, scaled like the macros
set tile_height  46.8
set east_low     [expr {$core_bottom + $tile_height + 1.0}]
set east_high    [expr {$core_top - $tile_height - 1.0}]
set center_left  [expr {$core_left + 90.88 * $scale}]
set center_right [expr {$core_left + 130.0 * $scale}]
set ahb_left     [expr {$core_left + 130.0 * $scale}]
set ahb_right    [expr {$core_right - 2.0}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# PHY stream, west
set_io_pin_constraint -pin_names [ports {s_axis_*}] -region left:*

# MAC report stream, east channel between the tile SRAMs
set_io_pin_constraint -pin_names [ports {m_axis_*}] -region right:$east_low-$east_high

# AHB-Lite, interrupt and fabric clock, north above the register block
set_io_pin_constraint -pin_names [ports {ahb_* irq hclk hresetn}] -region top:$ahb_left-$ahb_right

# Scan, test, compute clock and reset, south below the register file
set_io_pin_constraint -pin_names [ports {scan_* test_mode clk rst_n}] -region bottom:$center_left-$center_right

# Pin positions of the released views, so that a new release keeps every
# port where the top level already connects to it. A configuration
# without released views leaves the pins to the placer in these spans.
if {[info exists ::env(CBF_PIN_PLAN)] && $::env(CBF_PIN_PLAN) ne ""} {
    source $::env(CBF_PIN_PLAN)
}
