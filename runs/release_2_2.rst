.. ----------------------------------------------------------------
.. release_2_2.rst  Record runs of release 2.2
.. ----------------------------------------------------------------

=======================
Run record: release 2.2
=======================

1. Changes
==========

Release 2.2 raises ``done``, ``overflow`` and ``partial`` at the accepted
last beat of a report, with the flags of its summary beat, and never for
a report cut by a compute reset (*Torrevieja-CBF Interface*, section
4.2). It is made in two steps in each configuration: a base, release 2.1
with spare clusters, and a metal-only ECO on that base's final layout
(run record "Spare cells and the metal-only ECO").

2. Runs
=======

Each configuration was judged by a whole ``--record`` run in a fresh
clone beside the project with an empty ``build/``, at 4 threads and 8
sign-off cores, one after the other. The bases were judged before the ECO
configurations:

============================  ========  ========  ==================================================
Run                           Commit    Time      Result
============================  ========  ========  ==================================================
release-2.2-cbf-base-record   a06d8d2   37 min    SIGNOFF PASS, 29 checks; own checks 7 of 7; 1,839
                                                  points proved
release-2.2-k3-base-record    f6fff3f   47 min    SIGNOFF PASS, 29 checks; own checks 7 of 7; 1,995
                                                  points proved
release-2.2-cbf-eco-record    d0202be   46 min    SIGNOFF PASS, 30 checks with frozen;
                                                  own checks 7 of 7; 1,839 points proved
release-2.2-k3-eco-record     2a9ab10   51 min    SIGNOFF PASS, 30 checks with frozen;
                                                  own checks 7 of 7; 1,995 points proved
============================  ========  ========  ==================================================

The commands were::

    make signoff SIGNOFF_FLAGS=--record TOOL_THREADS=4 SIGNOFF_CORES=8
    make CONFIG=cbf_k3 signoff SIGNOFF_FLAGS=--record TOOL_THREADS=4 SIGNOFF_CORES=8
    make CONFIG=cbf_eco signoff SIGNOFF_FLAGS=--record TOOL_THREADS=4 SIGNOFF_CORES=8
    make CONFIG=cbf_k3_eco signoff SIGNOFF_FLAGS=--record TOOL_THREADS=4 SIGNOFF_CORES=8

An ECO run rebuilds its base from ``rtl/`` and the flow scripts in its
own clone and then runs the ECO stage. The rebuilt bases gave the same
flow figures as their record runs (``cbf``: setup +16.7 ps and hold
+10.1 ps in the flow's last report, 5 cells added by the post-route
repair).

Run release-2.2-k3-base-record had a whole sign-off run of ``cbf_eco``
beside it for 30 minutes, started by mistake in the project's own build
folder and stopped; the record's figures are unaffected, its time is not.
The first whole run of the ``cbf`` base, on commit 71c8cc2, failed on the
``constrained`` check (scan_out[7] untimed behind the spare flops), which
led to the case analysis on the spare gates' enables.

Run release-2.2-cbf-rebuild rebuilt ``cbf`` and ``cbf_eco``, and run
release-2.2-k3-rebuild ``cbf_k3`` and ``cbf_k3_eco``, at commit c9a2ea7,
each in a fresh clone with an empty ``build/`` at 4 threads, beside each
other, with no sign-off run: ``make CONFIG=cbf_eco handoff-views``, ``make
handoff-views``, then ``make checks`` of the base and of the ECO
configuration (``cbf_k3_eco`` and ``cbf_k3`` in the second). Nothing that
the flow reads changed between the record commits and c9a2ea7. The LEF and
the timing models at SS, TT and FF that each rebuild wrote are byte for byte
the committed views of its configuration, which every record's ``rebuilt``
check passed against, and ``signoff run ... --only rebuilt`` passed 4 of 4
on each of the four. Every own-check line that the records' excerpts keep
(clock trees, scan, utilization, SLVT share, spares) is the same in the
rebuilds' ``make checks``. Base, ECO and the ECO's views took 14 and 15
minutes, the views of the bases 10 and 12 minutes more. The records kept
the own checks' lines in their excerpts but not the register file's, so
its figures come from the rebuilds.

3. Results
==========

The register file's worst read and write slack at SS (on the flow's
extraction of the final layout, propagated clocks) and its share of cell
area, from ``make checks`` on the rebuilt layouts of the four records. The
share is that of its flops and clock gates, and in parentheses with the
logic that drives only them. The write slack is the worse of the data
into the word flops and the enables into their clock gates.

=====================================  ==================  ==================  ==================  ==================
Figure                                 ``cbf`` base        ``cbf_eco``         ``cbf_k3`` base     ``cbf_k3_eco``
=====================================  ==================  ==================  ==================  ==================
Record run                             release-2.2-cbf-    release-2.2-cbf-    release-2.2-k3-     release-2.2-k3-
                                       base-record         eco-record          base-record         eco-record
Worst read slack                       +446.4 ps           +446.4 ps           +402.6 ps           +402.6 ps
Worst write slack, data                +191.6 ps           +191.6 ps           +144.8 ps           +144.8 ps
Worst write slack, gate enables        +280.6 ps           +280.6 ps           +231.8 ps           +231.8 ps
Share of cell area                     6.2% (12.0%)        6.2% (12.0%)        8.5% (16.1%)        8.5% (16.1%)
Flops and gates, cells and area        1,496, 537.1 um2    1,496, 537.1 um2    2,173, 779.0 um2    2,173, 779.0 um2
=====================================  ==================  ==================  ==================  ==================

