.. ----------------------------------------------------------------
.. integration.rst  Hand-off notes for integrating Torrevieja-CBF
.. ----------------------------------------------------------------

================================
Torrevieja-CBF Integration Notes
================================

``cbf_top`` is delivered as a hard block of 192.348 x 129.330 um with its
supply pins on M9, six SRAM macros inside and two asynchronous clocks. The
views below come from the routed and filled layout that the whole sign-off
run passed. Every figure names the run that made it. Release 2.1 is the
release handed off, for ``cbf`` and for the derivative ``cbf_k3`` of
section 11. It adds clock gates to the SRAMs and to the registers that
hold between bursts (*Torrevieja-CBF Specification*, section 12), which
lowers the workload power by about a third and moves the clock trees, the
timing models and the drop. Its LEF of each configuration is a drop-in for
that of release 2.0 (commit 72dfb94): the same size, pins, directions,
layers and rectangles, byte for byte. The figures below come from the
layouts that the release runs rebuilt with equal final DEFs (runs
power-cbf-1 and power-k3-1, and the views built from them; release runs
release-2.1-cbf and release-2.1-k3). Releases 2.0, 1.2 (commit 591ad1d), 1.1
(commit 6390fcb) and 1.0 (commit d8c3f4a) have the same outline and pins
for ``cbf``.

Release 2.2 changes the point at which ``done``, ``overflow`` and
``partial`` are raised (section 8) and is made as a metal-only ECO on bases
with spare cells. Its LEFs equal those of release 2.1 and pass the check
against release 2.0, and its timing models are in ``views/cbf_eco`` and
``views/cbf_k3_eco``. Its release runs and hand-off package have not been
made yet, so the views handed off and the figures of this document remain
those of release 2.1 unless a figure names a run of release 2.2.

1 Views
=======

``make handoff`` writes the views into ``build/handoff/`` from the
database that ``make signoff`` judged, and never from a second layout run.
It stops unless the last whole sign-off report says SIGNOFF PASS and its
SHA-256 sums of the DEF and the GDS equal those of the files handed off.
It also stops unless that run extracted the same parasitics as the run
that the views were built from. ``build/handoff/MANIFEST`` then lists
every file with its SHA-256, the commit and whether the tree was dirty,
and the sign-off verdict. The views are listed below.

=============  ================================  =============================================  =================
View           Files                             Source                                         Target
=============  ================================  =============================================  =================
Layout         ``gds/cbf_top.gds`` and its sum   the signed-off GDS, copied                     ``handoff``
Abstract       ``lef/cbf_top.lef``               routed database, checked by reading it back    ``handoff-views``
Timing models  ``lib/cbf_top_{SS,TT,FF}.lib``    routed database, sign-off's SPEF, mode func    ``handoff-views``
Netlists       ``verilog/cbf_top.v``,            routed database, taps, fill and decaps left    ``handoff-views``
               ``verilog/cbf_top_pg.v``          out, the second with supply connections
Parasitics     ``spef/cbf_top_{SS,TT,FF}.spef``  the sign-off's SPEF of the models, per corner  ``handoff``
Constraints    ``sdc/cbf_{func,shift}_*.sdc``    the signed-off SDC, expanded, per corner       ``handoff-views``
=============  ================================  =============================================  =================

The LEF and the three timing models are also committed in ``views/``.
Every whole sign-off run rebuilds them first and proves them equal to the
committed copies, the timing models within 1%.

The timing models, the SPEF and the signed-off timing rest on one
extraction. Before the views are built, the sign-off command extracts
the DEF that it will judge and times it at every corner. The models and
the stand-alone SDC files are read on that SPEF, and the same SPEF is
handed off. The whole sign-off run extracts the DEF again, and ``make
handoff`` stops unless its SPEF equals the views' in every line but the
date. The ASAP7 kit has one set of extraction rules, so the three SPEF
files hold the same parasitics.

Each timing model is written in a session of its own corner, from the
functional constraints without ``set_driving_cell``, so that no driver is
counted into the arcs. It has setup and hold at every input against
``clk`` or ``hclk``, clock-to-output at every output, the insertion delay
of both clock pins, pin capacitances, area and leakage. Mode ``shift`` has
no model.

