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

5. Not run or not covered
=========================

- The top-level testbench at K = 3 ran in the simulator only. The sign-off
  command builds the bench in Verilator from ``design.json``, which carries
  no define, so Verilator, the gate-level runs, mutants and coverage were
  not run at K = 3. The flow refuses any K but 2.
- Last tiles of 8 to 15 groups meet one slot position each. The bench has
  no sounding of 245 or 500 groups; its boundary cases use soundings of 16
  to 47 groups.
- Runs of more than K + 1 empty soundings lose step periods, as the
  specification now allows (section 4.2), and are printed only.
- At K = 4 the limit of 243 cycles per group lies above the engine's 234,
  so the drift check is the only strict throughput check there.
