.. ----------------------------------------------------------------
.. release_1_1.rst  Release run of release 1.1, not passed
.. ----------------------------------------------------------------

=================================
Run record: release 1.1 attempt
=================================

1. Run
======

The candidate for release 1.1 is commit 761598d. It holds the RTL changes of
review findings R23 and R25 (commit d0f5fd7), the K define, the new
testbench cases, the hand-off views on the sign-off's own extraction, the
pins fixed at the positions of release 1.0, and the views of that layout.
Run release-1.1 built it in a fresh clone with ``build/`` a link to an empty
folder, at the pinned 4 threads::

    make signoff-release TOOL_THREADS=4 SIGNOFF_CORES=4

The flow, the views' extraction and the whole sign-off run at the release
bars took 80 minutes. The final DEF has the SHA-256 sum
``f1d09c65...bfe0deae``, the same as two earlier builds of the same tree in
other folders.

2. Results
==========

The sign-off run did not pass, and one own check failed (excerpt in
``release_1_1_excerpt.txt``)::

    PASS  gatesim      24 of 24 items passed, 4081 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL cbf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
    clock_tree: FAIL clk insertion 318.5 ps at u_feedback_unit.snr[145]$_DFFE_PP_/CLK, limit 300 ps
    checks: 5 passed, 1 failed

``make handoff`` was therefore not run, since its gate needs SIGNOFF PASS.

**Record.** A release compares its figures with the record in
``runs/signoff.csv``, which still held release 1.0. Two figures moved by
more than the record allows: the cell area is 8,855.4 um2 against 8,631.9
(allowed 173) and the timed endpoints 53,581 against 52,271 (allowed
1,050). Both follow from the RTL change, mainly the 256-bit spare record of
the Gram buffer and the place and end bookkeeping of the tile buffer. The
record must be written for the changed design before the release run, the
other way round from release 1.0. A whole ``--record`` run on this database
(release-1.1-record) followed the release run and ended SIGNOFF PASS with
29 checks, and ``runs/signoff.csv`` now holds its figures, so a repeated
release run of this design compares with them.

**Clock insertion.** The own clock tree check holds ``clk`` insertion at SS
to the 300 ps of the requirements. It reads 318.5 ps, against 215.8 ps in
release 1.0, with the skew still 12.2 ps. The tree builder's log shows
where it comes from: release 1.0 had 9,922 ``clk`` sinks in 6 levels with a
latency of 127.5 to 213.4 ps at the tree step, and the candidate has 10,184
sinks in 8 levels at 230.3 to 316.5 ps. The views' sessions, which read
the tree with the clock driver of the constraints, give 218.8 to 232.9 ps
for the first layout of the new RTL, before the pins were fixed, and 309.0
to 321.6 ps for the candidate. Three trials at the tree step did not bring
it back or show a single cause:

- BUFx12 tree buffers gave 7 levels and 223.9 to 317.8 ps;
- 32 sinks per leaf cluster gave 6 levels and 210.0 to 291.0 ps;
- the Gram buffer of release 1.0 alone, without the spare record of R25,
  with the pins fixed, gave 9,973 sinks in 7 levels and 137.1 to 220.5 ps
  (at 3 threads).

Three more trials changed the leaf clusters, since release 1.0 had 412
leaf buffers mostly at their fanout of 32 and the candidate 458 at 27 to 30:
a cluster diameter of 80 or 120 um gave 513 leaves and 214.3 to 300.5 ps,
40 sinks a leaf on BUFx16f gave 366 leaves but a depth of 5 to 8 and 238.3
to 321.8 ps, and 48 sinks a leaf on BUFx24 gave 6 levels and 198.7 to
287.1 ps. None came near release 1.0's 127.5 to 213.4 ps, so the trials
were stopped (rows cts-* in ``runs.csv``).

Neither the spare record's 211 clock sinks nor the fixed pins alone bring
the late tree, while both together do. This points to the tree builder's
clustering, whose levels and latency jump with small changes, rather than
to a physical cause, and it is left open. A spare that holds the record in
the SRAM's own output would add no clock sinks; a tree built from the
block's own trunk is the other way to try.

The main figures are given below with those of release 1.0.

=====================================  ==================  ==================
Figure                                 release-1.0         release-1.1 attempt
=====================================  ==================  ==================
Setup slack, SS, ``func``              +28.0 ps            +14.8 ps
Hold slack, FF                         +9.9 ps             +9.8 ps
Setup slack, SS, ``shift``             +5,534 ps           +5,505 ps
Cycles per group x K                   972.0               972.0
Placed cells                           56,066              57,683
Cell area                              8,631.9 um2         8,855.4 um2
Static drop, VSS and VDD               2.36%, 1.90%        2.32%, 1.91%
Power on the workload (TT)             54.2 mW             54.5 mW
``clk`` insertion and skew, SS         215.8 ps, 18.8 ps   318.5 ps, 12.2 ps
Register file read and write slack     +473.2, +172.8 ps   +413.0, +205.7 ps
Utilization, overall and centre        59.0%, 61.3%        60.5%, 63.0%
SLVT share                             7.6%                8.0%
Mutants caught, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Lines and branches covered             99.1%, 97.9%        99.1%, 97.8%
Testbench time in Verilator            26.1 s              28.7 s
=====================================  ==================  ==================

Every other check of the sign-off passed at the release bars, the committed
views among them (``rebuilt``), and gate-level simulation of all twelve runs
on both netlists. The rtl check leaves 524 of 31,902 compare points of the
final netlist on 20,000 random cycles (the angle unit's ``scaled`` and
``real_x`` registers), as in release 1.0.

3. Not done
===========

- Release 1.1 is not made: the record was not written first, and the
  ``clk`` insertion exceeds 300 ps. Both must be closed, and the release
  run repeated from a clean checkout, before the views are handed off.
- ``make handoff`` did not run, so no manifest exists for this candidate.