The area of each model is the footprint of the block, 192.348 x 129.330
um = 24,876.4 um2, because a top level counts a hard block by its
Liberty area. The placed cell area without fill, which the model writer
gives, is 16,969.4 um2 (17,258.5 um2 in release 2.0), since the gates
replace the hold multiplexers of the gated registers.

1.1 Agreement of the models
---------------------------

Each model was held to two flat timings of the same database, SPEF and
constraints: that of the session that wrote it, and that of OpenROAD, the
sign-off's timer. All of them, and the sign-off's own timing, read one
SPEF at every corner. OpenROAD's slack equalled the sign-off's within
0.001 ps at every one of the 63,013 endpoints of each corner, so its
figures stand for the sign-off's. The largest differences over the 48 bus
figures of each corner in run release-2.1-cbf (``make handoff-compare`` in
its checkout) are given below.

======  ==================  ======================  ===================================
Corner  Model - flat (ps)   Model - sign-off (ps)   Figure
======  ==================  ======================  ===================================
SS      0.8                 0.8                     ``ahb_hsize`` setup
TT      0.7                 0.7                     ``s_axis_tready`` clock to output
                                                    (max)
FF      0.5                 0.6                     ``s_axis_tready`` clock to output
                                                    (max)
======  ==================  ======================  ===================================

The comparison also reads the worst path of each of the 474 port figures
of every corner in OpenROAD's timing, and none of them crosses an arc
from one output of a cell to another, which the model writer leaves out.
In release 1.1 the worst setup path from ``m_axis_tready`` crossed such an
arc in the report stream's queue counter, and the models were up to
17.4 ps optimistic there. Release 1.2 forms that counter without an adder
after the ready (review finding R27), and its model asks 132.8 ps of setup
at ``m_axis_tready`` at SS, as the flat timing does. No extra margin is
needed at any port.

2 Outline and pins
==================

2.1 Outline
-----------

The block is 192.348 x 129.330 um with its origin at (0, 0), and the core
is 188.028 x 125.010 um at (2.16, 2.16). It may be placed in R0, MX, MY or
R180, but never turned by 90 degrees, because its pins must stay on their
layers' preferred direction.

2.2 Pin map
-----------

Signal pins are on the die edge, each a single rectangle of 0.024 x 0.084
um on M4 or M5 or of 0.032 x 0.070 um on M6 or M7. Every pin stays where
release 1.0 put it. The floorplan places each pin from the pin plan, which
is generated from the LEF of release 2.0 and sets each released rectangle
exactly, so the pins no longer follow the netlist. A pin on M6 or M7 has
reached 1 nm further into the block than in release 1.0 (0.069 um then)
since release 1.1, and still covers the shape of release 1.0.
``make lef-check`` compares a new LEF with that of release 2.0. The place
by edge is given below.

======  ===============================================  ==========  =====================
Edge    Pins                                             Layers      Span (um)
======  ===============================================  ==========  =====================
West    ``s_axis_tdata``, ``s_axis_tvalid``,             M4, M6      y 15.8 to 39.3
        ``s_axis_tready``, ``s_axis_tlast``
East    ``m_axis_tdata``, ``m_axis_tvalid``,             M4, M6      y 52.2 to 78.2
        ``m_axis_tready``, ``m_axis_tlast``
North   ``ahb_*``, ``irq``, ``hclk``, ``hresetn``        M5, M7      x 136.8 to 188.2
South   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  M5, M7      x 96.4 to 136.8
        ``scan_in``, ``scan_out``
======  ===============================================  ==========  =====================

The exact shape of every pin is in the LEF.

2.3 Blockages
-------------

M1 to M7 are blocked over the whole block, so no top-level route may pass
under or through it on those layers. M8 is blocked only on the block's
supply straps, 1.6 um wide every 10.8 um, and M9 is taken only by the
supply pins. Top-level signals may cross the block on M8 and M9 between
the straps. The block itself routes signals on M2 to M7 only.

3 Supply
========

