.. ----------------------------------------------------------------
.. k3_testbench.rst  Testbench at K = 3 and the boundary runs
.. ----------------------------------------------------------------

=========================================
Run record: testbench at K = 3
=========================================

1. Purpose
==========

The design selects K at build time through the design define CBF_SLOTS,
with K = 2 the default and the released design. Before the derivative at
K = 3 starts, its testbench, models and vectors are locked as release 1.1
leaves them, so every top-level run, every unit bench and the schedule
table bench were run once at K = 3. The same record shows the new
sounding-boundary checks of review findings R23 and R25 failing on the RTL
of release 1.0 and passing on the fixed RTL.

2. Runs
=======

All runs used the simulator at 2 or 3 threads in a scratch build of the
checkout, outside CI. The RTL is that of commit d0f5fd7 (place release and
Gram spare) and the testbench that of commit 8998853. The commands were as
follows.

.. code-block:: text

   make SLOTS=3 unit-infra unit-cordic unit-engine unit-engine-table unit-gram unit-feedback
   make SLOTS=3 bench-runs
   make SLOTS=3 bench-empty-report
   make SLOTS=3 bench-stall-test

The Verilator builds of the unit benches were removed first, so that each
was rebuilt with the define. The table below gives the result of each.

===========================  =======  =============================================
Run at K = 3                 Result   Figures
===========================  =======  =============================================
``unit-infra``               pass     SRAM models, clock gate, reset synchronizer,
                                      fabric, both simulators
``unit-cordic``              pass     angle unit, 11,197 vectors, 0 mismatches
``unit-engine``              pass     319.89 cycles per group at K = 3 (limit 324)
``unit-engine-table``        pass     K = 3: first pass 9, second 23, last write 39
``unit-gram``                pass     256 records, both simulators
``unit-feedback``            pass     longest group 127 cycles (limit 150)
12 top-level runs            pass     all twelve; workload 324.00 over 714 groups
``tile_boundaries`` cases    pass     ``tile_256`` 324.00, ``empty_sounding``
                                      315.96, ``short_soundings`` 324.00,
                                      ``empty_runs`` 324.00; drift 0 everywhere
``bench-empty-report``       printed  runs of four lose nothing; runs of five and
                                      eight lose up to 2,376 cycles
``bench-stall-test``         pass     20 lost periods fail both throughput checks
===========================  =======  =============================================

The ``empty_sounding`` case has spans of 56 and 40 groups only, neither a
multiple of 3, so its span figure reads low at K = 3. Its tiles show no
drift, and that check fails on any lost period.

3. Boundary runs before and after the fix
==========================================

The RTL of release 1.0 (commit 6d1c202, which differs from release 1.0 only
by the K define) was run with the new testbench. The ``tile_boundaries``
cases alone were run at each K and the results are below.

===================  ====  ==============================  ==========================
Case                 K     RTL of release 1.0              RTL of commit d0f5fd7
===================  ====  ==============================  ==========================
``short_soundings``  2     492.86, 12 soundings late       486.00, drift 0
``empty_runs``       2     486.00, drift 0                 486.00, drift 0
``short_soundings``  3     342.65, 26 soundings late       324.00, drift 0
``empty_runs``       3     324.00, 2 soundings late        324.00, drift 0
===================  ====  ==============================  ==========================

``short_soundings`` holds soundings of 16 + r groups for every r from 1 to
15, and r up to 7 in every slot position, with runs of two and three empty
soundings while the Gram ring is full. It fails at both K on the old RTL
because the next sounding's first load waited for the bank of the last
full tile (R23), and at K = 3 also because two empty soundings in a row
cost a step period (R25). ``empty_runs`` holds runs of two and three empty
soundings while the ring drains, which cost periods only at K = 3 (R25).

4. Repeat with the spare at the SRAM outputs
=============================================

Commit 7e038d3 moved the Gram buffer's spare record from 211 flops to the
outputs of its SRAM pair. The commands of section 2 were run again at
K = 3 on commit 622d61d, in a new build folder, so that every Verilator
build was made with the define. Every run passed with the figures of the
table in section 2: the engine at 319.89 cycles per group, the longest
feedback group at 127 cycles, the workload at 324.00 over 714 groups, and
``short_soundings`` and ``empty_runs`` at 324.00 with no drift. The runs
of four empty soundings again lose nothing, and those of five and eight
lose up to 2,376 cycles. The twelve top-level runs at K = 2 also pass,
with the workload at 486.00.

5. Sign-off bench at K = 3
==========================

