.. ----------------------------------------------------------------
.. spares_eco_2_2.rst  Spare cells and the metal-only ECO
.. ----------------------------------------------------------------

=============================================
Run record: spare cells and the metal-only ECO
=============================================

1. Change
=========

Release 2.2 moves the ``done``, ``overflow`` and ``partial`` events from
the summary beat to the report's last beat (*Torrevieja-CBF Interface*,
section 4.2), as a metal-only ECO on bases that carry spare cells. The
RTL and testbench of release 2.1 stay in ``rtl/`` and ``tests/``. The
change is ``eco/report_events.patch``, which make applies to a copy in
``build/eco/src`` (R36), and the ECO stage is ``eco/report_events.tcl``
on each base's final database.

All figures below come from the build folder of the project at 4
threads, on the commits named, unless a run is named.

2. Bases with spare cells
=========================

``flow/spare_cells.tcl`` places 32 clusters in each configuration before
the first global placement, by the rule of *Torrevieja-CBF Specification*,
section 8.6: 26 on the points of a 25 um grid, 6 moved off macro halos
and 8 dropped within half a pitch of another. The flow then placed,
repaired and routed around them. The timing and clock tree of the bases
against release 2.1, from the flow's last report and the own checks:

================================  ===============  ===============  ===============  ===============
Figure                            ``cbf`` 2.1      ``cbf`` 2.2      ``cbf_k3`` 2.1   ``cbf_k3`` 2.2
================================  ===============  ===============  ===============  ===============
Setup WNS, flow, SS               +15.7 ps         +16.7 ps         +13.8 ps         +26.4 ps
Hold WNS, flow, FF                +10.1 ps         +10.1 ps         +10.2 ps         +10.1 ps
``clk`` insertion / skew, SS      273.6 / 16.0 ps  274.2 / 15.0 ps  290.2 / 20.5 ps  275.3 / 24.2 ps
Spare area, share of other cells  none             107.8 um2,       none             107.8 um2,
                                                   1.27%                             1.19%
Farthest cell from a cluster      none             17.8 um          none             20.0 um
================================  ===============  ===============  ===============  ===============

The stitch takes the spare flops into the chains with the design's flops
(chains 1 to 7 of ``cbf`` hold 1,441 or 1,442 flops, 1,423 or 1,424
before). Because the flow skips the first global placement, the stitch
meets unplaced cells, sorts them by x with the placed spares last, and
the 128 spare flops end chain 7 (section 8.4 of the specification says
so now).

Three checks failed on the first base, and each was fixed at its cause.

1. The sign-off's ``constrained`` check failed in both modes on
   ``scan_out[7]``, which the last spare flop drives. The timer stops a
   clock at a gate whose enable is a constant 0, whatever the test
   enable, so no spare flop had a clock, not even in shift mode, where
   ``test_mode`` opens the gate. Moving the spares to the scan-in end of
   chain 7 only moved the fault to the first design flop's SI, and the
   equivalence check then left that spare's next state undecided. Both
   mode constraints now case the spare gates' enables to 1, which times
   the spares' scan paths as if the gates were open and only adds
   checks. After that, on the ``cbf`` base: ``constrained`` 19 of 19
   items, 53,253 endpoints timed (52,867 before), ``slack``, ``sdc``,
   ``exceptions`` and ``equiv`` pass, and the layout was unchanged.
2. ``dont_touch`` is set on the spare gates and ties, so buffer removal
   and repair leave them alone, and not on the flops and their gates,
   which the tree builder would refuse.
3. The tie nets are ``dont_touch`` too, so that repair does not buffer
   them. The ECO lifts it on the nets that it changes.

3. The ECO stage
================

The stage finds the event registers by name, the design's nets by query
(each port's value before its output buffer or after its input
buffers, the complement at the inverter that drives a value, and the
compute reset as the nearest net of the reset register's buffer tree of
the wanted polarity) and the free spares of the clusters nearest the
event registers. It cuts their ties and wires 17 gates and 2 flops:

====================  ============================  ==========================================
Spare                 Cell                          Function
====================  ============================  ==========================================
x7y3.nand0, nand1     NAND2x1                       summary type on bits 63 to 60
x7y3.nor0, or0        NOR2x1, OR2x2                 summary type and its complement
x7y3.ao0, x7y2.ao0    AO22x1                        report flags, complemented: the beat's on
                                                    a summary beat, else the held ones
