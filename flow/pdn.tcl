# ------------------------------------------------------------------
# pdn.tcl  Power grid from M1 rails to M9 pins
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 straps run over the SRAMs too and meet their M4 supply stripes
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3

# Riser straps, kept sparse on the signal layers M6 and M7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0

# Supply straps and block pins
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider cut spacing than the default via arrays on
# V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# SRAM grid
# ==================================================================

define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
