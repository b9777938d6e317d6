.. ----------------------------------------------------------------
.. worst_paths.rst  Worst paths and congestion of the routed design
.. ----------------------------------------------------------------

=========================================
Run record: worst paths and congestion
=========================================

1. How it was made
==================

The routed layout of the signed-off design (the RTL of run final2) was
built from commit b7ba389 at the pinned 4 threads and reported without a
change to the flow. ``make worst-paths`` times stage ``6_final`` in mode
``func`` with clocks propagated, one corner a session: setup at SS and
hold at FF on the router's SPEF, then setup at SS once more on parasitics
that OpenROAD extracts afresh from the routed wires with the platform's
rules. ``make images`` draws ``doc/images/congestion.png`` from the
global route of stage ``5_1_grt``. The tables, logs and the gcell data
are written to ``build/flow/worst_paths`` and ``build/flow/images``.

Both targets were run on a copy of that build folder with 2 threads. The
copy's content hashes name the folder it was built in, so the stage DEFs
were passed to make as old files (``-o``) to keep the flow from running
again. The placed and routed pictures were not redrawn.

2. Setup at SS
==============

The ten worst setup paths at SS are listed below, each with its own
endpoint. Names drop the register suffix of synthesis and the common
prefix of the unit. Cells count every cell between the launching and the
capturing register, buffers and inverters included. Skew is the clock
arrival difference that the check pays after the common path credit.

===  =====  =================  ====================================  =================================  =====  ====  =====================
No.  Slack  Unit               Start                                 End                                Cells  Skew  Main contributor
     (ps)                                                                                                      (ps)
===  =====  =================  ====================================  =================================  =====  ====  =====================
1    +13.6  ``lanes[1]``       ``lane_unit.w_imaginary[3][0]``       ``lane_unit.w_real[4][15]``        28     9     logic depth
2    +18.3  ``lanes[1]``       ``lane_unit.w_imaginary[4][7]``       ``lane_unit.w_imaginary[5][15]``   24     12    logic depth
3    +20.2  ``register_file``  ``reads[5].used.halves[1].value[2]``  ``pivot[1].cordic.phase_y[10]``    31     14    logic depth
            to ``angle_unit``
4    +20.4  ``angle_unit``     ``valid[13]``                         ``pivot[0].cordic.real_x[15]``     28     19    logic depth, 33 loads
5    +20.4  ``angle_unit``     ``valid[9]``                          ``pivot[0].cordic.real_y[13]``     26     20    logic depth, 34 loads
6    +20.9  ``lanes[0]``       ``lane_unit.u_imaginary[12][11]``     ``lane_unit.u_imaginary[13][11]``  27     7     logic depth
7    +21.1  ``lanes[0]``       ``lane_unit.raw_first[1][1]``         ``lane_unit.u_real[2][15]``        23     30    clock skew
8    +21.2  ``lanes[0]``       ``lane_unit.raw_first[1][1]``         ``lane_unit.u_real[2][14]``        23     30    clock skew
9    +21.2  ``angle_unit``     ``pivot[1].cordic.real_x[0]``         ``pivot[1].cordic.scaled[14]``     28     10    logic depth
10   +21.3  ``lanes[1]``       ``lane_unit.w_real[4][6]``            ``lane_unit.w_real[5][15]``        24     12    logic depth
===  =====  =================  ====================================  =================================  =====  ====  =====================

All ten lie in the CORDIC stages of the rotation lanes and the angle
unit, which do two iterations per stage. Their cells take 820 to 890 ps
of the 1,041 ps period and their wires 3 to 8 ps, so no path is made by
a long wire. The carries of each iteration ripple through ``FAx1`` cells,
as in the worst path::

     1   25.9  399.5 ^ _076561_/CON (FAx1_ASAP7_75t_L)
     2   29.1  458.1 v _076799_/CON (FAx1_ASAP7_75t_L)
     1   36.5  568.5 ^ _084212_/CON (FAx1_ASAP7_75t_L)
     1   40.4  609.0 v _084213_/CON (FAx1_ASAP7_75t_L)
     2   64.6  673.6 ^ _084331_/SN (FAx1_ASAP7_75t_L)

Paths 4 and 5 start at a valid bit of the angle unit that drives 33 and
34 loads. Paths 7 and 8 launch 30 ps late against their capture.

The endpoints close to failing are counted below by unit.

============================  ===========  ============
Unit                          Below 50 ps  Below 100 ps
============================  ===========  ============
``u_engine.lanes[0]``         58           192
``u_engine.lanes[1]``         58           161
``u_engine.angle_unit``       73           116
``u_feedback_unit.u_cordic``  35           107
``u_report_stream``           1            46
``u_gram_unit`` and lanes     26           104
============================  ===========  ============

3. Comparison with sign-off
===========================

The setup figure here is 9.2 ps below the sign-off figure of run final2,
on the same endpoint. The table gives the worst setup slack at SS of
each way of timing the same layout.

========================================================  ============  ======================
Parasitics and timer                                      Worst slack   Source
========================================================  ============  ======================
Router's SPEF (``6_final.spef``), the router's timer      +13.6 ps      ``make worst-paths``
Router's SPEF, OpenROAD's timer                           +14.0 ps      one session, by hand
Extracted afresh by OpenROAD, OpenROAD's timer            +22.8 ps      ``make worst-paths``
Sign-off, run final2                                      +22.8 ps      README results table
========================================================  ============  ======================

