.. ----------------------------------------------------------------
.. first_signoff.rst  First sign-off of the routed design
.. ----------------------------------------------------------------

============================================
Run record: first sign-off of the routed GDS
============================================

1. Purpose
==========

These runs took the placed design through the clock tree, repair at both
corners, global and detailed routing, fill and the GDS merge, and ran
every check of the sign-off command on the result, in both modes at SS,
TT and FF. Run ``g2-route8`` used the RTL of commit d1036a4 and found
what the configuration lacked. Run ``final1`` is ``make signoff`` on the
RTL of commit 5c1e17e and recorded the figures in ``runs/signoff.csv``.

2. Flow
=======

After the tree, the constraints are read again so that the port budgets
count from the built tree, and setup is repaired at SS and hold at FF
with a 10 ps hold margin. The repair is repeated on global-route
parasitics. Global routing left 16 gcell edges over their adjusted
capacity by one track each, all with free tracks, so no edge overflowed.
Detailed routing ended with no violation, and antenna repair found
nothing to repair, because the kit has no antenna rules.

The whole flow from synthesis to GDS took under five minutes on four
threads, and the sign-off run about 40 minutes.

3. Findings and fixes
=====================

The first full run failed three checks::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 14 constant outputs not listed under [[allow]] ...
            fail unread_input: 21 unread inputs not listed under [[allow]] ...
    FAIL  gatesim      0 of 24 items passed
    SIGNOFF FAIL cbf (not signed off): 26 passed; failed: gatesim, structure, record

The constant outputs and unread inputs all belong to the AHB-Lite port.
The register block decodes word accesses only, so the two byte address
bits and ``htrans[0]`` are not read, and write data reaches only the bits
that a register holds. Read data bits that are 0 in every register and
in the ID value, ``hreadyout`` and ``hresp`` are constant by the register
map. They are listed under ``[[allow]]`` in ``signoff/cbf.toml`` with
that reason.

Every netlist run of the testbench fails from a random or all-ones start
within the first three clk edges of power-on. The reset synchronizer
asserts ``rst`` only at the third edge after ``rst_n`` falls, so until
then the report stream can present a beat from its start state. The
testbench allows such transfers after a reset in mid-traffic, but at
power-on it takes the beat as a report with no sounding outstanding. The
cause lies in the testbench, which is not part of the layout, and the
check stands in ``signoff/pending``. The record check failed only because
no figures had been recorded yet.

4. Results
==========

The table gives the sign-off figures of both runs. Slack is the worst
over both modes at the named corner, and the clock figures are the mean
register latency and the skew at SS.

=============================  ===============  ===============
Figure                         g2-route8        final1
=============================  ===============  ===============
Setup slack, func SS           +16.6 ps         +22.8 ps
Setup slack, func TT / FF      +150.6 / +221.7  +160.5 / +229.7
Setup slack, shift SS          +5,436 ps        +5,494 ps
Hold slack, FF / TT / SS       +9.6 / +13.6     +9.5 / +13.8
                               / +21.0 ps       / +21.4 ps
clk latency and skew           204.7 / 16.5 ps  203.4 / 12.5 ps
Router and deck violations     0 and 0          0 and 0
Static drop (TT, bumps)        2.35%            2.37%
Power, workload at 1.041 ns    54.5 mW          54.7 mW
Placed cells, cell area        56,321, 8,622    56,351, 8,637
                                 um2              um2
Utilization (cells and         74.2%            74.3%
macros over core)
Verdict                        FAIL             OPEN (gatesim)
=============================  ===============  ===============

The project's own checks passed on ``final1``: scan shift through all
eight chains, the four-state reset run, clock insertion at most 225.5 ps
and skew 13.7 ps for clk (1.0 ps for hclk) with the SRAM clock pins at
137.0 to 143.4 ps, the register file's worst read slack 460.9 ps and
write slack 145.4 ps, utilization and SLVT share (7.8% of instances).

The worst setup path at SS runs inside rotation lane 1, from
``w_imaginary[3][0]`` through an adder chain of about 28 cells to
``w_real[4][15]``, with 22.8 ps to spare.

5. Not checked
==============

The kit has no antenna rules, so no antenna check ran. The DRC deck ran
on 52 of the die's 260 windows, as the command draws them. The SRAMs have
typical timing views and no layout, so their paths, power and drop are
estimates, and LVS takes them as their LEF pins.