``VDD`` and ``VSS`` are pins on M9. Each is 18 vertical straps of 1.6 um
from y 2.151 to 127.179 um, at a pitch of 10.8 um, with the first ``VSS``
strap at x 2.36 um and the first ``VDD`` strap at x 4.96 um. The straps
are joined by M8 straps of the same width and pitch. The top-level grid
must connect to every M9 strap of both nets, from above or by overlap on
M9.

The static drop analysis of the sign-off assumed bumps of 16 um pads on a
50 um grid for each rail, the grids offset by 25 um. Each bump feeds the
M9 straps of its rail that run under its pad at three points 5 um apart,
36 points for each net. The points are listed below.

=====  ====================================================  =======================
Net    Strap x (um)                                          Points y (um)
=====  ====================================================  =======================
VDD    16.56, 27.36, 70.56, 113.76, 124.56, 167.76           40, 45, 50, 90, 95, 100
VSS    46.36, 89.56, 100.36, 143.56                          15, 20, 25, 65, 70, 75,
                                                             115, 120, 125
=====  ====================================================  =======================

The worst static drop was 1.45% (10.2 mV) on ``VSS`` and 1.20% (8.4 mV)
on ``VDD`` in run power-cbf-1 (2.38% and 1.92% in release 2.0), against
the limit of 3% per rail, with 35.75 mW on the workload at TT, of which
20 mW are the fixed SRAM power of the limits. The
sign-off computes it at the typical corner, as a share of its 0.70 V
supply, with the workload's power at TT. The limit counts from the M9
pins. The drop in the SoC's grid up to those pins adds to it and must be
budgeted at the top level. A supply fed elsewhere on the straps changes
the figure.

4 Clocks
========

The block takes two clocks with no phase relation between them, ``clk`` for
the datapath and both streams and ``hclk`` for the AHB-Lite registers and
the interrupt. Their periods are given in *Torrevieja-CBF Specification*,
section 7.1. Every crossing between them is inside the block.

Each clock has its own tree. The insertion delay is the late arrival at the
register clock pins, derates included, from an ideal edge at the block's
clock pin, and the skew is the spread of those arrivals. The figures below
were read in the sessions that wrote the timing models, on the sign-off's
extraction, from the layout of run power-cbf-1.

======  ======  =================  =========  ===================
Clock   Corner  Insertion (ps)     Skew (ps)  SRAM clock pins (ps)
======  ======  =================  =========  ===================
clk     SS      248.9 to 263.7     14.9       190.2 to 202.1
clk     TT      184.8 to 196.3     11.5       139.4 to 147.0
clk     FF      148.9 to 162.8     13.9       111.2 to 117.8
hclk    SS      56.2 to 56.9       0.7
hclk    TT      42.0 to 42.9       0.9
hclk    FF      33.9 to 34.9       1.0
======  ======  =================  =========  ===================

With the ``BUFx4_ASAP7_75t_R`` driver of the constraints at the clock pins
the SS insertion is 273.6 ps for ``clk`` and 66.5 ps for ``hclk``
(own clock tree check, run power-cbf-1), within the 300 ps of the
requirements, against 244.7 ps and 57.6 ps in release 2.0. The insertion
grew because each SRAM is now clocked through a clock gate, about 80 ps at
SS, and still leads the registers, by 51.9 to 63.7 ps at SS and 37.9 to
44.5 ps at FF (``make sram-clock`` on the sign-off's extraction of each
corner, run release-2.1-cbf; 59.0 to 64.9 and 42.3 to 46.4 ps in
``cbf_k3``, run release-2.1-k3), so that the SRAM inputs meet their 50 ps hold by
skew; no SRAM input has a hold buffer. The clock gates of the registers sit
inside the tree and need nothing from the top level. The timing models give the
insertion as ``min_clock_tree_path`` and ``max_clock_tree_path`` of each
clock pin. The top-level tree must balance to those figures, not to zero.
The clock pins load ``clk`` with 2.7 fF and ``hclk`` with 1.9 fF at SS in
the timing models (run power-cbf-1).

5 Resets
========