The ECO changes no register-file path: its worst read and write paths and
their slack are those of the base. Against release 2.1 (+479.7 and +142.4
ps in ``cbf``, +466.8 and +134.3 ps in ``cbf_k3``) the read slack is lower
and the write slack higher; both stay far above the block's worst path.
Each excerpt ends with these lines of its layout. ``make run-excerpt`` now
writes the excerpt of a routed run from its log and fails when the register
file's read slack, write slack or area share is missing from it, as it
fails on the four excerpts without these lines.

Excerpts of each report are in ``release_2_2_cbf_base_excerpt.txt``,
``release_2_2_k3_base_excerpt.txt``, ``release_2_2_cbf_eco_excerpt.txt``
and ``release_2_2_k3_eco_excerpt.txt``. The ECO records' frozen check and
goals::

    cbf_eco
    PASS  frozen       5 of 5 items passed, 118 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS cbf_eco: 30 passed; not applicable: antenna, levels, faults, record
    cbf_k3_eco
    PASS  frozen       5 of 5 items passed, 148 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS cbf_k3_eco: 30 passed; not applicable: antenna, levels, faults, record

Worst paths of the ECO layouts at SS (setup) and FF (hold) on the flow's
extraction, from ``make CONFIG=cbf_eco worst-paths``, with the changed
paths among them:

::

    cbf_eco, setup at SS on the flow SPEF
    worst_paths:  1   +16.5 ps  u_engine.lanes[0].lane_unit.raw_first[1][15] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[2][14] (u_engi
    worst_paths:  2   +16.5 ps  u_engine.lanes[0].lane_unit.raw_first[1][15] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[2][15] (u_engi
    worst_paths:  3   +19.0 ps  m_axis_tready (port) -> spare_x7y3.flop1 (spare_x7y3), 7 cells, port budget, input delay 570 ps
    cbf_eco, hold at FF
    worst_paths:  1   +10.1 ps  u_engine.lanes[0].lane_unit.w_imaginary[7][0] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.w_imaginary[7][10]/SI (u_
    worst_paths:  2   +10.1 ps  u_engine.lanes[0].lane_unit.raw_second[3][7] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.raw_second[3][8]/SI (u_eng
    worst_paths:  3   +10.1 ps  u_engine.lanes[0].lane_unit.u_imaginary[13][5] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[13][6]/SI (u
    cbf_eco, setup at SS on a fresh extraction
    worst_paths:  1   +25.4 ps  u_engine.lanes[0].lane_unit.raw_first[1][15] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[2][14] (u_engi
    worst_paths:  2   +25.5 ps  u_engine.lanes[0].lane_unit.raw_first[1][15] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[2][15] (u_engi
    worst_paths:  3   +26.7 ps  m_axis_tready (port) -> spare_x7y3.flop1 (spare_x7y3), 7 cells, port budget, input delay 570 ps
    cbf_k3_eco, setup at SS on the flow SPEF
    worst_paths:  1   +26.0 ps  u_engine.lanes[0].lane_unit.u_imaginary[8][2] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[9][15] (u_eng
    worst_paths:  2   +27.1 ps  u_engine.lanes[1].lane_unit.rotation[8][0] (u_engine.lanes[1]) -> u_engine.lanes[1].lane_unit.w_real[9][15] (u_engine.lane
    worst_paths:  3   +35.4 ps  u_engine.lanes[0].lane_unit.u_real[8][2] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_real[9][15] (u_engine.lanes[
    cbf_k3_eco, hold at FF
    worst_paths:  1   +10.1 ps  u_engine.register_file.reads[5].used.halves[1].value[5] (u_engine.register_file) -> u_engine.register_file.reads[5].used.h
    worst_paths:  2   +10.1 ps  u_engine.lanes[0].lane_unit.u_imaginary[13][3] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[13][4]/SI (u
    worst_paths:  3   +10.1 ps  u_engine.lanes[1].lane_unit.residue[9][4] (u_engine.lanes[1]) -> u_engine.lanes[1].lane_unit.residue[9][5]/SI (u_engine.la
    cbf_k3_eco, setup at SS on a fresh extraction
    worst_paths:  1   +31.8 ps  u_engine.lanes[1].lane_unit.rotation[8][0] (u_engine.lanes[1]) -> u_engine.lanes[1].lane_unit.w_real[9][15] (u_engine.lane
    worst_paths:  2   +34.1 ps  u_engine.lanes[0].lane_unit.u_imaginary[8][2] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_imaginary[9][15] (u_eng
    worst_paths:  3   +38.7 ps  u_engine.lanes[0].lane_unit.u_real[8][2] (u_engine.lanes[0]) -> u_engine.lanes[0].lane_unit.u_real[9][15] (u_engine.lanes[

In ``cbf_eco`` the changed path from ``m_axis_tready`` to the held partial
flag is the third worst at SS, +19.0 ps on the flow SPEF and +26.7 ps on a
fresh extraction; in ``cbf_k3_eco`` no changed path is among the three worst.
The next step for the changed paths would be to take the held flags' logic
from one cluster, so that the partial flag's AOI22 and AND2 sit beside its
flop, which saves the 14 um between clusters x7y2 and x7y3.

4. Not run
==========

The release runs of release 2.2 (``signoff run ... --release`` of the four
configurations from one clean checkout, the own checks and proofs, ``make
handoff``, ``make handoff-compare`` at SS, TT and FF and ``make
lef-check`` from the ECO runs) have not been run, so release 2.2 is not
released and nothing of it is handed off. ``make lef-check`` of both ECO
LEFs against release 2.0 passed in the project's build folder.

5. Next
=======

The next step is the release runs. Beyond them, a stitch by location
after a real first placement, with the spare flops kept at the scan-out
end of their chains, would shorten the scan wiring and let an ECO use a
spare flop whose scan predecessor is also used.
