.. ----------------------------------------------------------------
.. gatesim_power_on.rst  Gate-level runs at power-on
.. ----------------------------------------------------------------

====================================
Run record: gate-level power-on fail
====================================

1. Failure
==========

Run final1 (commit 5c1e17e) passed every check but gate-level simulation.
All 24 netlist runs failed within 2.6 ns of power-on, for example::

   fail synth/test=ahb: fails from ones: BENCH FAIL at 2.602 ns: report
   beat b000100000000000 (tlast 1) with no sounding outstanding

2. Diagnosis
============

The compute reset is synchronized for assertion as well as release, so
``rst`` asserts on the third clk edge after ``rst_n`` falls. From an
all-ones or random start the report stream can offer a beat on the first
edges, and the testbench drove ``m_axis_tready`` high from time zero. It
took that beat as a report. The RTL runs start from known values in
Verilator's default and never showed it. After a reset in mid-traffic the
bench already allowed these edges; at power-on it did not.

3. Fix and result
=================

The bench's MAC side holds ``tready`` low until the power-on reset has
been released (commit c0feb0c); nothing in the design changed. The
``--only gatesim`` run on the final1 layout then gave 24 of 24 netlist
runs passing.

=================  =====================  ======================
Item               final1                 after the bench fix
=================  =====================  ======================
gatesim runs       0 of 24 pass           24 of 24 pass
=================  =====================  ======================

4. Not checked
==============

The first three clk edges after power-up remain undefined at the ports,
as the specification states for a synchronized reset assertion; the PHY and
MAC are held in reset with the block at power-on.