``rst_n`` may be asserted and released at any time. ``hresetn`` must be asserted
and released synchronously to ``hclk``. A source that asserts it asynchronously,
as the AHB protocol allows, must pass it through the SoC's reset synchronizer
first. Each reset must be held low for at least the minimum length of
*Torrevieja-CBF Specification*, section 7.5, and the two may be released in
either order. The two count as a reset of both domains when they are low
together at the pins for at least 4 clk cycles. With a shorter overlap the
sounding-in-progress flag may be kept, and the block then drops the beats up
to and including the next ``s_axis_tlast``.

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
IRQ_STATUS bit 3 is set when the MAC accepts the reset summary beat. From
release 2.2 on no done interrupt is raised for the lost report, also when the
reset comes in its delta beats.

After a fabric reset alone CONFIG and IRQ_ENABLE are 0. The PHY stream is held
(``s_axis_tready`` low) from at most 5 clk cycles after ``hresetn`` falls until
the cleared configuration has reached the compute domain, and nothing is
dropped. A sounding in progress keeps its configuration, while a sounding that
starts later uses the reset configuration until the next CONFIG write has
arrived. Firmware must write CONFIG and IRQ_ENABLE again and wait for STATUS
bit 0 to be 0 before the PHY starts a sounding that is to use that
configuration.

The minimum low times of *Torrevieja-CBF Specification*, section 7.5, are
listed below.

========  =======================
Reset     Minimum low time
========  =======================
rst_n     16 clk and 4 hclk cycles
hresetn   4 hclk and 8 clk cycles
========  =======================

6 Scan and test mode
====================

The design is full scan with eight chains. In shift both clocks run at 10 ns
(100 MHz) with ``scan_en`` and ``test_mode`` at 1. The chains of the release 2.2
layouts are listed below. They hold the 128 spare flops of the spare clusters
(*Torrevieja-CBF Specification*, section 8.6), which the ECO leaves in place.

=====  =======================  =====  ==========================================
Chain  Ports                    Clock  Length (flops)
=====  =======================  =====  ==========================================
0      ``scan_in[0]``,          hclk   58
       ``scan_out[0]``
1-7    ``scan_in[1:7]``,        clk    ``cbf``: 1,441 (chains 1, 2, 4, 6), 1,442
       ``scan_out[1:7]``               (chains 3, 5, 7). ``cbf_k3``: 1,548
=====  =======================  =====  ==========================================

The chains invert, because the kit's scan flop has only an inverted
output. ``test_mode`` enables every clock gate. The reset synchronizer
flops are not in the chains and are not bypassed, so ``rst`` follows
``rst_n`` three or four clk edges later in every mode, and ``rst_n`` must
be held at one value through the shift and capture of a pattern.
``scan_en`` holds every scan flop on its scan input. Both must be 0 in
functional operation. The scan outputs are functional outputs timed on
their chain's clock, and the scan mode has no timing model, so shift must
be timed at the top on the netlist and SPEF with ``cbf_shift_*.sdc``.

7 Port budgets
==============

The block was signed off against the budgets below (*Torrevieja-CBF
Interface*, section 1). An input arrives its budget after the clock edge,
and an output must be valid its budget before the next edge. Every input
is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF.

=============================================  =====  ===========  ============
Ports                                          Clock  Input (ps)   Output (ps)
=============================================  =====  ===========  ============
``s_axis_*``                                   clk    470          470
``m_axis_*``                                   clk    570          570
``ahb_*``, ``irq``                             hclk   1,000        1,100
``hresetn``                                    hclk   1,000
``scan_en``, ``test_mode``, ``scan_in[1:7]``,  clk    416.4        416.4
``scan_out[1:7]``, ``rst_n``
``scan_in[0]``, ``scan_out[0]``                hclk   1,000        1,000
All ports in shift                             both   4,000        4,000
=============================================  =====  ===========  ============

The budgets count from the mean clock arrival at the block's registers,
not from the clock pin. Once the tree is built, the constraints reference
every port delay to one register clock pin near that mean
(``-reference_pin``), chosen at each corner, and the stand-alone SDC files
name that pin. ``rst_n`` is asynchronous and bounded by one ``clk``
period instead of its budget. At the top the timing models replace these
budgets.

8 MAC
=====

