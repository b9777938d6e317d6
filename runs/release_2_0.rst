.. ----------------------------------------------------------------
.. release_2_0.rst  Release runs of release 2.0
.. ----------------------------------------------------------------

=======================
Run record: release 2.0
=======================

1. Changes
==========

Release 2.0 adds the derivative ``cbf_k3``, the same RTL with three tone
groups in flight, beside ``cbf``, whose RTL, outline, pins and views are
those of release 1.2. No RTL changed. The tree gained:

- the configuration switch ``make CONFIG=cbf_k3``, with the derivative's
  design description ``design_k3.json`` (written from ``design.json`` with
  ``CBF_SLOTS`` = 3), its flow settings ``flow/cbf_k3.mk``, its sign-off
  configuration ``signoff/cbf_k3.toml`` on the locked limits of
  ``cbf_k3``, and its views in ``views/cbf_k3/``; the flow refuses a K
  other than the configuration's;
- supply points of the static-drop analysis written from the grid's M9
  straps (``make supply-points``), which for ``cbf`` gives the 72 points
  typed before;
- the trace of finding R29 (``make congestion-nets``) and the floorplan
  check that holds the derivative's register file east of Gram pair B;
- the derivative's outline, frozen at its first layout (run record
  "Derivative cbf_k3"), and review rows R28 to R31.

2. Runs
=======

Each candidate was first judged by a whole ``--record`` run in a fresh
clone with an empty ``build/`` at 4 threads, one after the other:

=====================  ========  ==========  =====================================================
Run                    Commit    Time        Result
=====================  ========  ==========  =====================================================
release-2.0-cbf-record 1b1207b   84 min      SIGNOFF PASS, 28 checks; 16 figures equal to release
                                             1.2's; own checks 6 of 6; 1,533 points proved
release-2.0-k3-record  6e84fb2   87 min      SIGNOFF PASS, 28 checks; 16 figures written; own
                                             checks 6 of 6; 1,689 points proved
=====================  ========  ==========  =====================================================

The lock check was not applicable in these runs, whose clones lay outside
the project's folder. Commit 72dfb94 holds both records. Runs
release-2.0-cbf and release-2.0-k3 then built it in two fresh clones
beside the project, with empty ``build/`` folders, side by side at 4
threads each::

    make signoff-release TOOL_THREADS=4 SIGNOFF_CORES=4
    make handoff
    make handoff-compare

    make CONFIG=cbf_k3 signoff-release TOOL_THREADS=4 SIGNOFF_CORES=4
    make CONFIG=cbf_k3 handoff
    make CONFIG=cbf_k3 handoff-compare

The run release-2.0-cbf took 88 minutes and release-2.0-k3 94 minutes
from the flow to the proof of the final netlist. ``make handoff`` took
about 12 s in each checkout.

3. Results
==========

Both runs passed at the release bars with 30 checks, the lock, the record
and the rebuilt views among them, and their own checks and proofs passed
(excerpts in ``release_2_0_cbf_excerpt.txt`` and
``release_2_0_k3_excerpt.txt``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults
    equivalence: 1533 proved, 0 undecided, 0 differ, 0 not compared

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf_k3: 30 passed; not applicable: frozen, antenna, levels, faults
    equivalence: 1689 proved, 0 undecided, 0 differ, 0 not compared

The final DEF of ``cbf`` has the SHA-256 sum ``65129a84...56ee0728``, that
of releases 1.2 and of the record run, and the final DEF of ``cbf_k3``
``5ded871c...9192ea0a3``, that of its first layout and of its record run.
The main figures are given below.

=====================================  ==================  ==================
Figure                                 release-2.0-cbf     release-2.0-k3
=====================================  ==================  ==================
K, cycles per group x K                2, 486.00 x 2       3, 324.00 x 3
Setup slack, SS, ``func``              +25.8 ps            +41.2 ps
Hold slack, FF                         +10.2 ps            +9.5 ps
Setup slack, SS, ``shift``             +5,498 ps           +5,546 ps
Synthesized cells                      51,894              54,463
Placed cells                           56,845              59,654
Cell area                              8,719.9 um2         9,259.2 um2
Die                                    192.348 x 129.330   196.020 x 132.570
Starting utilization                   56.6%               56.0%
Utilization, overall and centre        59.6%, 61.5%        59.0%, 61.1%
Static drop, VSS and VDD               2.38%, 1.92%        2.64%, 2.05%
Power on the workload (TT)             54.6 mW             57.1 mW
``clk`` insertion and skew, SS         244.7 ps, 28.4 ps   244.6 ps, 17.3 ps
``hclk`` insertion and skew, SS        57.6 ps, 1.5 ps     52.0 ps, 1.1 ps
Register file read and write slack     +328.0, +109.8 ps   +378.0, +153.6 ps
Register file share of cell area       6.2% (12.4%)        8.4% (16.0%)
SLVT share                             8.0%                13.9%
Wire length                            428,743 um          426,592 um
Mutants caught, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Lines and branches covered             98.9%, 97.4%        98.9%, 97.5%
Gate-level runs                        24 of 24            24 of 24
=====================================  ==================  ==================

The register file's share is that of its flops and clock gates, and in
parentheses with the logic that drives only it.

4. Hand-off
===========

``make handoff`` passed its gate on the report of each run and wrote 19
files (manifests in ``release_2_0_cbf_manifest.txt`` and
``release_2_0_k3_manifest.txt``). ``make handoff-compare`` then passed at
SS, TT and FF in each checkout: 48 of 48 port figures within 5 ps of flat
timing (at most 0.9 ps for ``cbf`` and 0.8 ps for ``cbf_k3``), and
none of the 474 worst port paths of each corner across an arc between two
outputs of a cell::

    SS: 48 within 5.0 ps, 0 over, 0 not on every side, 5 crossings in the model only
    FF: worst paths read at 474 port figures (141 setup, 141 hold, 96 clock to output, max, 96 clock to output, min), 0 figures without a path, 0 crossing an arc between two outputs of a cell

5. Not run
==========

- The layouts of ``cbf_k3`` tried for review finding R30 and R31 were not
  judged by the sign-off command (run record "Derivative cbf_k3").
- Mutants, coverage and gate-level simulation of ``cbf_k3`` run only in
  its sign-off runs, not in CI.
- The repeated read's SRAM power (R28) is not in either power figure.
