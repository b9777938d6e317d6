# ------------------------------------------------------------------
# vt_share.tcl  Threshold voltage share of cell instances
# ------------------------------------------------------------------

set design $::env(CBF_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] {
    read_lef $lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
if {[file extension $design] eq ".def"} {
    read_def $design
} else {
    read_verilog $design
    link_design cbf_top
}

# Taps, fill and decap have no logic and are left out of the share.
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
        puts "vt_share: [$inst getName] has no flavour ([$master getName])"
        exit 1
    }
    dict incr counts $vt
    incr total
}

set limit 25.0
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt_share: %d instances, LVT %d, RVT %d, SLVT %d" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
puts [format "vt_share: SLVT %.1f%% of instances, limit %.0f%%" $share $limit]
if {$share > $limit} {
    puts "vt_share: FAIL"
    exit 1
}
puts "vt_share: pass"