The MAC receives one packet per sounding, ended by ``m_axis_tlast``
(*Torrevieja-CBF Interface*, section 3). It must discard every packet whose last
beat is a summary beat with bit 44 set. Such a packet is either the reset
summary beat alone or the fragment of a report cut off by a compute reset
followed by that beat.

From release 2.2 on, the done interrupt is raised when the MAC accepts the last
beat (``m_axis_tlast``) of a sounding's report, so done marks a report that the
MAC holds in full. A report cut by a compute reset raises no done, and a done
raised less than the event crossing's delay before a compute reset can be lost
with it (*Torrevieja-CBF Interface*, sections 4.2 and 6). Releases 1.0 to 2.1
raise done at the summary beat, before the delta beats of that report, and
firmware written for them must wait for ``m_axis_tlast`` before it takes a
report as complete.

9 Known limits
==============

The following limits apply to the views and to the sign-off behind them:

- The SRAM views of the kit are typical only. SRAM delays carry a 10%
  derate at every corner, and SRAM power and drop are estimates.
- The kit has no antenna rules, so no antenna check ran. The top must
  judge the nets that cross the block's edge.
- The DRC deck of a sign-off run checks 52 of the die's 260 windows. Six more draws
  covered 152 of them with no marker (run record "Sampled checks drawn again").
- The timing models leave out mode ``shift`` and write five crossing
  paths (``rst_n`` to clk, ``hresetn`` to clk, ``scan_en`` to hclk) as
  plain checks, which the top must bound or disable.
- The models agree with the sign-off's timing within 0.9 ps at every port
  figure and corner (section 1.1). The models of release 1.1 (commit
  6390fcb) are 17.4 ps optimistic on the setup of ``m_axis_tready`` at SS
  (11.3 ps at TT, 8.3 ps at FF), so a top level that still reads them must
  keep 18 ps of extra setup margin at that input.
  The models of release 1.0 (commit d8c3f4a) were built on the router's
  extraction and are up to 5.2 ps optimistic against it, so a top level
  that still reads them should keep 6 ps of margin on hold at the
  block's ports.
- The final netlist was proved equal to the RTL by the project's own
  equivalence job (``make equivalence-final``, run release-2.1-cbf): all
  1,839 compare points of the reference (102 outputs, 1,086 macro pins and
  651 register inputs) proved, none undecided, with ``scan_en`` at 0. The
  sign-off's own rtl check proves the next state of 9,521 of the 10,036
  registers and leaves the other 515 on random simulation (the angle unit's
  ``real_x`` and ``scaled`` registers). The project's proof does not pair
  registers, so it settles those points only as far as the block's outputs
  and SRAM pins see them.
- The model's area is the footprint (24,876.4 um2), not the placed cell
  area, and its leakage is the block total at the corner (1.17 mW at SS,
  0.83 mW at TT, 0.81 mW at FF, run power-cbf-1).
- The stand-alone SDC files name, for ``clk``, another register near the
  mean arrival than the sign-off picks. Its late arrival differs from
  that of the sign-off's register by at most 1.0 ps (trial run on the
  1.0 RTL).

10 Deviations from the requirements
===================================

The built block differs from the requirements in five places, each
described with its reason in *Torrevieja-CBF Specification*, section 10. The
figures are those of runs release-2.2-cbf-eco-record and
release-2.2-k3-eco-record.

- Six of the eight register-file read ports are built. The port count is
  internal and changes no pin.
- ``cbf`` holds K = 2 groups in flight, so a 250-group sounding takes
  126.5 us at 1.041 ns, against 84.3 us in ``cbf_k3`` at K = 3. The MAC
  must allow for it.
- The block has 55,692 placed cells in ``cbf`` and 58,714 in ``cbf_k3``,
  768 spares each among them, against about 48,000 planned, in the
  outlines given in sections 2.1 and 11.2.
- The static drop is computed at the typical corner as a share of its
  0.70 V supply: 10.2 mV (1.46%) in ``cbf`` and 12.0 mV (1.71%) in
  ``cbf_k3``. In millivolts both are within 3% of the SS supply as well.
- The synthesized netlist of ``cbf`` fills 54.9% of its frozen core at the
  start, below the 56% asked for, because the outline of release 2.0 was
  kept; ``cbf_k3`` starts at 55.0%.

