.. ----------------------------------------------------------------
.. k_choice.rst  Choice of the number of groups in flight
.. ----------------------------------------------------------------

=======================================
Run record: groups in flight (K) choice
=======================================

1. Purpose
==========

K is set within 2 to 4 to come nearest 48,000 placed cells. Each K was
synthesized with the slow-corner libraries and taken through detailed
placement on the same floorplan scripts (56% starting utilization, 3:2).

2. Results
==========

The table lists the cell counts for each K tried. "Synthesis, area build"
is a netlist built without timing constraints; the others are the flow's
own timing-driven synthesis and its placed design, taps included.

=====  ===================  =========================  ==============  ============
K      Synthesis, area      Synthesis, flow (cells)    Placed cells    WNS placed
       build (cells)                                   (with taps)     (ps, SS)
=====  ===================  =========================  ==============  ============
2      49,702               51,050                     57,422          -51.7
3      52,128               55,251                     60,713          -45.7
4      55,921               56,257 (synthesis only)    not placed      not placed
=====  ===================  =========================  ==============  ============

The K = 3 placement is the trial run on the tree of commit 9ee70f2 with the
Gram unit as it then stood; the K = 2 placement is the same tree with
``SLOTS = 2``. K = 4 was not placed, because its synthesized count alone is
above both placed counts. The area builds predate the iterative angle unit
(commit d061889), which removed about 7,600 cells at every K.

3. Decision
===========

K = 2 comes nearest 48,000 placed cells and is set in ``rtl/cbf_pkg.sv``.
The throughput goal follows K: at most 972 / 2 = 486 cycles per group. The
engine's unit bench measures 482.9 at K = 2 (``make unit-engine``).

The placed count is above the plan's 48,000 at every K. The plan's unit
estimates were low for the CORDIC lanes (about 8,300 cells each against
5,400 planned) and the feedback unit (10,200 against 6,000); the angle unit
was made iterative to recover part of it. Nothing was added or removed to
reach a size.

4. Not checked
==============

Clock tree, hold repair and routing add cells that these counts leave out.
