.. ----------------------------------------------------------------
.. release_2_1.rst  Release runs of release 2.1
.. ----------------------------------------------------------------

=======================
Run record: release 2.1
=======================

1. Changes
==========

Release 2.1 recovers power in both configurations at the outlines, pins
and timing bars of release 2.0: a clock gate per SRAM, the Gram buffer's
spare held at a stopped pair (R28), and 96 unit clock gates in place of
hold multiplexers (run record "Power recovery"). The pins of ``cbf_k3``
are fixed by a plan generated from its release 2.0 LEF (R31).

2. Runs
=======

Each candidate was first judged by a whole ``--record`` run in a fresh
clone beside the project with an empty ``build/`` at 4 threads, one after
the other:

=======================  ========  ========  ==================================================
Run                      Commit    Time      Result
=======================  ========  ========  ==================================================
release-2.1-cbf-record   a11c30e   83 min    SIGNOFF PASS, 29 checks; own checks 6 of 6; 1,839
                                             points proved
release-2.1-k3-record    a72bce0   89 min    SIGNOFF PASS, 29 checks; own checks 6 of 6; 1,995
                                             points proved
=======================  ========  ========  ==================================================

Commit afa51f1 holds both records. Runs release-2.1-cbf and
release-2.1-k3 then built it in two fresh clones beside the project, with
empty ``build/`` folders, side by side at 4 threads each::

    make signoff-release TOOL_THREADS=4 SIGNOFF_CORES=4
    make handoff
    make handoff-compare
    make lef-check

and the same with ``CONFIG=cbf_k3``. The flow to the proof of the final
netlist took 81 minutes for ``cbf`` and 87 minutes for ``cbf_k3``.

3. Results
==========

Both runs passed at the release bars with 30 checks, the lock, the record
and the rebuilt views among them, and their own checks and proofs passed
(excerpts in ``release_2_1_cbf_excerpt.txt`` and
``release_2_1_k3_excerpt.txt``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults
    equivalence: 1839 proved, 0 undecided, 0 differ, 0 not compared

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf_k3: 30 passed; not applicable: frozen, antenna, levels, faults
    equivalence: 1995 proved, 0 undecided, 0 differ, 0 not compared

The final DEF of ``cbf`` has the SHA-256 sum ``189b8150...61cbc0c43`` and
that of ``cbf_k3`` ``376c61ee...b4287ad7``, each equal to its record run's.
The main figures are given below.

=====================================  ==================  ==================
Figure                                 release-2.1-cbf     release-2.1-k3
=====================================  ==================  ==================
K, cycles per group x K                2, 486.00 x 2       3, 324.00 x 3
Setup slack, SS, ``func``              +25.4 ps            +20.4 ps
Hold slack, FF                         +10.1 ps            +10.3 ps
Setup slack, SS, ``shift``             +5,518 ps           +5,525 ps
Synthesized cells                      49,765              53,315
Placed cells                           54,298              58,380
Cell area                              8,430.8 um2         9,081.6 um2
Starting utilization                   54.9%               55.0%
Utilization, overall and centre        57.7%, 59.6%        57.8%, 59.7%
Static drop, VSS                       1.45%               1.63%
Power on the workload (TT)             35.75 mW            37.73 mW
``clk`` insertion and skew, SS         273.6 ps, 16.0 ps   290.2 ps, 20.5 ps
``hclk`` insertion and skew, SS        66.5 ps, 0.8 ps     64.7 ps, 1.0 ps
Register file read and write slack     +479.7, +142.4 ps   +466.8, +134.3 ps
SLVT share                             9.4%                7.0%
Wire length                            378,580 um          413,383 um
Mutants caught, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Lines and branches covered             98.95%, 97.47%      98.95%, 97.61%
Gate-level runs                        24 of 24            24 of 24
=====================================  ==================  ==================

4. Hand-off
===========

``make handoff`` passed its gate on the report of each run and wrote 19
files (manifests in ``release_2_1_cbf_manifest.txt`` and
``release_2_1_k3_manifest.txt``). ``make lef-check`` passed on both new
LEFs against release 2.0's. ``make handoff-compare`` passed at SS, TT and
FF for ``cbf``: 48 of 48 port figures within 5 ps of flat timing (at most
0.8 ps), and none of the 474 worst port paths of each corner across an arc
between two outputs of a cell::

    SS: 48 within 5.0 ps, 0 over, 0 not on every side, 5 crossings in the model only
    FF: worst paths read at 474 port figures (141 setup, 141 hold, 96 clock to output, max, 96 clock to output, min), 0 figures without a path, 0 crossing an arc between two outputs of a cell

``make CONFIG=cbf_k3 handoff-compare`` passed the same way, with 48 of 48
figures within 0.7 ps at every corner and no worst port path across such
an arc.

5. Not run
==========

- The floorplan check of ``cbf`` is not part of a sign-off run. In CI it
  fails on the starting utilization of the gated netlist, 54.9% of the
  frozen outline against its band of 55 to 57%. CI at commit 098b489
  failed on it (15 of 16 steps). Since commit e7cad5e the check runs
  unchanged and still fails, and CI's step holds its failures to the
  misses listed in ``flow/listed_misses.txt``; CI then passed 17 of 17
  steps at commit 4250f08 in 1,453 s.
- Gate-level simulation of ``cbf_k3`` runs only in its sign-off runs,
  not in CI. Its mutants and coverage joined CI at commit 4250f08 (the
  default draw, both passed), after the release.
