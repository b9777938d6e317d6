.. ----------------------------------------------------------------
.. power_2_1.rst  Power recovery of release 2.1
.. ----------------------------------------------------------------

==========================
Run record: power recovery
==========================

1. Measure first
================

Release 2.0 (commit 72dfb94) signed off ``cbf`` at 54.6 mW and ``cbf_k3``
at 57.1 mW on the workload at TT. ``make power-report`` split the power of
its release runs (release-2.0-cbf and release-2.0-k3) by group and by unit.
The fixed power of the limits, 3 mW for each ``fakeram_256x128`` and 4 mW
for each ``fakeram7_64x256``, is shown apart from the SRAM views' own power.

==================================  ===========  ===========
Group (mW)                          ``cbf``      ``cbf_k3``
==================================  ===========  ===========
Clock                               5.389        6.091
Sequential                          10.631       11.077
Combinational                       2.262        3.616
SRAM views' own power               16.284       16.288
Fixed macro power of the limits     20.000       20.000
Total                               54.566       57.071
Leakage, included above             0.852        0.889
==================================  ===========  ===========

The table below gives the power by unit in mW, the registers' share and
the unit's total, with the SRAM views in the buffer that holds them.

==============================  ==========  ==========  ==========  ==========
Unit                            ``cbf``     ``cbf``     ``cbf_k3``  ``cbf_k3``
                                registers   total       registers   total
==============================  ==========  ==========  ==========  ==========
Register file                   0.136       0.324       0.198       0.512
Sweep sequencer                 0.937       0.993       1.075       1.175
Rotation lanes                  4.321       5.697       4.498       6.627
Angle unit                      0.505       0.873       0.536       1.166
Gram unit                       1.767       1.822       1.789       1.883
Gram buffer with its SRAMs      0.276       11.132      0.275       11.136
Tile buffer with its SRAMs      0.361       5.798       0.372       5.820
Feedback unit                   2.004       2.208       2.032       2.353
Report stream                   0.305       0.308       0.305       0.308
AHB registers and crossings     0.067       0.071       0.067       0.071
Clock tree                                  5.341                   6.021
==============================  ==========  ==========  ==========  ==========

The SRAM views charge 1.345 pJ at each clock edge whatever ``ce_in`` is, so
each macro drew 2.584 mW at 960 MHz, 15.5 mW for the six (the Gram buffer
and tile buffer lines). The workload accesses the Gram pairs in 2,041
cycles and the tile banks in 4,019 of its 372,859 cycles out of reset, but
the Gram buffer read its spare again in nearly every cycle (R28: 370,802
pair reads, ``make sram-reads`` at commit 72dfb94). A register outside the
register file drew 1.1 to 1.3 uW at its clock pin whether its value changed
or not, against 0.09 uW behind the register file's gates. The Gram unit,
feedback unit, report stream and the buffers' head and second-word
registers hold between bursts on the workload (the Gram unit takes four
beats per group of 486 cycles).

2. Changes
==========

Each change names the lines of the table that it attacks.

1. SRAM clocks (Gram buffer and tile buffer SRAM lines, clock tree). One
   ``ICGx4`` per SRAM in its wrapper, enabled by the macro's ``ce_in``, with
   its test enable on ``test_mode`` (finding R34).
2. R28 (Gram buffer SRAM line). The spare stays at the outputs of its
   stopped pair, and the repeated read is gone.
3. Unit clock gates (Gram unit, Gram buffer and tile buffer registers,
   feedback unit, report stream, clock tree). 96 gates over the groups
   listed in *Torrevieja-CBF Specification*, section 12.2, each its
   registers' only enable and open in reset (findings R32, R33, R35).

The estimate before layout took the access counts of ``make sram-reads``
and the views' energy per edge. After the changes the workload makes 1,273
Gram pair reads and 768 writes, each clocking the two SRAMs of a pair, and
2,392 tile reads and 1,627 writes: 8,101 SRAM edges against 2,237,154
before, or 0.056 mW of SRAM clock power against 15.5 mW. The routed run
measured 0.058 mW. The unit gates were estimated from the register counts
at 1.1 uW each: about 2.7 mW for the 2,416 registers moved behind gates.

The three changes were judged together in one routed run of each
configuration, not one run each, because the power run takes about 25
minutes. They touch different lines of the table, except the clock tree,
which both the SRAM gates and the unit gates change.

3. Clock tree behind the SRAM gates
===================================

The first trees with the gates missed the insertion limit. The table gives
the tree builder's figures at SS before routing (``4_1_cts.log``, cbf).

=============================================  ==========  ==========  ==========  ==========
Trial                                          Gate CLK    SRAM clk    Registers   Kept
=============================================  ==========  ==========  ==========  ==========
ICGx2, lead asked at the gate clock pin        240         312         283         no
ICGx2, lead 80 at the SRAM pin                 182         258         315         no
ICGx2, gated net left unbuffered               145         258         321         no
ICGx4, gated net unbuffered, lead 80           175         256         313         no
ICGx4, LVT clock cells, lead 80                127         207         265         no
ICGx4, LVT clock cells, lead 60                131         213         253         yes
=============================================  ==========  ==========  ==========  ==========

