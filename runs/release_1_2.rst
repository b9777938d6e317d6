.. ----------------------------------------------------------------
.. release_1_2.rst  Release run of release 1.2
.. ----------------------------------------------------------------

=======================
Run record: release 1.2
=======================

1. Changes
==========

Release 1.2 holds two RTL changes after freeze, each from a review
finding read off the records of release 1.1, and the testbench as it is
locked for the derivative at K = 3.

- R26 (high). The kit's model of ``fakeram_256x128`` makes read data
  unknown at every clock edge with the macro idle, and the project's
  models held the data. Both project models now follow the kit's rule
  (commit c1bc07c). On the RTL of release 1.1 the Gram unit bench then
  failed on all four vector sets and every one of the twelve top-level
  runs failed at K = 2 and at K = 3, because the spare record at the idle
  pair's outputs turned unknown. Commit 8207b44 keeps the spare's pair
  enabled on the spare's slot in every cycle that may keep it.
- R27 (medium). The report stream's queue count added the write and
  subtracted the read after ``m_axis_tready``, so the port's worst path
  crossed the CON-to-SN arc of a full adder, which the model writer
  leaves out. Commit a32db66 forms the count's next values with and
  without a read ahead and lets the read select. ``make equivalence-unit``
  proves the unit's 71 outputs equal to those of release 1.1.
- The testbench gained the case ``four_empty_runs`` (runs of K + 1 empty
  soundings at K = 3) and the sign-off bench configuration at K = 3
  (run record "Testbench at K = 3", sections 5 to 7).

The cost of R26 on the workload run (``make sram-reads``) is the
repeated read: 370,802 Gram pair reads against 1,273 in release 1.1, the
tile banks unchanged at 2,392. The fake SRAM Liberty views charge their
clock energy in every cycle, so the power figure below does not show it.

2. Runs
=======

Run release-1.2-record wrote the candidate's figures with a whole
``--record`` run at commit 918d356 in a fresh clone with an empty
``build/`` (SIGNOFF PASS, 29 checks, 71 minutes). Run release-1.2 then
built commit 591ad1d, which holds that record, in another fresh clone
with an empty ``build/`` at the pinned 4 threads::

    make signoff-release TOOL_THREADS=4 SIGNOFF_CORES=4

The flow, the views' extraction, the whole sign-off at the release bars,
the own checks and the proof of the final netlist took 85 minutes. The
final DEF has the SHA-256 sum ``65129a84...56ee0728``, equal to that of
the record run. ``make handoff`` and ``make handoff-compare`` followed in
the same checkout.

3. Results
==========

The sign-off run passed at the release bars with 30 checks, the record
and the rebuilt views among them, and the own checks and the proof passed
(excerpt in ``release_1_2_excerpt.txt``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  gatesim      24 of 24 items passed, 4603 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults
    clock_tree: PASS clk insertion 244.7 ps at u_engine.register_file.slots[1].words[1].halves[1].value[10]$_DFF_P_/CLK, limit 300 ps
    checks: 6 passed, 0 failed
    equivalence: PASS, full proof

The main figures are given below with those of release 1.1.

=====================================  ==================  ==================
Figure                                 release-1.1-2       release-1.2
=====================================  ==================  ==================
Setup slack, SS, ``func``              +26.3 ps            +25.8 ps
Hold slack, FF                         +9.9 ps             +10.2 ps
Setup slack, SS, ``shift``             +5,544 ps           +5,498 ps
Cycles per group x K                   972.0               972.0
Placed cells                           55,945              56,845
Cell area                              8,627.4 um2         8,719.9 um2
Starting utilization                   56.4%               56.6%
Static drop, VSS and VDD               2.36%, 1.92%        2.38%, 1.92%
Power on the workload (TT)             54.0 mW             54.6 mW
``clk`` insertion and skew, SS         222.0 ps, 22.2 ps   244.7 ps, 28.4 ps
``hclk`` insertion and skew, SS        53.4 ps, 0.6 ps     57.6 ps, 1.5 ps
Register file read and write slack     +335.1, +181.9 ps   +328.0, +109.8 ps
Utilization, overall and centre        59.0%, 61.0%        59.6%, 61.5%
SLVT share                             7.8%                8.0%
Wire length                            391,692 um          428,743 um
Mutants caught, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Lines and branches covered             99.1%, 97.8%        98.9%, 97.4%
Testbench time in Verilator            34.7 s              31.5 s
=====================================  ==================  ==================

The ``clk`` insertion rose by 22.7 ps and stays 55 ps inside the 300 ps
of the clock plan. The register file's worst write slack is now that of a
clock-gate enable (109.8 ps), still far above the block's worst path.

4. Hand-off
===========

``make handoff`` passed its gate on the report of this run and wrote 19
files (manifest in ``release_1_2_manifest.txt``), with the three SPEF
files equal without their date lines (``9dd041a4...f6f52dbc``).

``make handoff-compare`` passed at SS, TT and FF on the development build
of commit a32db66's RTL, whose final DEF equals this run's
(``65129a84...56ee0728``): every model figure within 0.9 ps of the
sign-off, OpenROAD's slack within 0.001 ps of the sign-off's at all 62,653
endpoints, and none of the 474 worst port paths of each corner across an
arc between two outputs of a cell. ``m_axis_tready`` asks 132.8 ps of
setup at SS in the model and in flat timing. The same comparison then
passed in the release checkout, with 48 of 48 figures within 5 ps and no
worst path across such an arc at each corner::

    SS: 48 within 5.0 ps, 0 over, 0 not on every side, 5 crossings in the model only
    FF: the sign-off's timer against the sign-off at 62653 endpoints, worst difference +0.001 ps

5. Not run
==========

- The K = 3 testbench did not run at gate level or under mutants.
- The repeated read's SRAM power is not in the sign-off's figure.
