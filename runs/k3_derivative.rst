.. ----------------------------------------------------------------
.. k3_derivative.rst  First layout and outline of cbf_k3
.. ----------------------------------------------------------------

==================================
Run record: Derivative cbf_k3
==================================

1. Purpose
==========

``cbf_k3`` is the RTL of release 1.2 built with ``CBF_SLOTS`` = 3
(*Torrevieja-CBF Specification*, section 11). This record covers its
first synthesis and layout, the outline chosen and frozen from them, the
review of its floorplan, and the layouts tried for that review's
findings. Every run used 4 threads.

2. First synthesis and placement
================================

Run k3-first (commit 1b1207b, ``make CONFIG=cbf_k3 gds``) synthesized
54,469 cells with the mission's clock (FLOW-040 estimate met with 1 ps to
spare), sized the core at 56.0% of 8,745.8 um2 of cells and placed it::

    core_size: core 191.700 x 128.250 um, cells 8745.8 um2, macros 8730.1 um2, utilization 56.0%

The plan's trial placement at K = 3 had 60,713 cells. This one has
61,161, taps included; the table of section 11.4 of the specification
gives them by unit. The register file with its read multiplexers grew by
1,701 cells and the sweep sequencer by 815 against ``cbf``.

R24 asks for the centre region's density on the first global placement.
The project's utilization script read it at 59.6%, below the 63% that
would have asked for a larger outline or a wider centre, so the outline
was kept.

======================  ==========  ==========  =======
Region                  Cells um2   Free um2    Density
======================  ==========  ==========  =======
West                    1,828.4     3,141.8     58.2%
Channel                 887.2       1,639.5     54.1%
Angle                   872.1       1,479.7     58.9%
Centre                  3,414.1     5,730.4     59.6%
East                    2,132.7     3,863.9     55.2%
Overall                 9,134.6     15,855.4    57.6%
======================  ==========  ==========  =======

3. First route and sign-off checks
==================================

The layout routed with no violation and the post-route stage reported
+36.7 ps of setup slack at SS and, after two hold buffers, +10.3 ps of
hold at FF. The sign-off command then judged it in three runs of some
checks (``--only``), with these results:

- slack and electrical: PASS, setup +41.2 ps at SS, hold +9.5 ps;
- lock, design, bench, size, equiv, rtl, structure, crossings,
  placement, macros, grid, routing, power, ir, drc, lvs, corners,
  parasitics, clocks, sdc, constrained, exceptions and goals: 23 passed,
  antenna not applicable. The bench measured 324.00 cycles per group
  with 3 groups in flight (972.0), power 57.1 mW at TT and static drop
  2.64% (18.5 mV);
- own checks: 6 passed, with ``clk`` insertion 244.6 ps and skew 17.3 ps,
  ``hclk`` 52.0 ps and 1.1 ps, register file read +378.0 ps and write
  +153.6 ps (8.4% of the cell area, 16.0% with the logic that drives only
  it), centre 61.1% routed, SLVT 13.9%.

The hand-off views of this layout passed ``make CONFIG=cbf_k3
handoff-compare`` at SS, TT and FF: 48 port figures within 5 ps, and none
of the 474 worst port paths crosses an arc between two outputs of a cell.

4. Review of the floorplan
==========================

The floorplan, clock plan and grid were then reviewed against the
requirements, the plan and this layout. Two faults were shown and are
rows R30 and R31 of *Torrevieja-CBF Design Review*. Rotation lane 1 lies
under Gram pair A, so the centre meets its density only because the plan's
contents are not all in it (they would take 68.3%), and the pins have no
plan of their own. Four layouts were tried in a scratch copy of the tree.

============================  ==========  =======  ===========  =======================================
Layout                        Setup (ps)  Wire um  Global-route Result
                                                   overflow
============================  ==========  =======  ===========  =======================================
k3-first                      +36.7       426,592  39           kept
Register file region          placed      .        .            centre 14.5%, west 92.2% at placement
Register file and lanes in    +18.8       514,407  40           feedback CORDIC pushed to the west edge
a 50.3 um band during global
placement
PHY pins below Gram pair A,   +16.5       .        25           paths from the register file to the
AHB pins west of tile bank 0                                    angle unit lost 20 ps
Pins fixed at their k3-first  +19.7       .        .            placement moved, 17 ps lost
positions
============================  ==========  =======  ===========  =======================================

Setup slack is the router's after the post-route stage. The overflow is
the last figure of the global route's total line; the congestion map of
k3-first counts 25 gcells over capacity, none at Gram pair A. The router's regions
keep every cell that is not a member out, so a region holds a unit only
by emptying its surroundings. None of the four was kept: the derivative
keeps the placer's arrangement, and the floorplan check holds the
register file east of Gram pair B, the place whose loss cost release 1.2
its wire (finding R29).

5. Outline frozen
=================

The outline was frozen at the sized core, 191.700 x 128.250 um, with a
die of 196.020 x 132.570 um (25,986 um2, 4.5% above ``cbf``). The goals
``die_area_um2`` at most 25,987 and ``core_area_um2`` at most 24,586 stand
in ``signoff/cbf_k3.toml``. The frozen layout's final DEF equals that of
run k3-first (SHA-256 ``5ded871c...``), and its LEF and timing models are
committed in ``views/cbf_k3``.

6. Not checked
==============

Coverage, mutants and gate-level simulation at K = 3 ran only in the
derivative's whole sign-off runs (run record "Release 2.0"). The layouts of
section 4 were not judged by the sign-off command. The unit of unnamed
cells is inferred from their neighbours.
