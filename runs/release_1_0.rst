.. ----------------------------------------------------------------
.. release_1_0.rst  Release run of the block
.. ----------------------------------------------------------------

=======================
Run record: release 1.0
=======================

1. Run
======

Release 1.0 is commit d8c3f4a. The run was made in a fresh clone of the
repository at that commit, with ``build/`` a link to an empty folder, at
the pinned 4 threads (``TOOL_THREADS=4``, ``SIGNOFF_CORES=4``).

The first attempt, ``make signoff-release SIGNOFF_FLAGS=--record``, built
the whole flow from the sources to GDS in that empty folder and ran the
own checks (6 passed, 0 failed), but the sign-off command stopped at once::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command does not record a release run. The second attempt, ``make
signoff-release`` without ``--record`` in the same checkout, found every
stage's content hash unchanged, so it reran no stage, and it ran the
sign-off command at the release bars and the own checks again. ``make
handoff`` followed. The figures were then recorded by a separate whole
run with ``--record`` on the same database, which ended SIGNOFF PASS with
29 checks (run release-1.0-record in
``runs/runs.csv``).

The final DEF has the SHA-256 sum ``fd6bc4ed...abf2ad3e``, the same as the
layout of the DRC draws and of the worst-path report, built in another
folder from the same sources.

2. Results
==========

The sign-off run ended as follows (excerpt in ``release_1_0_excerpt.txt``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1417 s
    PASS  bench        16 of 16 items passed, 2424 s
    PASS  drc          3 of 3 items passed, 2801 s
    PASS  gatesim      24 of 24 items passed, 2998 s
    PASS  mutants      2 of 2 items passed, 3040 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults

The main figures are given below, with those of run final2, the last
whole run before the review of the changed architecture.

=====================================  ==================  ==================
Figure                                 final2              release-1.0
=====================================  ==================  ==================
Setup slack, SS, ``func``              +22.8 ps            +28.0 ps
Hold slack, FF                         +9.5 ps             +9.9 ps
Setup slack, SS, ``shift``             +5,494 ps           +5,534 ps
Cycles per group x K                   956.7 (old figure)  972.0
Placed cells                           56,351              56,066
Cell area                              8,637.1 um2         8,631.9 um2
Static drop, VSS and VDD               2.37%, 1.91%        2.36%, 1.90%
Power on the workload (TT)             54.7 mW             54.2 mW
Mutants caught, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Lines and branches covered             99.1%, 97.7%        99.1%, 97.9%
=====================================  ==================  ==================

The throughput figure is now taken at one point of the pipeline
(*Torrevieja-CBF Specification*, section 6) and reads the engine's own
rate, 486.00 cycles per group, exactly the limit of 972 / 2. The old
figure of 478.35 read low by the fill and drain of the tile path. The goal
holds with no margin, so any lost step period fails it.

The own checks passed in both attempts: scan shift through all eight
chains, the four-state reset runs, clock tree (``clk`` insertion 215.8 ps
and skew 18.8 ps, ``hclk`` 53.7 ps and 0.7 ps at SS), register file (read
slack 473.2 ps, write slack 172.8 ps, 6.2% of the cell area, 11.9% with the
logic that feeds only it), utilization (59.0% overall, 61.3% in the centre
region) and SLVT share (7.6% of the placed instances).

``make handoff`` passed on the report and wrote 18 files. Its manifest is
``release_1_0_manifest.txt``. The timing models agree with the flat timing
of the same database within 5 ps at SS, TT and FF on all 48 bus figures
(``make handoff-compare``, run record "Hand-off views").

3. Not checked
==============

- The release bars were applied by the sign-off command as it defines
  them. Antennas are not checked, since the kit has no antenna rules, and
  the DRC deck ran on 52 of the 260 windows (six more draws are in run
  record "Sampled checks drawn again").
- SRAM timing, power and drop rest on typical-only views and are
  estimates.
- The own checks of the first attempt and of the second ran on the same
  database. The second attempt did not rebuild the flow, because nothing
  had changed.
