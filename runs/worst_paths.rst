.. ----------------------------------------------------------------
.. worst_paths.rst  Worst paths and congestion of the routed design
.. ----------------------------------------------------------------

=========================================
Run record: worst paths and congestion
=========================================

1. How it was made
==================

The routed layout of the release (commit 23f0003 and later, with the lone
end queue of the tile buffer and the post-route ECO stage; final DEF
``fd6bc4ed...abf2ad3e``) was built at the pinned 4 threads and reported
without a change to the flow. ``make worst-paths`` times stage
``6_final`` in mode ``func`` with clocks propagated, one corner a session:
setup at SS and hold at FF on the router's SPEF, then setup at SS once
more on parasitics that OpenROAD extracts afresh from the routed wires
with the platform's rules. ``make images`` draws
``doc/images/congestion.png`` from the global route of stage ``5_1_grt``.
The tables, logs and the gcell data are written to
``build/flow/worst_paths`` and ``build/flow/images``.

2. Setup at SS
==============

The ten worst setup paths at SS are listed below, each with its own
endpoint. Names drop the register suffix of synthesis and the common
prefix of the unit. Cells count every cell between the launching and the
capturing register, buffers and inverters included. Skew is the clock
arrival difference that the check pays after the common path credit.

===  =====  =================  ====================================  ===================================  =====  ====  =====================
No.  Slack  Unit               Start                                 End                                  Cells  Skew  Main contributor
     (ps)                                                                                                        (ps)
===  =====  =================  ====================================  ===================================  =====  ====  =====================
1    +19.1  ``register_file``  ``reads[2].used.halves[1].value[4]``  ``pivot[0].cordic.phase_y[14]``      31     28    clock skew, depth
            to ``angle_unit``
2    +20.6  ``register_file``  ``reads[2].used.halves[1].value[4]``  ``pivot[0].cordic.phase_y[15]``      31     28    clock skew, depth
            to ``angle_unit``
3    +21.6  ``register_file``  ``reads[5].used.halves[1].value[1]``  ``pivot[1].cordic.phase_y[15]``      31     27    clock skew, depth
            to ``angle_unit``
4    +23.5  ``lanes[0]``       ``lane_unit.u_real[12][11]``          ``lane_unit.u_real[13][14]``         26     6     logic depth
5    +23.8  ``u_gram_unit``    ``g_lane[2].u_lane.second_low[0]``    ``g_lane[2].u_lane.term[24]``        32     9     logic depth
6    +24.3  ``angle_unit``     ``pivot[1].cordic.real_x[10]``        ``pivot[1].cordic.real_x[12]``       27     8     logic depth
7    +24.5  ``lanes[0]``       ``lane_unit.schedule[5][5][0]``       ``lane_unit.w_real[6][15]``          29     12    logic depth, 25 loads
8    +25.0  ``register_file``  ``reads[5].used.halves[0].value[2]``  ``pivot[1].cordic.phase_x[15]``      30     29    clock skew, depth
            to ``angle_unit``
9    +25.2  ``register_file``  ``reads[5].used.halves[1].value[1]``  ``pivot[1].cordic.phase_y[10]``      26     26    clock skew, depth
            to ``angle_unit``
10   +25.3  ``register_file``  ``reads[5].used.halves[1].value[1]``  ``pivot[1].cordic.phase_y[13]``      26     27    clock skew, depth
            to ``angle_unit``
===  =====  =================  ====================================  ===================================  =====  ====  =====================

All ten lie in CORDIC stages (the angle unit's phase vectoring behind a
register-file read port, the rotation lanes and the angle unit's real
vectoring) or in a Gram multiplier lane, which each do two iterations or
one partial product tree per stage. Their cells take 858 to 887 ps of the
1,041 ps period and their wires 2 to 6 ps, so no path is made by a long
wire. The carries ripple through ``FAx1`` cells. Six of the ten start at a
read-port register of the register file, whose clock arrives 26 to 29 ps
earlier than that of the angle unit's registers, so the check loses that
skew on top of 26 to 31 cells.

The endpoints close to failing are counted below by unit.

============================  ===========  ============
Unit                          Below 50 ps  Below 100 ps
============================  ===========  ============
``u_engine.lanes[0]``         60           198
``u_engine.lanes[1]``         38           185
``u_engine.angle_unit``       62           109
``u_feedback_unit.u_cordic``  22           91
``u_report_stream``           0            52
``u_gram_unit`` and lanes     19           69
============================  ===========  ============