x7y2.nand0, x7y3.inv0 NAND2x1, INVx1                beat accepted and its complement
x7y2.nand1, or0       NAND2x1, OR2x2                last beat accepted out of reset, complement
x7y3.aoi1, x7y2.aoi1  AOI22x1                       held flag kept or loaded
x7y3.and0, x7y2.and0  AND2x2                        held flag cleared by the reset
x7y3.aoi0             AOI21x1                       ``event_done`` next state
x7y3.nor1, x7y2.nor0  NOR2x1                        ``event_overflow``, ``event_partial``
x7y3.flop0, flop1     SDFHx1                        held overflow and partial flags
====================  ============================  ==========================================

``m_axis_tready`` arrives late, so it enters each next state through
three gates at most. A first version built the held flags from the event
registers' old next-state nets, which carry ``m_axis_tready``, and missed
setup by 18.6 ps at SS on ``event_partial``; the version above meets it
with 76.1 ps (``cbf``, flow SPEF).

The two flops first kept their cluster's gate, opened by moving its
enable to the high tie. The sign-off's comparison then left the next state
of ``spare_x0y2.flop0`` undecided: it is the scan predecessor of the used
flop and matches no register of the RTL. The used flops now take their
clock from the nearest ungated leaf of the ``clk`` tree, their gate stays
closed, and the ECO configurations hold every scan input at 0 in the
comparison, which ``scan_en`` at 0 already implies, with the reason in
their configuration. The own proof pairs registers by name and found no
relation between them with the spare names. Renaming the flops in the
layout made it pass, but the frozen check then counts two cells added
and two removed, against goals of 0. The flops therefore keep their
names, and the stage writes a map to the patched synthesis' names
(``u_report_stream.held_overflow$_DFFE_PP_`` and ``held_partial``), which
``make equivalence-final`` applies to its copy of the netlist (R39).

The changed nets, 40 in each configuration, were routed again by the
router alone. Its per-layer wire lengths before (the base's last route)
and after the ECO show the layers that changed:

=====  ===========  ===========  =============  =============
Layer  ``cbf``      ``cbf_eco``  ``cbf_k3``     ``cbf_k3_eco``
=====  ===========  ===========  =============  =============
M2     54,353 um    54,368 um    58,638 um      58,650 um
M3     103,045 um   103,101 um   116,881 um     116,925 um
M4     65,206 um    65,286 um    68,063 um      68,151 um
M5     68,695 um    68,807 um    85,540 um      85,721 um
M6     52,763 um    52,760 um    57,198 um      57,232 um
M7     31,914 um    31,914 um    38,516 um      38,516 um
Vias   539,282      539,459      588,598        588,811
=====  ===========  ===========  =============  =============

The changed paths at the flow's extraction, setup at SS and hold at FF:

===========================================  ====================  ====================
Endpoint                                     ``cbf_eco``           ``cbf_k3_eco``
===========================================  ====================  ====================
``u_report_stream.event_done`` D             +92.5 / +44.5 ps      +130.6 / +49.0 ps
``u_report_stream.event_overflow`` D         +92.9 / +49.6 ps      +123.2 / +58.9 ps
``u_report_stream.event_partial`` D          +76.1 / +54.7 ps      +124.6 / +60.5 ps
held overflow flag D (spare flop0)           +27.1 / +53.9 ps      +65.8 / +37.8 ps
held partial flag D (spare flop1)            +17.4 / +62.6 ps      +55.3 / +40.9 ps
===========================================  ====================  ====================

No spare buffer was needed for hold. The sign-off's ``frozen`` check
passes with ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``ports`` kept: 0 cells added, removed, resized or moved, 41 nets
rerouted in ``cbf_eco``.

4. Checks of the change
=======================

``make eco-bench-test`` runs the patched testbench's cut report (a
33-group report, the compute reset 300 ns after its summary beat was
taken, at beat 34 of 45) on the RTL of release 2.1, where it fails with
"IRQ_STATUS bit 0 set with no event behind it (reads 00000009)", and on
the patched RTL, where it passes, as does the compute reset run that
holds it. The unit testbench of the patched report stream (``make
eco-unit``) passes at seeds 1 to 3, and ``make eco-unit-test`` shows six
of its cases failing on the released module. The ECO netlist of
``cbf_eco`` passed the patched testbench's ``cut_report``,
``reset_compute``, ``traffic``, ``limits`` and ``reset_both`` runs at
gate level. The sign-off's lock, design and bench checks pass on both
ECO configurations (16 of 16 bench items), and so do ``equiv`` and
``frozen``; the own proofs of the final netlists pass (1,839 and 1,995
compare points), as do the own checks, 7 of 7 in each.

5. Not done
===========

The stitch in netlist order is left as it is: the placement pulls chain
neighbours together (median link 1.4 um on the ``cbf`` base), and a
location stitch would put design flops behind spare flops in every
chain. Which spare flops an ECO can use without a scan-input hold in the
comparison depends on that order.
