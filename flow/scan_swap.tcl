# ------------------------------------------------------------------
# scan_swap.tcl  Replace functional flops by scan flops
# ------------------------------------------------------------------

# The kit's scan flop has only QN, like the functional flop it replaces,
# so every functional net keeps its polarity. SE goes to scan_en and SI
# stays open until the chains are stitched after global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
set excluded    $::env(CBF_SCAN_EXCLUDE)

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    if {[string match $excluded $name]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }

    $inst rename "${name}.functional"
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

utl::info FLW 910 "scan swap: $swapped flops replaced, $kept left as functional flops"
