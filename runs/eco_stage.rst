.. ----------------------------------------------------------------
.. eco_stage.rst  Timing repair between routing and fill
.. ----------------------------------------------------------------

================================
Run record: post-route ECO stage
================================

1. Stage
========

The ECO stage repairs timing on the detailed routes, before fill cells
are placed. Make keeps the router's result as ``5_2_route_pre_eco.odb``
and runs ``flow/eco.tcl``, which writes ``5_2_route.odb``, the database
that the stock fill step reads. Fill, the final report, the GDS and the
sign-off therefore take the repaired layout.

The stage loads the slow and fast corners, extracts the routed wires
with the platform's RC rules and reads the result into each corner. The
functional constraints are read after that, with the clock tree marked
as built, so the port budgets count from the mean register arrival on
the routed tree. Slew, capacitance and fanout violations go to
``repair_design``. Setup below the flow's setup margin (0 ps) at the
slow corner goes to ``repair_timing -setup``, and hold below the flow's
hold margin (10 ps) at the fast corner to ``repair_timing -hold``. The
hold repair pads only the ends under the margin, by a setting of the
router kept in ``tools/``.

The cells that the repair left alone are locked while detailed placement
legalizes the new, resized and moved ones. Every net on such a cell, and
every net that gained or lost pins, loses its detailed wires, and an
incremental global route and a detailed route wire them again. The stage
fails if the route leaves a violation or a net without wires. It then
extracts again and prints the figures before and after, on lines that
start with ``eco:`` and that make shows. The repair steps are in
``5_2_eco.log``, and ``5_2_eco_changes.txt`` among the reports lists the
added, resized, removed and moved cells and the rerouted nets.

With nothing to repair, the stage copies the routed database unchanged
and still prints the table. Its content hash holds ``flow/eco.tcl``, the
clock period of a tightened run and the router setting, so a change to
any of them reruns the flow from this stage on, and the earlier stages
are kept.

2. Runs on a tightened clock
============================

Runs eco-clk960 and eco-clk1000 (``make gds ECO_CLK_PERIOD=960`` and
``ECO_CLK_PERIOD=1000``) time the ECO stage against a copy of the
functional constraints in ``build/flow/eco/``, where the clk period is
960 or 1000 ps in place of 1041 ps. Nothing else in the copy differs.
Every stage before the ECO keeps the 1041 ps constraints, so the stage
meets misses that the repair before routing never aimed at. Fill and
the final report read the 1041 ps constraints too.

The table gives the stage's own figures from its extraction. Setup is
taken at the slow corner and hold at the fast one, and failing endpoints
are counted over both corners. Both runs used the tree of commit b7ba389
with this stage added.

============================  ==========  =========  ===========  ==========
Figure                        960 before  960 after  1000 before  1000 after
============================  ==========  =========  ===========  ==========
Setup WNS (ps)                -67.2       -4.9       -27.2        -0.1
Setup TNS (ps)                -15,316.0   -16.7      -1,565.2     -0.2
Setup endpoints failing       516         18         166          3
Hold WNS (ps)                 9.6         10.1       9.6          10.0
Hold endpoints failing        0           0          0            0
Slew, load, fanout            0           0          0            0
Cells added                               5                       4
Cells resized                             1,395                   395
Cells moved                               2                       2
Nets rerouted                             4,882                   1,533
Routing violations left                   0                       0
Make, ECO stage to GDS                    29 s                    27 s
============================  ==========  =========  ===========  ==========

At 960 ps the setup repair was mostly resizing, 1,121 of its changes
being swaps to another threshold voltage. It stopped at -4.4 ps on five
endpoints, because by its own pricing of area against period the next
steps would have cost more than they gained. The new routes then read
0.5 ps worse and spread the miss to 18 endpoints. The stage runs a
single round, so that miss stays open. At 1000 ps the stage left three
endpoints within 0.1 ps of closing.

These lines are the stage's own output in run eco-clk960::

    eco: figure                         before      after
    eco: setup WNS, slow (ps)            -67.2       -4.9
    eco: setup TNS, slow (ps)         -15316.0      -16.7
    eco: setup endpoints failing           516         18
    eco: hold WNS, fast (ps)               9.6       10.1
    eco: cells added                         -          5
    eco: cells resized                       -       1395
    eco: nets rerouted                       -       4882

3. Run on the signed-off constraints
====================================

Run eco-release (``make gds``) is the stage on the functional constraints
as they stand. The router's database before the stage held 56,351 cells
and 8,637.1 um2 of cell area, the figures of run final2. Setup met its
margin, and one scan input (``u_gram_unit.beat_data[1]``) stood at
9.6 ps of hold at the fast corner, under the 10 ps margin. The stage
added one BUFx2 hold buffer and rerouted two nets, in 24 s from the stage
to the GDS. Run on its own result, the stage found nothing to repair and
copied the database byte for byte.

The slack and electrical checks of the sign-off (``signoff run
signoff/cbf.toml --only slack,electrical -j 4 --out build/signoff/eco``)
passed on run eco-release, with 36 of 36 and 13 of 13 items, in 3 min
44 s. The table sets them beside run final2 and the stage's own figures.

===========================  ============  ===========  ===========  ===========
Figure                       Stage before  Stage after  Sign-off,    Sign-off,
                                                        final2       eco-release
===========================  ============  ===========  ===========  ===========
Setup WNS, SS (ps)           13.8          13.8         +22.8        +22.8
Setup TNS, SS (ps)           0.0           0.0          0            0
Hold WNS, FF (ps)            9.6           10.1         +9.5         +9.8
Slew and load violations     0             0            0            0
Cells                        56,351        56,352       56,351       56,352
===========================  ============  ===========  ===========  ===========

The worst hold end at FF moved to the scan input of
``u_engine.angle_unit.pivot[1].cordic.phase_x[3]``. The stage's
extraction reads setup about 9 ps below the sign-off's, and hold within
0.3 ps of it.

Without the hold setting in ``tools/``, the same stage on the same
database (run eco-hold-all) added 542 buffers, resized 100 cells and
rerouted 1,275 nets to reach 11.8 ps of hold, because the repair also
padded ends that already met the margin.

4. Not checked
==============

* Only the slack and electrical checks of the sign-off ran on run
  eco-release, and none ran on the tightened runs. DRC, LVS, routing,
  power and drop were not run on the ECO result.
* The flow proves only the placed netlist equal to the RTL. The cells
  that the stage adds or resizes are not covered by that proof, and the
  sign-off's equivalence check was not run on them.
* The stage runs one round of repair. At 960 ps it left 18 setup
  endpoints failing, by up to 4.9 ps.
* A detailed route that stops on a pin without an access point is not
  retried. The stage then fails. No run here met it.
* The kit has no antenna rules, and the stage checks none.
* The change list compares each cell's master with the one before, so a
  cell resized and back again is not listed. At 960 ps the repair
  reported 1,437 resizes, and the list has 1,395.
* A change to ``tools/tools.mk`` reruns synthesis, whose hash includes
  that file. When the router setting was added, synthesis gave the same
  netlist and the layout was not redone.

The stage's own checks were seen to fail on bad inputs: a database with
global routes alone (60,762 nets without wires), a detailed route
stopped at its start by a stop file (6,800 violations left), and a
tightened period that is not a number (``ECO_CLK_PERIOD=fast``).
