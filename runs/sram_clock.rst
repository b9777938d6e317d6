.. ----------------------------------------------------------------
.. sram_clock.rst  Clock lead of the SRAMs over the registers
.. ----------------------------------------------------------------

===========================
Run record: SRAM clock lead
===========================

1. Purpose
==========

Every SRAM input needs 50 ps of hold after the clock. The plan meets it
by skew: the SRAM clock pins hang on the register tree and are clocked
earlier than the registers that drive them. These runs chose how the
lead is built. All of them start from the same placed design (the RTL of
commit d1036a4, runs ``g2-cts6`` to ``g2-cts8`` and ``g2-lead0`` in
``runs/runs.csv``) and end after the repair that follows the tree, with
wires estimated from the placement.

2. Findings
===========

The tree builder of the router does not put the SRAMs on a tree of their
own. Left alone, it balances their clock pins with the registers, so the
SRAMs are clocked about 15 ps after the register mean, and hold repair
buffers most SRAM data inputs (716 hold buffers in all)::

    [INFO FLW-0932] u_gram_buffer.u_sram_0.ram clock at 184.5 ps, registers at 166.6 ps, slow corner

Taking the pins off the tree before it is built and hanging them on a
tree net afterwards gave no lead worth having. A buffer at each SRAM
(the pin has 25 fF) fed from the tree net whose arrival best fits the
lead left the SRAMs within 13 ps of the registers, because the long wire
from an upper tree net and the extra buffer cost as much as the stages
of the register tree. With the buffer beside its driver instead, the
long wire ended in the 25 fF pin, and the far SRAMs came 100 ps late.

A negative clock latency on the SRAM pins, which the tree builder turns
into skew when its settings in ``tools/`` ask for it, gave a lead of 60 to
70 ps and no hold buffer at any SRAM input. The registers' own spread
also shrank, at the price of more tree buffers.

3. Results
==========

The table compares the runs at the slow corner. SRAM arrivals are late
arrivals at the clock pins, the register figure is the mean arrival.

=============================  ==============  ==============  ============  ==============
Run                            SRAM clock      Registers       Hold buffers  Hold buffers
                               (ps)            (ps)            (all)         at SRAM inputs
=============================  ==============  ==============  ============  ==============
Pins on the tree, no target    180.0 - 187.7   166.6           716           285
Pins off, buffer at the SRAM   157.4 - 172.3   169.9           423           not counted
Pins off, buffer at the driver 141.1 - 267.9   171.7           3,291         not counted
Pins on, 80 ps lead target     139.1 - 145.7   208.7           268           0
=============================  ==============  ==============  ============  ==============

The target raised the tree from 346 to 771 buffers and the register mean
from 167 to 209 ps, within the 300 ps limit. The registers' own spread
fell from 15.0 ps (159.0 to 174.0 ps) to 7.6 ps (205.7 to 213.3 ps).

4. Decision
===========

The SRAM pins stay on the tree with a lead target of 80 ps
(``CBF_SRAM_CLOCK_LEAD`` in ``flow/config.mk``, applied by
``flow/pre_cts.tcl``). The hold buffers that remain are on scan and
register paths. The lead at the fast corner was not measured in these
runs; the sign-off runs judge hold there.
