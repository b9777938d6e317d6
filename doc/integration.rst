.. ----------------------------------------------------------------
.. integration.rst  Notes for integrating Torrevieja-CBF in the SoC
.. ----------------------------------------------------------------

================================
Torrevieja-CBF Integration Notes
================================

1 Clocks
========

The block takes two clocks with no phase relation between them, ``clk`` for the
datapath and both streams and ``hclk`` for the AHB-Lite registers and the
interrupt. Their periods are given in *Torrevieja-CBF Specification*, section
7.1. Every crossing between them is inside the block. The PHY stream and the MAC
stream must be timed against ``clk``, and the AHB-Lite bus and ``irq`` against
``hclk``, with the budgets of *Torrevieja-CBF Interface*, section 1.

In scan shift both clocks run at 10 ns with ``scan_en`` and ``test_mode`` at 1.
``test_mode`` also opens every clock gate. Chain 0 (``scan_in[0]`` to
``scan_out[0]``) is clocked by ``hclk`` and chains 1 to 7 by ``clk``.

2 Reset sequencing
==================

``rst_n`` may be asserted and released at any time. ``hresetn`` must be asserted
and released synchronously to ``hclk``. A source that asserts it asynchronously,
as the AHB protocol allows, must pass it through the SoC's reset synchronizer
first. Each reset must be held low for at least the minimum length of
*Torrevieja-CBF Specification*, section 7.5, and the two may be released in
either order.

After power-on, or after a reset of both domains, the block behaves as follows:

1. The configuration (CONFIG = 0, codebook (2,4), offset 0) is sent to the
   compute domain by itself, and ``s_axis_tready`` stays low until it has
   arrived.
2. The first beat on the MAC stream is the reset summary beat, a packet of one
   beat.
3. Firmware writes CONFIG and IRQ_ENABLE and waits for STATUS bit 0 to be 0
   before the PHY sends the first sounding that is to use that configuration.

When both resets are asserted, the PHY must be reset as well, or must resume
with the first beat of a sounding. The block then takes its next beat as the
start of a new sounding.

After a compute reset alone the block drops the remainder of a sounding that was
in progress, so the PHY may go on sending. The report in progress is lost, and
IRQ_STATUS bit 3 is set when the MAC accepts the reset summary beat. No done
interrupt follows for the lost report.

After a fabric reset alone CONFIG and IRQ_ENABLE are 0. The PHY stream is held
(``s_axis_tready`` low) from at most 5 clk cycles after ``hresetn`` falls until
the cleared configuration has reached the compute domain, and nothing is
dropped. A sounding in progress keeps its configuration, while a sounding that
starts later uses the reset configuration until the next CONFIG write has
arrived. Firmware must write CONFIG and IRQ_ENABLE again and wait for STATUS
bit 0 to be 0 before the PHY starts a sounding that is to use that
configuration.

3 MAC
=====

The MAC receives one packet per sounding, ended by ``m_axis_tlast``
(*Torrevieja-CBF Interface*, section 3). It must discard every packet whose last
beat is a summary beat with bit 44 set. Such a packet is either the reset
summary beat alone or the fragment of a report cut off by a compute reset
followed by that beat.

The done interrupt is raised when the MAC accepts a summary beat, before the
delta beats of that report. A report is complete only at its
``m_axis_tlast``.

4 Power
=======

The block's static IR drop budget of 3% per rail is counted from its supply pins
on M9. The drop in the SoC's grid up to those pins adds to it and must be
budgeted at the top level.