11 Derivative cbf_k3
====================

``cbf_k3`` is the same block with three groups in flight
(*Torrevieja-CBF Specification*, section 11). Its ports, clocks, resets,
modes, port budgets, scan chains and register map are those of ``cbf``,
and sections 4 to 9 hold for it except where this section gives its own
figures. A 250-group sounding takes 84.3 us at 1.041 ns, so the MAC sees
reports 1.5 times as often as from ``cbf``. The figures below are those of
its gated layout of release 2.1 (run power-k3-1) and of the views built
from it.

11.1 Views
----------

``make CONFIG=cbf_k3 handoff`` writes the same views as section 1 into
``build/cbf_k3/handoff/``, from the database that ``make CONFIG=cbf_k3
signoff`` judged, and ``make CONFIG=cbf_k3 handoff-compare`` holds them to
flat timing. The LEF and the timing models are committed in
``views/cbf_k3/``. In run release-2.1-k3 all 48 port figures of the
models agreed with flat timing within 0.7 ps at SS, TT and FF, and no
worst port path crossed an arc between two outputs of a cell. Its LEF
equals that of release 2.0.

11.2 Outline and pins
---------------------

The block is 196.020 x 132.570 um with its origin at (0, 0), and the core
is 191.700 x 128.250 um at (2.16, 2.16). The pins keep the edges and
layers of section 2.2, with the spans below. Release 2.0 was the first view
of ``cbf_k3``, and its pins were placed by the flow. Release 2.1 fixes
every pin where the LEF of release 2.0 has it, by a pin plan generated
from that LEF, and its LEF equals that of release 2.0.

======  ===============================================  ==========  =====================
Edge    Pins                                             Layers      Span (um)
======  ===============================================  ==========  =====================
West    ``s_axis_*``                                     M4, M6      y 57.7 to 130.3
East    ``m_axis_*``                                     M4, M6      y 50.8 to 75.2
North   ``ahb_*``, ``irq``, ``hclk``, ``hresetn``        M5, M7      x 139.5 to 191.8
South   ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,  M5, M7      x 98.2 to 139.4
        ``scan_in``, ``scan_out``
======  ===============================================  ==========  =====================

The blockages are those of section 2.3.

11.3 Supply
-----------

``VDD`` and ``VSS`` are M9 straps of 1.6 um at a pitch of 10.8 um from y
2.151 to 130.419 um, on the same x positions as in ``cbf``. The static
drop analysis used the bump pattern of section 3, which over this die
gives the same 36 points for each net, since the next column of ``VSS``
bumps would overhang the east edge. The worst static drop was 1.63% (11.4
mV) on ``VSS`` at tile bank 0 and 1.28% (9.0 mV) on ``VDD`` at tile bank
1 (2.64% and 2.05% in release 2.0), against the limit of 3% per rail. The
power at TT on the workload was 37.7 mW (57.1 mW in release 2.0), 20.9 mW
of it in the SRAM views and the fixed SRAM power of the limits. These are
estimates, since the SRAM views are abstract.

11.4 Timing
-----------

Setup slack at SS was +20.4 ps and hold slack +10.3 ps, by the sign-off
command on the sign-off's extraction (+41.2 and +9.5 ps in release 2.0).
The clock trees are given below, read in the sessions that wrote the
timing models.

======  ======  =================  =========  ===================
Clock   Corner  Insertion (ps)     Skew (ps)  SRAM clock pins (ps)
======  ======  =================  =========  ===================
clk     SS      261.5 to 280.0     18.5       206.5 to 212.4
clk     TT      196.4 to 209.0     12.6       149.8 to 154.4
clk     FF      156.9 to 171.0     14.1       118.3 to 122.4
hclk    SS      54.0 to 54.7       0.7
hclk    TT      40.6 to 41.3       0.7
hclk    FF      32.7 to 33.6       0.9
======  ======  =================  =========  ===================

With the constraints' driver at the clock pins the SS insertion is 290.2
ps for ``clk`` and 64.7 ps for ``hclk`` (own clock tree check), within
the 300 ps of the requirements by 9.8 ps.
