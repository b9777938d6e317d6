# ------------------------------------------------------------------
# parasitics.tcl  Wire estimates, clock wires on M5
# ------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the tree is routed
# on M4 and above, mostly on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5