3. Comparison with sign-off
===========================

The setup figure here is 8.9 ps below the figure that the sign-off
command gave on the same RTL and outline in its trial release run
(+28.0 ps). The table gives the worst setup slack at SS of each way of
timing the layout.

========================================================  ============  ============================
Parasitics and timer                                      Worst slack   Source
========================================================  ============  ============================
Router's SPEF (``6_final.spef``), the router's timer      +19.1 ps      ``make worst-paths``
Extracted afresh by OpenROAD, OpenROAD's timer            +28.0 ps      ``make worst-paths``
Sign-off, trial release run                               +28.0 ps      run record "Release 1.0"
========================================================  ============  ============================

On the previous layout (run final2) the router's timer and OpenROAD's
timer on the same SPEF differed by 0.4 ps, and the router's SPEF held
9.1% more wire capacitance over the same 60,762 nets (66.9 against
61.3 pF), so the gap is in the extraction. The router's SPEF is the
pessimistic one, and the own checks that read it (register file slack)
err on the safe side.

4. Hold at FF
=============

The ten worst hold paths at FF are listed below. Hold was repaired to a
margin of 10 ps, in the ECO stage last, and the worst figure is +10.1 ps.

===  =====  ===============  ==============================================  ================================================  =====  ====  =======================
No.  Slack  Unit             Start                                           End                                               Cells  Skew  Main contributor
     (ps)                                                                                                                             (ps)
===  =====  ===============  ==============================================  ================================================  =====  ====  =======================
1    +10.1  ``angle_unit``   ``pivot[1].cordic.fold_qq[0]``                  ``pivot[1].cordic.fold_pp[1]/SI``                 0      0     scan hop
2    +10.1  ``u_ahb_regs``   port ``ahb_hwrite``                             ``access_write``                                  2      -     port, min input delay 0
3    +10.1  ``u_ahb_regs``   port ``ahb_haddr[6]``                           ``access_address[4]``                             2      -     port, min input delay 0
4    +10.2  ``u_gram_unit``  ``g_lane[0].u_lane.first_low[0]``               ``beat_data[95]/SI``                              0      1     scan hop
5    +10.2  ``u_ahb_regs``   port ``ahb_haddr[9]``                           ``access_address[7]``                             2      -     port, min input delay 0
6    +10.2  ``lanes[0]``     ``lane_unit.rotation[8][1]``                    ``sequencer.result_lambda[36]/SI``                0      1     scan hop
7    +10.3  ``lanes[0]``     ``lane_unit.w_imaginary[13][4]``                ``lane_unit.w_imaginary[13][3]/SI``               0      1     scan hop
8    +10.3  ``u_ahb_regs``   port ``ahb_hwdata[25]``                         ``config_offset[9]``                              2      -     port, min input delay 0
9    +10.3  ``lanes[1]``     ``lane_unit.w_imaginary[3][8]``                 ``lane_unit.w_imaginary[3][6]/SI``                0      10    scan hop
10   +10.4  ``angle_unit``   ``pivot[0].cordic.phase_x[14]``                 ``pivot[0].cordic.phase_x[13]/SI``                0      1     scan hop
===  =====  ===============  ==============================================  ================================================  =====  ====  =======================

Six of the ten are scan hops, timed in ``func`` because ``scan_en`` is an
input with a budget there and not held by case analysis. They have no
cell and almost no skew: the flop's own clock to output at FF covers the
hold time with 10 ps to spare. The other four are AHB inputs with a
minimum input delay of 0, through an input buffer and one gate.

5. Congestion
=============

The picture shows the share of the routing tracks of M2 to M7 in use in
each gcell (0.57 um) after global routing, the router's reserve of 25%
per layer and the supply straps included. Over a macro only M5 to M7
count, because the macro's own obstructions fill M1 to M4. The colours
are given in the table below the picture.

.. image:: ../doc/images/congestion.png

The table gives each colour and the share of the gcells outside the
macros that falls in it (for white, the count of gcells).

=========  ==============================  =======
Colour     Tracks used                     Gcells
=========  ==============================  =======
Dark blue  below 40%                       7.6%
Teal       40 to 55%                       50.1%
Green      55 to 70%                       29.0%
Yellow     70 to 85%                       10.4%
Orange     85 to 100%                      2.9%
Red        above 100%                      0.0%
White      one layer over its capacity     14
=========  ==============================  =======