Three causes were found. The tree builder times a sink through the gate in
front of it, so a latency set on the gate's clock pin was not built as a
lead, while one set on the SRAM pin was, and ``flow/post_cts.tcl`` now
removes that latency once the tree is built (CTS-0940). The SRAM clock pin
is 25 fF, so an ``ICGx2`` gave a slew of 196 ps there and the builder put a
``BUFx16f`` behind the gate; an ``ICGx4`` drives the pin alone with a slew
of about 100 ps and about 80 ps of delay. Left to choose, the builder took
RVT buffers on the gated design, about 60 ps a level, and put the registers
near 320 ps whatever the lead; its cells now come from the LVT buffer
library (``tools/``). The lead was lowered from 80 to 60 ps, because with
the gate's 80 ps between tree and SRAM a lead of 80 put the registers at
265 ps before routing, which routing raises by about 20 ps.

``make sram-clock`` on the routed layout of ``cbf`` (run power-cbf-1) gives
the leads below in ps, beside those of release 2.0:

======================  ============  ============  ============  ============
SRAM                    Lead at SS    Lead at FF    2.0 at SS     2.0 at FF
======================  ============  ============  ============  ============
Gram SRAM 0             61.3          40.8          67.4          41.3
Gram SRAM 1             64.1          43.3          69.3          43.3
Gram SRAM 2             65.0          45.0          74.8          49.6
Gram SRAM 3             62.1          41.6          71.5          47.4
Tile bank 0             52.8          39.6          70.1          46.2
Tile bank 1             53.7          40.7          69.4          45.7
======================  ============  ============  ============  ============

The gates' clock pins arrive at 119.5 to 132.3 ps at SS and the SRAM pins
at 198.4 to 210.6 ps, against a register mean of 263.3 ps. No hold buffer
stands on any of the 1,080 SRAM input pins, as in release 2.0. In
``cbf_k3`` (run power-k3-1) the leads are 59.5 to 66.1 ps at SS and 42.3 to
47.1 ps at FF (70.9 and 41.2 ps at the smallest in release 2.0), again with
no hold buffer on an SRAM input. A first layout of ``cbf_k3`` without the
pin plan had 12 hold buffers on data inputs of Gram SRAM 0.

