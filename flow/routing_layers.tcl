# ------------------------------------------------------------------
# routing_layers.tcl  Routing layers between two names, in order
# ------------------------------------------------------------------

# Calls the caller's fail proc when the span is not found.
proc routing_layers {tech low high} {
    set layers {}
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getName] eq $low} {
            set inside 1
        }
        if {$inside && [$layer getType] eq "ROUTING"} {
            lappend layers $layer
        }
        if {[$layer getName] eq $high} {
            break
        }
    }
    if {[llength $layers] == 0 || [[lindex $layers end] getName] ne $high} {
        fail "routing layers $low to $high not found"
    }
    return $layers
}