The timers differ by 0.4 ps, so the gap is in the extraction. Over the
60,762 nets that both SPEF files hold, the router's carries 9.1% more
wire capacitance (66.9 against 61.3 pF), and on six nets of the worst path
12 to 38% more. The router's SPEF is therefore the pessimistic one, and
the own checks that read it (register file slack) err on the safe side.
With the fresh extraction the order of the list changes below the first
path, which still ends on ``w_real[4][15]`` of lane 1. The feedback
CORDIC enters at +26.5 ps (``u_cordic.out_x[14]``).

4. Hold at FF
=============

The ten worst hold paths at FF are listed below. Hold was repaired to a
margin of 10 ps, and the worst figure, +9.6 ps, is within 0.1 ps of the
sign-off figure of +9.5 ps.

===  =====  ===============  ==================================  ====================================  =====  ====  =======================
No.  Slack  Unit             Start                               End                                   Cells  Skew  Main contributor
     (ps)                                                                                                     (ps)
===  =====  ===============  ==================================  ====================================  =====  ====  =======================
1    +9.6   ``u_gram_unit``  ``g_lane[2].u_lane.second_low[0]``  ``beat_data[1]/SI``                   0      1     scan hop
2    +10.1  ``lanes[1]``     ``lane_unit.u_real[9][5]``          ``lane_unit.u_real[9][6]/SI``         0      2     scan hop
3    +10.1  ``lanes[1]``     ``lane_unit.u_imaginary[11][15]``   ``lane_unit.u_imaginary[11][12]/SI``  0      4     scan hop
4    +10.3  ``lanes[0]``     ``lane_unit.w_real[1][2]``          ``lane_unit.w_real[1][3]/SI``         0      0     scan hop
5    +10.3  ``angle_unit``   ``pivot[1].cordic.phase_y[12]``     ``pivot[1].cordic.phase_y[11]/SI``    0      1     scan hop
6    +10.4  ``lanes[1]``     ``lane_unit.u_real[7][0]``          ``lane_unit.w_real[7][6]/SI``         0      0     scan hop
7    +10.5  ``angle_unit``   ``pivot[1].cordic.phase_x[2]``      ``pivot[1].cordic.phase_x[3]/SI``     0      5     scan hop
8    +10.5  ``u_ahb_regs``   port ``ahb_haddr[11]``              ``access_address[9]``                 2      -     port, min input delay 0
9    +10.5  ``u_ahb_regs``   port ``ahb_hwdata[20]``             ``config_offset[4]``                  2      -     port, min input delay 0
10   +10.5  ``u_gram_unit``  ``product_phase[0]``                ``product_phase[1]/SI``               0      0     scan hop
===  =====  ===============  ==================================  ====================================  =====  ====  =======================

Eight of the ten are scan hops, timed in ``func`` because ``scan_en`` is an
input with a budget there and not held by case analysis. They have no
cell and almost no skew: the flop's own clock to output at FF covers the
hold time with 10 ps to spare.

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
Dark blue  below 40%                       7.9%
Teal       40 to 55%                       49.4%
Green      55 to 70%                       30.5%
Yellow     70 to 85%                       9.3%
Orange     85 to 100%                      2.9%
Red        above 100%                      0.0%
White      one layer over its capacity     16
=========  ==============================  =======

The hot spot is the west face of the tile SRAMs and the east channel
between them. The six 10 um windows with the most use lie at core x 141
to 162 um and y 29 to 80 um (78 to 84% in use), and all 16 gcells over
capacity lie at x 148 to 160 um: nine on M6, four on M3, two on M7 and one
on M5. The router itself reported the tightest area at (150.5, 46.7) to
(152.8, 49.0) um, 106% of what detailed routing can fill, on 0.6% of the
die. Detailed routing ended with no violation::

    [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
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

The placement also departs from the region plan. The registers of
rotation lane 0 lie at core x 2 to 64 um (median 50 um, y median 83 um),
west of Gram pair B and not south of the register file, while the
feedback CORDIC holds the place south of it (x 101 to 148 um, y 2 to
25 um). No fence holds either.

6. To go faster
===============

The clock has about 14 ps (router's parasitics) to 23 ps (sign-off) to
spare, 1 to 2%, and some 730 endpoints lie within 100 ps. Nearly all of
them are CORDIC stages, so the next steps are these:

1. Map the CORDIC add and subtract to a parallel-prefix form in synthesis.
   The lanes and the angle unit spend 23 to 31 cells a stage, of which the
   two rippling carries are the longest part.
2. Build the fallback of *Torrevieja-CBF Specification*, section 9, one
   iteration per stage, if the first step is not enough. Its cost is
   given there (step latency 40 to 52 cycles, 2 cycles left at K = 2).
3. Copy ``angle_unit.valid`` for each pivot CORDIC, to take the 33 and 34
   loads off paths 4 and 5, and retime the read port register of the
   register file into the angle unit for path 3 (31 cells).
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
- Hold at SS and setup at FF were read as worst figures only (+21.4 ps
  and +227.0 ps), and mode ``shift`` was not reported.
- The OpenROAD timer on the router's SPEF and the capacitance comparison
  were one-off sessions, not part of the target.
- The congestion map is the global route's estimate. Track usage after
  detailed routing was not measured, and the 16 overflowing gcells were
  not traced to their nets.
- The placement of the units was read from the register names only,
  since synthesis is flat.