On the release layouts (runs release-2.1-cbf and release-2.1-k3, final
DEFs equal to the record runs'), ``make sram-clock`` now reads each
corner from the sign-off's own extraction of that corner, the one that
the hand-off views rest on, where it read the flow's single SPEF at SS
and FF alike. The leads in ps:

======================  ==========  ==========  ==============  ==============
SRAM                    ``cbf`` SS  ``cbf`` FF  ``cbf_k3`` SS   ``cbf_k3`` FF
======================  ==========  ==========  ==============  ==============
Gram SRAM 0             57.1        37.9        62.9            43.8
Gram SRAM 1             61.1        41.5        64.3            45.7
Gram SRAM 2             63.7        44.5        64.9            46.4
Gram SRAM 3             60.1        40.6        59.0            42.5
Tile bank 0             51.9        39.2        62.0            45.2
Tile bank 1             52.4        39.9        60.2            42.3
======================  ==========  ==========  ==============  ==============

The register mean is 265.7 ps at SS and 160.9 ps at FF in ``cbf``, 282.7
and 169.7 ps in ``cbf_k3``. Read from the flow's SPEF at both corners, the
smallest leads were 52.8 and 39.6 ps in ``cbf`` and 59.5 and 42.3 ps in
``cbf_k3``, within 1.7 ps of these. No hold buffer stands on an SRAM input
in either layout.

4. Results
==========

Both candidates were then judged by whole ``--record`` runs in clean
checkouts beside the project: release-2.1-cbf-record (commit a11c30e,
SIGNOFF PASS with 29 checks, 83 minutes) and release-2.1-k3-record
(commit a72bce0, SIGNOFF PASS with 29 checks, 89 minutes). They rebuilt
the final DEFs of the runs below and gave the same figures. Their own
checks passed 6 of 6, and the final netlists were proved equal to the RTL
(1,839 and 1,995 compare points).

The gated layouts were judged by ``--only`` runs of the sign-off command,
each in its own folder, and by the own checks (runs power-cbf-1 and
power-k3-1). The power is given by group and by unit in *Torrevieja-CBF
Specification*, section 12.1.

==================================  ===============  ===============  ===============  ===============
Figure                              ``cbf`` 2.0      ``cbf`` 2.1      ``cbf_k3`` 2.0   ``cbf_k3`` 2.1
==================================  ===============  ===============  ===============  ===============
Workload power at TT (mW)           54.566           35.750           57.071           37.727
SRAM views' own power (mW)          16.284           0.833            16.288           0.862
Static drop, VSS / VDD (%)          2.38 / 1.92      1.45 / 1.20      2.64 / 2.05      1.63 / 1.28
Setup WNS at SS (ps)                +25.8            +25.4            +41.2            +20.4
Hold WNS, worst corner (ps)         +10.2            +10.1            +9.5             +10.3
clk insertion / skew at SS (ps)     244.7 / 28.4     273.6 / 16.0     244.6 / 17.3     290.2 / 20.5
hclk insertion / skew at SS (ps)    57.6 / 1.5       66.5 / 0.8       52.0 / 1.1       64.7 / 1.0
SLVT share of instances             8.0%             9.4%             13.9%            7.0%
==================================  ===============  ===============  ===============  ===============

The goals of 46.4 and 48.5 mW are met by 10.7 mW. Of the remaining power,
20 mW is the fixed SRAM power of the limits, and the largest lines are the
rotation lanes (5.7 and 6.6 mW), which work in nearly every cycle of the
workload, and the clock tree (4.7 and 4.8 mW). The Gram unit's pipeline
registers (operands, partial products and terms) still run on a free clock.
They load every cycle without a hold, so a gate would add an enable whose
stuck-at-1 mutant changes nothing (finding R35), and they were left.

The setup slack of ``cbf_k3`` fell by 20.8 ps. Fixing its pins where
release 2.0 put them cost 17 ps when tried on the first layout, and the
worst paths now include the Gram unit's paths into its gated accumulators
and trace (run record "Worst paths and congestion", section 11).


5. Function
===========

The twelve top-level runs pass at K = 2 and 3, with 486.00 cycles per
group at K = 2 and 324.00 at K = 3, so no cycle is lost. The unit benches
pass, with the SRAM wrapper bench changed to the stopped clock (read data
held while disabled, unknown after an idle edge in test mode) and the Gram
bench's spare checks changed to the stopped pair.

The mutant check ran on the gated RTL before the layouts, at the default
seed and at the seeds 11 and 12 of the earlier draws, each in its own
folder. Coverage ran with the default draw.

=============  ========  ============  ================  ========================
Configuration  Seed      All (of 30)   Control (of 20)   Coverage, lines/branches
=============  ========  ============  ================  ========================
``cbf``        default   30            20                98.95% / 97.47%
``cbf``        11        29            15
``cbf``        12        29            17
``cbf_k3``     default   30            20                98.95% / 97.61%
``cbf_k3``     11        29            14
``cbf_k3``     12        29            17
=============  ========  ============  ================  ========================

The bars are 85% of all and 70% of control (14 of 20), so ``cbf_k3`` at
seed 11 passes with no margin. Every survivor is listed below with its
cause and test.

=====================================================  =============================================  ==============================
Mutant (draws)                                         Cause                                          Test, result
=====================================================  =============================================  ==============================
Bit 9 or bit 6 of a lane's scale partial sum (all      Equivalent: the bit never reaches the kept     None possible (exhaustive run
draws 11 and 12)                                       bits (run record "Sampled checks", section 3)  of release 1.0)
Write-back y condition of working registers 2 and 12,  Equivalent: the feedback program never names   None possible
inverted hold or stuck at 0 (11, both configurations)  X01_RE or X20_RE as a y target
Divider's ``running`` stuck at 1 in the quotient's     Equivalent in effect: the quotient is read     None possible
logic (11, both)                                       only in the cycle of ``done``, and a start
                                                       clears it
Spare dropped without a write to its pair (11, both)   The records are the same, only SRAM reads are  ``cbf_gram_tb`` check
                                                       added                                          ``spare_read_once``; seen in
                                                                                                      ``make unit-survivors``
CORDIC busy without the output stage (11, both)        As in release 1.0                              Feedback bench
                                                                                                      ``program_drained`` (unit
                                                                                                      survivors)
Every operand checked against register 23's busy flag  Results right, issue held longer               Feedback bench ``issue_hazard``
(11, ``cbf_k3``)                                                                                      (unit survivors)
``rst`` inverted in the stream order's gate enable     Equivalent in effect: ``order`` follows        None possible
(12, both)                                             eigenvalues that change only before SORT, and
                                                       has no reset value
Pivot CORDIC input load condition inverted (12,        As in release 1.0: its inputs hold during      None possible at RTL
both)                                                  every load
=====================================================  =============================================  ==============================

Two survivors show the weakness that finding R35 names. The ``rst`` term
of a gate over registers without a reset value changes nothing that the
testbench sees, and the assertion ``order_opens_in_reset`` catches its
inversion only in runs with assertions. The spare's drop is a power-only
behaviour, now caught by a unit bench, which the draw does not run.


6. Not done or unchecked
========================

- The three changes were measured together in one routed run of each
  configuration, not one after another. The placed-netlist estimate
  covered the SRAM clocks and the registers only.
- The SRAM views are typical only and charge the same energy at every
  edge, so the SRAM figures are estimates. The views charge no read or
  write energy of their own, so R28's 369,529 dropped reads show only as
  clock edges.
- The Gram unit's free-running pipeline registers, the rotation lanes,
  the angle unit and the sweep sequencer keep free clocks (section 4).
- ``cbf_k3`` passes the control draw at seed 11 with no margin (14 of 20).
- Survivors that are equivalent only given the fixed feedback program or
  the order of the states were not proved so by a tool.