The hot spot is the west face of the tile SRAMs and the east channel
between them. The six 10 um windows with the most use lie at core x 141
to 162 um and y 29 to 70 um (81 to 86% in use), and all 14 gcells over
capacity lie at x 150 to 156 um: ten on M6, three on M3 and one on M5.
The router itself reported the tightest area at (150.5, 38.8) to
(152.8, 41.0) um, 108% of what detailed routing can fill, on 0.5% of the
die. Detailed routing ended with no violation::

    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

In the floorplan
(*Torrevieja-CBF Specification*, section 8.1) this is the boundary between
the feedback unit, the tile SRAM pins and the east channel with the MAC
pins and report registers. On the frozen core (188.0 um wide) the tile
SRAMs start at core x 154.7 um, against 148.25 um in the first cut, so
the feedback unit (register median at x 148 um, y 49 um) sits right in
front of their pins. Weaker bands (70 to 85%) follow the pin edges of
Gram SRAMs 1, 2 and 3. The register file and lane region, named there as
the center of congestion, stays mostly at 55 to 70%.

The register medians in this paragraph and the next were read on the
layout of run final2, whose RTL differs only in the tile buffer and the
feedback unit. The placement also departs from the region plan. The registers of
rotation lane 0 lie at core x 2 to 64 um (median 50 um, y median 83 um),
west of Gram pair B and not south of the register file, while the
feedback CORDIC holds the place south of it (x 101 to 148 um, y 2 to
25 um). No fence holds either.

6. To go faster
===============

The clock has about 19 ps (router's parasitics) to 28 ps (sign-off) to
spare, 2 to 3%, and some 730 endpoints lie within 100 ps. Nearly all of
them are CORDIC stages, so the next steps are these:

1. Map the CORDIC add and subtract to a parallel-prefix form in synthesis.
   The lanes and the angle unit spend 23 to 31 cells a stage, of which the
   two rippling carries are the longest part.
2. Build the fallback of *Torrevieja-CBF Specification*, section 9, one
   iteration per stage, if the first step is not enough. Its cost is
   given there (step latency 40 to 52 cycles, 2 cycles left at K = 2).
3. Hang the register file's read-port registers on the same clock branch
   as the angle unit's phase registers, or retime the read-port register
   into the angle unit, for paths 1 to 3 and 8 to 10 (26 to 29 ps of skew
   on 26 to 31 cells).
4. Fence rotation lane 0 south of the register file as the floorplan
   plans it, and the feedback unit clear of the tile SRAM pins, to cool
   the hot spot of section 5. This moves no worst path, since their
   wires take under 10 ps.

Hold would not limit a faster clock, since its worst paths are scan
hops that do not depend on the period.

7. Not checked
==============

- The main contributor is a rule of the report script, not an analysis:
  ports, crossings and SRAMs are named first, then a wire over 40 ps, a
  net of 16 loads or more over 60 ps, or a skew over 20 ps (10 ps for
  hold), else the depth. The skew includes the derates of the clock
  paths that are not shared.
- Hold at SS and setup at FF were read as worst figures only (+22.4 ps
  and +246.5 ps), and mode ``shift`` was not reported.
- The OpenROAD timer on the router's SPEF and the capacitance comparison
  were one-off sessions, not part of the target.
- The congestion map is the global route's estimate. Track usage after
  detailed routing was not measured, and the 16 overflowing gcells were
  not traced to their nets.
- The placement of the units was read from the register names only,
  since synthesis is flat.

8. Release 1.2 layout
=====================

The same targets were run again on the layout of release 1.2 (RTL of
review findings R26 and R27, final DEF ``65129a84...56ee0728``, equal in
the record run release-1.2-record and the release run release-1.2) at the
pinned 4 threads. Sections 1 to 7 describe the release 1.0 layout. The
ten worst setup paths at SS on the router's SPEF are listed below in the
form of section 2.

===  =====  ==============================================  ===================================  =====  ====  ===================
No.  Slack  Start                                           End                                  Cells  Skew  Main contributor
     (ps)                                                                                               (ps)
===  =====  ==============================================  ===================================  =====  ====  ===================
1    +19.4  ``angle_unit.valid[10]``                        ``pivot[1].cordic.real_x[12]``       26     18    depth, 42 loads
2    +20.1  ``angle_unit.valid[10]``                        ``pivot[0].cordic.real_x[14]``       32     18    depth, 41 loads
3    +20.7  ``register_file.reads[5]...value[1]``           ``pivot[1].cordic.phase_y[15]``      28     31    clock skew
4    +21.0  ``angle_unit.valid[10]``                        ``pivot[0].cordic.real_y[12]``       26     8     depth
5    +21.1  ``angle_unit.valid[10]``                        ``pivot[1].cordic.real_y[12]``       28     20    depth
6    +21.8  ``register_file.reads[5]...value[1]``           ``pivot[1].cordic.phase_y[13]``      28     32    clock skew
7    +22.0  ``register_file.reads[2]...value[2]``           ``pivot[0].cordic.phase_x[13]``      29     35    clock skew
8    +22.6  ``register_file.reads[2]...value[0]``           ``pivot[0].cordic.phase_y[15]``      31     29    clock skew
9    +22.8  ``angle_unit.valid[10]``                        ``pivot[1].cordic.real_x[13]``       25     18    depth, 42 loads
10   +23.7  ``register_file.reads[2]...value[0]``           ``pivot[0].cordic.phase_y[14]``      30     29    clock skew
===  =====  ==============================================  ===================================  =====  ====  ===================

All ten end in the angle unit, as before. Five start at the stage-valid
register ``valid[10]``, which drives 41 or 42 loads across both pivots,
and five at a register-file read port, whose clock arrives 29 to 35 ps
earlier than the angle unit's. Cells take 867 to 894 ps and wires 4 to
11 ps. The sign-off's extraction gives +25.8 ps (OpenROAD on a fresh
extraction, +25.8 ps as well), and endpoints within 50 ps of failing
number 48 in lane 0, 26 in lane 1, 66 in the angle unit and 16 in the
feedback CORDIC. The worst hold at FF on the router's SPEF is +9.4 ps,
from ``scan_in[5]`` through two buffers to a scan input (+10.2 ps at
sign-off), and the other worst ones are scan hops and AHB inputs, as in
section 4.