The sign-off command builds its bench in Verilator from a design
description, so a scratch description and configuration were written for
K = 3 by the new target ``make bench-signoff-k3``. It copies
``design.json`` with ``CBF_SLOTS`` set to 3 under the ``defines`` keys of
the design and of its bench, and ``signoff/cbf.toml`` with its design line
pointed at that copy and the name ``cbf_k3``. Both files state that they
are generated. The design and bench checks were run on them, once before
and once after the testbench change of section 6, and the released
configuration was run the same way for comparison. The commands were as
follows, with a scratch folder outside the checkout. The scratch target
was later replaced by the derivative's own committed configuration
(``design_k3.json`` and ``signoff/cbf_k3.toml``, run record "Derivative
cbf_k3"), and no longer exists.

.. code-block:: text

   make bench-signoff-k3 BENCH_SIGNOFF_BUILD=FOLDER
   signoff run FOLDER/cbf_k3.toml --only design,bench --out FOLDER/signoff -j 4
   signoff run signoff/cbf.toml --only design,bench --out FOLDER/signoff_k2 -j 4

The runs and the trees they used are listed below. The RTL, its models and
``design.json`` are the same at commits a32db66, 918d356 and dc4d296. In
runs A and B the change to the report stream that commit a32db66 then made
was already in the tree, uncommitted, so every run used the RTL of a32db66.

=====  ====  ==================  ==============================================
Run    K     Commit at start     Uncommitted in the tree
=====  ====  ==================  ==============================================
A      3     8207b44             report stream, ``make bench-signoff-k3``, tools
B      2     8207b44             as run A, and a flow script
C      3     918d356             every testbench change of this section and 6
D      2     dc4d296             as run C
=====  ====  ==================  ==============================================

Every run gave PASS for design (14 of 14 items) and bench (16 of 16
items), and SIGNOFF PARTIAL as ``--only`` requires. Each of the twelve
bench runs passed in all four. The table below gives the simulated time of
each run at K = 3 in run C and its wall time in Verilator, with the same
runs at K = 2 in run D for comparison.

===================================  ===========  ===========  ===========  ===========
Bench run                            K = 3 (us)   K = 3 (s)    K = 2 (us)   K = 2 (s)
===================================  ===========  ===========  ===========  ===========
``test=ahb``                         6            0.10         7            0.09
``test=special``                     5            0.08         6            0.08
``test=changes``                     23           0.37         34           0.30
``test=codebooks``                   24           0.35         35           0.30
``test=reset_both,seed=6``           26           0.35         27           0.34
``test=reset_fabric,seed=5``         45           0.84         54           0.60
``test=reset_compute,seed=4``        96           1.27         96           0.94
``test=traffic,seed=1,rounds=3``     118          1.56         170          1.77
``test=workload``                    259          3.23         388          3.64
``test=limits``                      359          5.08         532          4.51
``test=full_tiles``                  520          6.47         779          6.43
``test=tile_boundaries``             950          12.35        900          7.42
Total (``rtl_simulation_s``)                      31.97                     26.39
===================================  ===========  ===========  ===========  ===========

In run A, before the case of section 6, ``tile_boundaries`` took 607 us
and 7.45 s at K = 3, and the total was 25.10 s. Run B gave 25.19 s at K = 2.
The wall times vary by about 20% with the load of the machine, because the
runs share four cores. The budget of ``design.json`` is 40 s.

The workload run printed the throughput figures below, and the sign-off
took them as ``bench_cycles_per_group`` and ``bench_groups_in_flight``,
with the same value as minimum and maximum over the runs. Both K = 3 runs
gave the same figures.

==================================  ===========  ===========
Figure                              K = 3        K = 2
==================================  ===========  ===========
``FIGURE cycles_per_group``         324.00       486.00
``FIGURE groups_in_flight``         3            2
Workload span (groups)              714          746
``cycles_per_group_times_k``        972          972
==================================  ===========  ===========

The goal ``cycles_per_group_times_k`` is the product of the two figures,
computed here by hand, because the goals check needs the layout and was
not run. It meets the limit of 972 with no margin at either K. The
testbench judges the unrounded rate, so a loss that the two printed
decimals hide still fails the run. The other timed cases at K = 3 read as
in section 2 (``full_tiles``, ``tile_256``, ``short_soundings`` and
``empty_runs`` at 324.00, ``empty_sounding`` at 315.96), with drift 0 in
every tile.

The twelve runs were also repeated in the simulator at K = 3 after the
change of section 6 (``make SLOTS=3 bench-runs``), and all passed with the
workload at 324.00 and 3 groups in flight.

6. Runs of K + 1 empty soundings
================================

Up to K + 1 empty soundings in a row must cost no step period
(*Torrevieja-CBF Specification*, section 4.2). The sign-off runs hold
runs of two and of three to that rule, which is K + 1 at K = 2 but not at
K = 3. Runs of four were met only in ``make bench-empty-report``, whose
figures are printed and not judged, so the derivative's sign-off would not
have failed on a run of four that lost a period. The new case
``four_empty_runs`` closes this gap. It is written by
``model/gen_cases.py`` after every other case, so no existing vector
changed, and it holds the following soundings:

- the 57 and 16 groups of the other timed cases, then runs of four empty
  soundings after data soundings that end on 0, 1 and 2 modulo 6, while
  the PHY is still sending and the Gram ring is full;
- a sounding of 245 groups, whose last tile holds 5;
- two passes of 16 + r groups for r = 8 to 15, starting on 0 and 1
  modulo 6;
- the same three runs of four while the ring drains, and the closing
  soundings that make the span 996 groups, a multiple of 12.

The two passes put every last tile of 8 to 15 groups in every slot
position at K = 3, together with the pass of ``short_soundings``. The
ring states were confirmed once by a scratch copy of the testbench that
printed the ring occupancy at each lone end, which is not kept because a
sign-off bench may not reach inside the design. The first lone ends were
popped at 509 to 511 occupied slots with the PHY held, and the last ones
at 110 down to 47 slots with no write between them.

``+test=tile_boundaries`` runs the case last when K is 3 or more. At K = 2
a run of four exceeds K + 1, so the case is not run there and the run
prints ``four_empty_runs: not run at K=2``. ``+test=four_empty_runs`` runs
it alone and judges it at any K. The new target ``make bench-test`` runs
one bench entry in the simulator. At K = 3 the case passed, and at K = 2
it failed both throughput checks as the specification expects there,
which shows that the case can fail.

.. code-block:: text

   make SLOTS=3 bench-test BENCH_TEST="+test=four_empty_runs"
   make SLOTS=2 bench-test BENCH_TEST="+test=four_empty_runs"

The table below compares the two runs.

====  =======================  ==============================================
K     Result                   Figures
====  =======================  ==============================================
3     pass                     324.00 over 996 groups, drift 0 in every tile
2     fail, 2 checks           488.82 over 996 groups, time lost before 7
                               soundings, up to 1,188 cycles
====  =======================  ==============================================

The K = 2 run ends as follows.

.. code-block:: text

   BENCH FAIL at 515336.219 ns: four_empty_runs: throughput 488.82 cycles per group at K=2 exceeds 972 per K groups
   four_empty_runs: 25 0 0 0 0 25 0 0 0 0 28 groups, drift 1188 cycles, time lost
   BENCH FAIL at 515336.219 ns: four_empty_runs: time lost before 7 soundings, up to 1188 cycles against 972/K per group

The reset runs were checked the same way for the third slot. A scratch copy
of the testbench printed the sequencer's busy flags at every reset at
K = 3. All three slots were busy at 2 of the compute resets of
``reset_compute``, 2 of the resets of ``reset_both`` and 3 of the fabric
resets of ``reset_fabric``. The resets of the configuration-transfer sweep
all fell with the engine idle. The four-state reset check of the RTL
(``cbf_xcheck_tb``, seeds 1 to 3) also passed at K = 3 in the simulator,
with 6 of 6 checks passed for each seed.

7. Repeat with the SRAM models of R26
=====================================

Both macro models now make read data unknown after a clock edge with the
macro idle, and the Gram buffer reads its spare again while it keeps it
(commits c1bc07c and 8207b44), and the report stream's count no longer
adds after ``m_axis_tready`` (a32db66). With the new models and the RTL
of release 1.1, every one of the twelve top-level runs failed at K = 2 and
at K = 3, and the Gram unit bench failed on all four vector sets: the
spare turned unknown at its idle pair's outputs. The commands of section 2
were then run again at K = 3 on commit 918d356 in a fresh clone with an
empty build folder, and every run passed with the figures of section 2:
the engine at 319.89 cycles per group, the schedule table unchanged, the
longest feedback group at 127 cycles, the workload at 324.00 over 714
groups, ``short_soundings`` and ``empty_runs`` at 324.00 with no drift,
``empty_sounding`` at 315.96, runs of four empty soundings with no loss
and runs of five and eight losing up to 2,376 cycles, and the stall
self-test failing both throughput checks on 20 lost periods.

8. Not run or not covered
=========================

- Gate-level runs, coverage and mutants were not run at K = 3. The flow
  builds only K = 2, so there is no netlist at K = 3, and coverage and
  mutants were left out for their run time. The reset runs from random
  start states are therefore run at K = 3 only as the four-state check
  at RTL.
- That all K slots are busy at some reset in mid-traffic follows from the
  seeds of the reset runs and is not checked by the testbench. A change of
  its random sequence could lose it without a failure.
- The goals check was not run, and the product of the figures was
  computed by hand.
- At K = 2 the case ``four_empty_runs`` is not run, so last tiles of 8 to
  15 groups still meet one slot position each there, except 9 and 13,
  which ``short_soundings`` also has as data soundings.
- The bench has no sounding of 500 groups. Its longest soundings with a
  short last tile are 250 groups (10 in the last tile), 245 (5) and
  100 (4).
- The top-level testbench places a reset at every cycle of the
  configuration transfer, but meets the event transfer only at random.
- Runs of more than K + 1 empty soundings lose step periods, as the
  specification now allows (section 4.2), and are printed only.
- At K = 4 the limit of 243 cycles per group lies above the engine's 234,
  so the drift check is the only strict throughput check there. Runs of
  five empty soundings, K + 1 at K = 4, are not judged.
- The testbench time at K = 3 rose from 25.10 s to 31.97 s of the 40 s
  budget. Leaving out the 245-group sounding would save about 1 s.