The congestion map (``doc/images/congestion.png``) keeps the hot spot of
section 5, the west face of the tile SRAMs: the six busiest 10 um windows
lie at core x 141 to 162 um and y 49 to 80 um (81 to 88% in use). The
gcells outside the macros fall 6.8% below 40%, 48.7% at 40 to 55%, 28.1%
at 55 to 70%, 12.5% at 70 to 85% and 3.9% at 85 to 100%. 57 gcells are
over capacity on one layer (37 on M6), against 14 in release 1.0, and the
wire length grew from 391,692 um (release 1.1) to 428,743 um. Detailed
routing still ended with no violation.

What to try next on the worst path. The stage-valid register
``angle_unit.valid[10]`` fans out to both pivots' real vectoring and
starts half of the ten worst paths. Duplicating it once per pivot (two
registers, each with about 21 loads, kept apart in synthesis) takes its
buffer tree off those paths. The read-port paths want the register
file's read registers on the angle unit's clock branch, as section 6
proposes. The growth of the overflow on M6 was traced afterwards to its
nets (section 9).


9. Growth of wire and M6 overflow
=================================

The routed wire of every net (final DEF) and the nets whose global-route
guides cover each gcell over capacity (``5_1_grt.odb``) were measured on
the release 1.0 layout (commit d8c3f4a, rebuilt for this record at 4
threads; its final DEF equals the release's ``fd6bc4ed...abf2ad3e``), the
release 1.1 layout (commit 6390fcb) and the release 1.2 layout (commit
591ad1d). A net counts for the unit of its driver: a named register or
SRAM by its name, an unnamed cell by the named cells nearest to it, a
clock net by the registers it clocks. To tell an RTL cause from a
placement outcome, the RTL of release 1.1 was built three times more:
as it is (final DEF equal to release 1.1's), with only the Gram buffer
change of release 1.2, and with only the report stream change. The
figures come from ``flow/congestion_nets.tcl`` and
``scripts/wire_growth.py`` with the arguments of ``make congestion-nets
WIRE_BEFORE=DEF``, run on each of these layouts in its own build folder.

The added wire belongs almost all to one unit, the register file, as the
table of wire by driver unit shows (um, routed).

===========================  ===========  ===========  =======  ======  ======
Driver unit                  Release 1.1  Release 1.2  Change   M6 1.1  M6 1.2
===========================  ===========  ===========  =======  ======  ======
Register file, signal nets   50,463       82,295       +31,832  4,544   16,483
Register file, clock nets    3,913        7,513        +3,599   275     2,310
All other units and ports    337,316      338,935      +1,620   46,584  47,917
Total                        391,692      428,743      +37,051  51,403  66,710
===========================  ===========  ===========  =======  ======  ======

The register file was split by the placer across Gram SRAM pair A. In
release 1.2, 1,088 of its cells lie in the strip west of the pair (core
x 0 to 12.5 um, y 41 to 125 um), among them the ``halves[1]`` registers
of 32 of the 52 words (253 registers), against 17 cells in release 1.1.
The Gram unit, which held that strip in release 1.1 (3,457 cells), keeps
2,285 there. The rest of the register file stays east of the pair. So
399 register-file nets now have pins on both sides of the 33.4 um wide
pair, against 1 in release 1.1, and carry 30,683 um of wire, 13,825 um
of it on M6: over the SRAMs M1 to M4 are blocked, and M6 is the only
horizontal layer left. The nets that grew most are register-file value
bits (``slots[0].words[1].halves[1].value[9]``, 20 to 136 um). The pin
boxes of all nets grew by 29,402 um (7.8%), so the growth comes from the
placement and not from detours. The wire of SRAM pin nets fell by 827 um,
that of the Gram buffer by 1,213 um, and the report stream is unchanged
(+1 um).

The table gives the gcells over capacity by place and layer, and the
nets whose guides cross them in the last layout that has them.

===========  ================  ====================  =================  ===========================================
Place        Release 1.0       Release 1.1           Release 1.2        Nets crossing them
===========  ================  ====================  =================  ===========================================
Tile SRAMs   14 (M6 10, M3 3,  22 (M6 11, M3 6,      18 (M6 8, M3 6,    157 in release 1.2: 86 tile-buffer SRAM pin
             M5 1)             M7 4, M5 1)           M7 4)              nets, 42 feedback unit, 16 tile buffer
Gram pair A  0                 0                     39 (M6 29, M4 7,   151 in release 1.2, all passing through:
                                                     M2 3)              138 register file (16 of them clock)
Gram pairs   0                 8 (M6 4, M3 2, M5 1,  0                  76 in release 1.1: 54 register file
A to B                         M7 1)
Total        14                30                    57
===========  ================  ====================  =================  ===========================================

The tile SRAM gcells lie at the west face of the tile SRAMs and in the
gap between the two banks, those of Gram pair A at its west face, over
its east edge and along its north edge, and those of release 1.1 in the
channel between Gram pairs A and B.

So 39 of the 57 gcells, and 29 of the 37 on M6, lie at Gram pair A and
not at the tile SRAMs. The tile SRAM hot spot of sections 5 and 8 is
made by the tile buffer's SRAM pins and the feedback unit in front of
them; it grew from 14 to 22 gcells between releases 1.0 and 1.1 and did
not grow in release 1.2.

Cause. Neither RTL change touches the register file: the Gram buffer
gains 8 address registers and a third address choice per pair, the
report stream a select on its 2-bit count, and the synthesized netlist
grows by 226 cells (51,668 to 51,894). Built one at a time, the changes
give the layouts below.

===========================  ========  =========  ============  ======================
Layout                       Wire um   Gcells     At Gram       Register-file cells
                                       over cap.  pair A        west of Gram pair A
===========================  ========  =========  ============  ======================
Release 1.1 (rebuilt)        391,692   30         0             17
1.1 + Gram buffer change     403,596   24         0             2
1.1 + report stream change   399,707   34         0             1
Release 1.2 (both changes)   428,743   57         39            1,088
===========================  ========  =========  ============  ======================

Neither change alone splits the register file; only both together do.
The cause is a placement shift of the flat, unfenced design: small
netlist changes land whole units elsewhere. From release 1.0 to 1.1
rotation lane 1 left the strip west of pair A to the Gram unit, and with
the Gram buffer change alone the register file moved by 64 um (median of
its registers) without splitting. No net grew by its logic, and neither
a buffer tree nor macro pin access made the growth. The clock tree
followed the split: 317 register-file clock nets against 171, and 735
clock nets in all against 430.

For a floorplan at K = 3. The derivative cbf_k3 has a register file of
78 words instead of 52 (about 2,030 storage registers against 1,352, and
wider read selects) beside the rotation lanes in the centre. Release 1.2
shows the price of letting the placer cut that unit around a macro pair:
about 400 nets, 31,000 um of wire (7% of the design) and the M6 over the
pair full. With a register file half as large again and less free
room in the centre, nothing makes such a split less likely, and it would
cost more.
The K = 3 floorplan should therefore hold the register file in one piece
by a region beside the lanes, clear of the Gram SRAM pairs, as section 6
proposes for lane 0 and the feedback unit, and run ``make
congestion-nets`` on its global route. Its margins for wire and overflow
should cover the spread seen here between nearly equal netlists: 391,692
to 428,743 um and 24 to 57 gcells over capacity.

The derivative was then built with this in view (run record "Derivative
cbf_k3"). A region for the register file's cells between Gram pair B and
the feedback unit was tried first. The placer kept every other cell out
of it as from a fence: the centre fell to 14.5% at the placement and the
west rose to 92.2%, so the region was dropped. The derivative's first
placement has none of its 2,173 register-file cells west of Gram pair B,
against 1,005 of 1,496 in release 1.2 at the same stage, and its routed
layout has 426,592 um of wire and 25 gcells over capacity, none at Gram
pair A (``make CONFIG=cbf_k3 congestion-nets``). Since nothing in the
placer holds it there, the floorplan check of the derivative fails when
more than 1% of the register file's cells lie west of Gram pair B, and
was seen to fail on a placement with every 40th of them moved west
(``make CONFIG=cbf_k3 check-floorplan-centre-test``). The check only
notes the figure for cbf, whose released layout keeps its split.

Not checked: why the placer moved the Gram unit south and the register
file west with
both changes and not with one was not traced through its iterations;
each netlist was placed once, and no other seed or setting was tried.
The two builds with one change each were not simulated or signed off;
they serve only as placement experiments.
Units of unnamed cells are inferred from their neighbours (54 cells of
release 1.2 got none). The gcell counts are the global route's; track
use after detailed routing, which ended with no violation, was not
measured. The timing cost of the longer register-file nets was not
separated from the worst paths of section 8.

10. Layout of cbf_k3
====================

The targets ``make CONFIG=cbf_k3 worst-paths images`` were run on the
first layout of the derivative (run k3-first, final DEF ``5ded871c...``,
which the frozen outline rebuilds). The ten worst setup paths at SS on
the router's SPEF are listed below in the form of section 2.

===  =====  ==============================================  ===================================  =====  ====  ===================
No.  Slack  Start                                           End                                  Cells  Skew  Main contributor
     (ps)                                                                                               (ps)
===  =====  ==============================================  ===================================  =====  ====  ===================
1    +36.6  ``lanes[1]...w_real[9][5]``                     ``lanes[1]...w_real[10][15]``        25     17    depth
2    +53.0  ``gram_unit.operand_b[2][0][7]``                ``g_lane[2]...first_high[16]``       27     23    clock skew
3    +55.5  ``lanes[0]...u_imaginary[8][0]``                ``lanes[0]...w_imaginary[9][15]``    26     26    clock skew
4    +56.6  ``gram_unit.operand_b[3][0][2]``                ``g_lane[3]...first_low[16]``        19     7     18 loads, 86 ps
5    +56.6  ``lanes[1]...w_real[9][5]``                     ``lanes[1]...w_real[10][14]``        23     17    depth
6    +57.2  ``feedback_unit.u_cordic.y[113]``               ``u_cordic.out_y[14]``               29     14    depth
7    +57.8  ``gram_unit.operand_b[3][0][2]``                ``g_lane[3]...first_low[17]``        19     7     18 loads, 86 ps
8    +58.8  ``gram_unit.operand_b[3][1][7]``                ``g_lane[3]...second_high[16]``      22     13    depth
9    +63.9  ``gram_unit.operand_b[0][0][7]``                ``g_lane[0]...first_high[16]``       24     7     depth
10   +68.1  ``register_file.reads[2]...value[3]``           ``pivot[0].cordic.phase_x[13]``      29     27    clock skew
===  =====  ==============================================  ===================================  =====  ====  ===================

The worst path lies inside rotation lane 1, one CORDIC stage of two
iterations of its real rotation, 25 cells of which 3 are buffers, 832 ps
of cells and 3 ps of wire. It is 16 ps worse than the next one. The
angle unit's paths of release 1.2 have moved to +68 ps and beyond. The
sign-off's extraction gives +41.2 ps, and OpenROAD on a fresh extraction
+41.2 ps as well. Only one endpoint is within 50 ps of failing, in lane
1; 40 in lane 1, 36 in lane 0, 27 in the angle unit and 14 in the
feedback CORDIC are within 100 ps. The worst hold at FF is +10.2 ps, from
``ahb_hwdata`` inputs to the configuration registers, which take no
input delay in the hold check.

The congestion map (``doc/images/cbf_k3/congestion.png``) has its
busiest 10 um windows at the west face of the tile SRAMs (core x 152 to
162 um, 81 to 83% in use) and one in the centre (x 111 to 121 um, 80%).
The gcells outside the macros fall 8.0% below 40%, 46.3% at 40 to 55%,
29.5% at 55 to 70%, 13.3% at 70 to 85% and 2.9% at 85 to 100%. 25 gcells
are over capacity on one layer (9 on M6), all at the tile SRAMs but two
at the west face of Gram SRAM 2, and the wire length is 426,592 um.

What to try next on the worst path. Lane 1's stage is a carry chain no
deeper than lane 0's (whose worst is 26 cells and 819 ps of cells at
+55.5 ps), but its 25 cells take 832 ps. Lane 1 sits under Gram pair A
(finding R30), and why its cells are slower there was not traced. A
carry-select or
parallel-prefix form of the CORDIC add and subtract in synthesis
(section 6, item 1) shortens every such stage. The Gram unit's operand
registers drive 14 to 18 loads each and would take a copy per lane.


11. Release 2.1, gated layouts
==============================

``make worst-paths images`` and ``make CONFIG=cbf_k3 worst-paths images``
were run on the gated layouts of release 2.1 (runs power-cbf-1 and
power-k3-1, whose final DEFs the record runs rebuild). The five worst
setup paths at SS on a fresh extraction are listed below, in ps.

========  =====  ==================================================  =====  ===========
Layout    Slack  Start and end                                       Cells  Contributor
========  =====  ==================================================  =====  ===========
cbf       +25.4  lane 1 ``u_real[9][5]`` to ``u_real[10][15]``       25     skew 32 ps
cbf       +25.9  lane 1 ``w_imaginary[10][6]`` to ``[11][15]``       26     depth
cbf       +26.9  lane 1 ``w_imaginary[10][6]`` to ``[11][14]``       26     depth
cbf       +26.9  lane 0 ``rotation[9][0]`` to ``u_real[10][15]``     28     depth
cbf       +27.2  lane 0 ``raw_first[1][0]`` to ``u_real[2][13]``     25     skew 28 ps
cbf_k3    +20.4  lane 1 ``u_imaginary[13][3]`` to ``out_first[17]``  27     depth
cbf_k3    +22.4  Gram unit ``product_phase[0]`` to lane 1 ``term``   27     depth
cbf_k3    +23.2  Gram lane 0 ``second_low[0]`` to ``term[23]``       29     skew 29 ps
cbf_k3    +23.8  Gram lane 0 ``second_low[0]`` to ``term[24]``       30     skew 29 ps
cbf_k3    +24.0  Gram lane 1 ``running[3][3]`` to ``trace[26]``      24     skew 25 ps
========  =====  ==================================================  =====  ===========

In ``cbf`` the worst setup is +25.4 ps against +25.8 ps in release 2.0,
still in the rotation lanes' CORDIC stages. In ``cbf_k3`` it fell from
+41.2 to +20.4 ps. The pins now stand where release 2.0 put them, which
cost 17 ps when tried on the first layout (section 10), and the Gram
unit's paths now come within 24 ps, three of them with 25 to 29 ps of
clock skew against them, where the accumulators and trace sit behind
their new gates. The worst hold at FF is +9.9 ps in ``cbf`` and +10.1 ps in
``cbf_k3``, both from AHB inputs to the register block, which take no
input delay in the hold check.

The congestion maps show 17 gcell layers over capacity in ``cbf`` (8 on
M6), against 57 in release 1.2, and 31 in ``cbf_k3`` (17 on M6), all at
the west faces of the tile SRAMs and of Gram SRAM 2.

What to try next. On the lane paths, the carry-select or parallel-prefix
form of the CORDIC add and subtract of section 6 still applies. On the
Gram unit's paths in ``cbf_k3``, the skew comes from the gated
accumulators: a useful-skew target of 20 to 30 ps on the product and term
registers (``insert_buffer -load_pins`` after the tree) would give it
back, if the paths out of those registers can spare it, which was not
measured.
