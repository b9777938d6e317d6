.. ----------------------------------------------------------------
.. handoff_views.rst  Hand-off views held to the flat timing
.. ----------------------------------------------------------------

===========================
Run record: hand-off views
===========================

1. Runs
=======

Run handoff1 built every hand-off view with ``make handoff-views`` and
compared the timing models with the flat timing with ``make
handoff-compare``. It read the routed and filled database of the layout
built at commit b7ba389 with the pinned 4 threads, whose sign-off slack
(``--only slack``: setup +22.8 ps at SS, hold +9.5 ps at FF) equals that
of run final2. The views took 45 s with 3 threads and the comparison 9 s.

The package step (``make handoff``) first refused the report of a
``--only slack`` run, as it must::

    handoff: FAIL verdict is PARTIAL, not PASS
    handoff: FAIL build/flow/results/asap7/cbf/base/6_final.gds is not among the judged inputs

It also refused a missing report (``handoff: FAIL no sign-off report at
...``). ``make handoff-test`` repeats both refusals, a report whose DEF
sum differs, and an abstract with the ``irq`` pin removed, which the LEF
check rejects (``check_lef: FAIL every port has a pin (missing: irq)``).

A whole sign-off run on the same layout (run handoff1-signoff) then ended
SIGNOFF PASS. It was not planned. ``make -n signoff`` was meant to print
the recipe, but make runs a recipe line that holds ``$(MAKE)`` even under
``-n``, and the line that starts the sign-off holds one. It ran 37
minutes with 4 cores and without the ``[[rebuilt]]`` entries, so that
check was N/A. Its figures equal those of run final2 (setup +22.8 ps, hold
+9.5 ps, drop 2.37% on VSS and 1.91% on VDD). ``make handoff`` then passed
on its report and wrote the package::

    handoff: sign-off PASS on build/flow/def/6_final.def, build/flow/results/asap7/cbf/base/6_final.gds
    handoff: 18 files in build/handoff/MANIFEST
    signoff  SIGNOFF PASS cbf (signoff 1.6d, build/signoff/cbf.full/report.json)

The tree was dirty (the hand-off files were not committed), which the
manifest states.

Run release-1.0 then rebuilt the views from the release layout (commit
d8c3f4a, final DEF ``fd6bc4ed...abf2ad3e``) before its sign-off run, whose
``rebuilt`` check proved them equal to the committed ones, and ``make
handoff`` packaged them on its SIGNOFF PASS report with a clean tree
(run record "Release 1.0"). The figures of section 2 are of run
handoff1, on the previous layout.

The trial run on the 1.0 RTL (``handoff-trial`` in ``runs/runs.csv``)
rebuilt the views after the changes of sections 3 to 5, from an empty
``build/`` at commit 6d1c202 with the changes not committed, at 4
threads (``TOOL_THREADS=4``, ``SIGNOFF_CORES=4``). It ran ``make
handoff-views``, ``handoff-compare``, ``handoff-test``,
``equivalence-final``, ``equivalence-report-test`` and ``views`` in that
order, and every one passed. The flow gave the final DEF of release 1.0
(``fd6bc4ed...abf2ad3e``). The views, the sign-off's extraction among
them, took 8 min 13 s from the empty folder and the comparison 9 min 12
s. An earlier pass of the same sequence from an empty folder, before the
last edits to the scripts' output, gave the same DEF, SPEF, models and
tables. No whole sign-off run was made, so ``make handoff`` was not run,
and the figures of sections 3 to 8 are those of this run unless a
section names another. The RTL is about to change, so these are trial
figures of the mechanism.

2. Model generation
===================

The first models differed from the flat timing in three ways, and each
was traced as follows.

The setup and hold requirements were lower than the flat ones by exactly
30 ps and 8 ps. That is the clock uncertainty of the constraints, which
the model does not carry. The top level applies its own uncertainty to
its clocks, so the flat figures are now read with the uncertainty set to
0, and the models are unchanged.

The clock-to-output arcs were 5% short (late) and 5% long (early), while
the checks matched to 0.1 ps. The model writer leaves the derates off the
output arcs only. ``flow/handoff_timing.tcl`` now scales the delay tables
of every clock-to-output arc by the late derate of the constraints (1.05)
and those of the early arcs (``sdf_cond``) by the early derate (0.95).
The transition tables are left as written. Before and after, at SS:

==============  ======================  =========  =================  ================
Bus             Figure                  Flat (ps)  Model before (ps)  Model after (ps)
==============  ======================  =========  =================  ================
s_axis_tready   clock to output, max    553.2      527.5              553.9
scan_out (clk)  clock to output, max    561.1      535.0              561.7
m_axis_tdata    clock to output, min    297.4      313.0              297.4
==============  ======================  =========  =================  ================

``scan_out`` first looked 49 ps short. Its pin carries 17.7 fF of its own
in the model, the long wire to the south edge, and the arcs are indexed
by the whole load on the pin. The comparison now looks the tables up at
that capacitance plus the 5 fF load of the constraints.

Five arcs stand in the models with no flat counterpart. They cross
between the clocks or start at ``rst_n``, which the constraints bound by
``set_max_delay -ignore_clock_latency`` alone (``rst_n`` setup to clk,
``hresetn`` setup and hold to clk, ``scan_en`` setup and hold to hclk).
The model writer drops exceptions with ``-to`` or ``-through``
(its warning says the model may be too tight) and writes these paths as
plain checks. The top level must give them a false path or its own bound.

3. One extraction
=================

Release 1.0 characterized the models on the router's SPEF and handed
off the sign-off's, and the router puts about 9% more capacitance on
the nets. Against the sign-off's extraction the release models were up
to 4.8 ps optimistic on the ``test_mode`` hold requirement at SS (run
handoff1).

``make handoff-views`` now starts with a run of the sign-off command on
the DEF that it will judge, ``--only parasitics,slack --out
build/handoff/signoff-parasitics``. That run leaves the SPEF of each
corner in ``parasitics/`` and its timing of each mode and corner in
``timing/``. The models, the stand-alone SDC files and the flat figures
are all read on that SPEF, and ``make handoff`` copies the same files
into ``spef/``. The gate of ``make handoff`` also requires that the
whole sign-off run extracted the same parasitics, with every line of its
SPEF equal but the date. In the trial run the run printed::

    PASS  parasitics   3 of 3 items passed, 305 s
    PASS  slack        36 of 36 items passed, 306 s
    handoff: sign-off extraction of build/flow/def/6_final.def at SS TT FF in build/handoff/signoff-parasitics

Its slack equals that of release 1.0 (setup +28.0 ps at SS, hold +9.9
ps at FF). Three such runs on the same DEF, within an hour and a half,
wrote SPEF files equal but for the date line (SHA-256 of the rest
``1fbf1f68...bcc1aade`` at every corner).

``make handoff-test`` now also requires the gate to refuse a whole run
whose SS extraction has one capacitance doubled, and to pass the same
copy unchanged but for its date line. It refuses an extraction of the
views that is of another DEF, or whose extraction check failed.

4. Timer of the router against the sign-off's
=============================================

With the SPEF shared, the flat timing of the router still differed from
the sign-off's. A first version of the comparison set the router's slack
at each endpoint, with the signed-off constraints, against the slack
that the sign-off run lists. At SS 3,892 of 62,293 endpoints differed by
more than 5 ps, the worst by 79.5 ps::

    SS: slack at 62293 endpoints against the sign-off's, worst difference +79.531 ps (max u_feedback_unit.u_cordic.x[31]$_DFF_P_/D), 3892 over 5.0 ps, 0 not timed flat

In a session of its own on the same SPEF, libraries and constraints,
OpenROAD, which the sign-off runs, gave 261.8 ps on that path and the
router 182.3 ps. The stages of the carry chain (``AO21x1``, 1.5 fF) read
about 40 ps in the router against 31 ps. By default the router times the
inputs of a gate that carry one signal as switching together, which the
sign-off does not. With that setting off (``tools/handoff_timer.tcl``,
read by every session of the views) the router gave 261.8 ps on that
path, and every endpoint but the outputs came within 1 ps of the
sign-off.

The outputs kept a fixed offset, 23.1 ps of slack at the outputs of
``clk`` and 3.5 ps at those of ``hclk``, more at sign-off than in the
router. The arrival at the output was the same in both (469.3 ps at
``m_axis_tvalid``, SS). The router reads the output delay against the
early arrival at its ``-reference_pin`` with reconvergence credit, and
OpenROAD against the late arrival. The models carry no output delay, so
the difference does not reach them, but the router's slack cannot stand
for the sign-off's. ``make handoff-compare`` therefore reads the flat
port figures a second time in OpenROAD, on the judged DEF and the same
SPEF, and it fails unless OpenROAD's slack at every endpoint lies within
0.5 ps of the sign-off's list. In the trial run it lay within 0.001 ps
at all 62,293 endpoints of every corner. Given a copy of OpenROAD's list
with one slack raised by 1 ps and another line removed, the comparison
failed as it must::

    SS: the sign-off's timer against the sign-off at 62292 endpoints, worst difference -1.000 ps (max u_config_crossing.acknowledge_sync.sync_stage1$_SDFF_PP0_/SE), 1 over 0.5 ps, 1 not timed, 0 not in the sign-off

The stages of the flow keep the router's defaults. Against the sign-off
they read internal paths up to 80 ps late and never more than 0.7 ps
early, and the slack at the outputs of ``clk`` 23.1 ps low, so they err
on the safe side, and they were left as they are.

The table gives the largest difference of the models from OpenROAD's
port figures over the 48 bus figures of each corner, on the trial
database. A requirement or a late output that is too high is
pessimistic, and so is an early output that is too low.

=========================  ===========  =======  =======  =======  ===============================
Models                     Side         SS (ps)  TT (ps)  FF (ps)  Figure at SS
=========================  ===========  =======  =======  =======  ===============================
Release 1.0, router's RC   pessimistic  16.7     11.8     8.5      ``s_axis_tvalid`` hold
Release 1.0, router's RC   optimistic   5.2      3.0      2.5      ``m_axis_tlast`` early output
Sign-off's RC, joint       pessimistic  18.1     13.3     10.0     ``s_axis_tvalid`` hold
Sign-off's RC, joint       optimistic   0.1      0.1      0.1      ``m_axis_tlast`` early output
Trial run                  pessimistic  0.9      0.5      0.3      ``scan_out`` (clk) late output
Trial run                  optimistic   0.1      0.1      0.1      ``m_axis_tlast`` early output
=========================  ===========  =======  =======  =======  ===============================

"Joint" are models on the sign-off's extraction with the inputs timed as
switching together, before the setting of this section. The optimistic
figures of release 1.0 at TT and FF are the ``m_axis_tready`` hold
requirement. The comparison fails on the release models, with 7 of the
48 bus figures at SS more than 5 ps off. The joint models were
pessimistic by more than 5 ps on three figures at SS (``s_axis_tvalid``
hold, ``ahb_hwdata`` setup and ``hresetn`` hold on hclk).

The reference pins of the stand-alone SDC files come from the router's
session. At every corner the router picks another register near the
mean arrival of ``clk`` than the sign-off, and the late arrivals of the
two differ by 0.3 ps at SS, 1.0 ps at TT and 0.7 ps at FF. For ``hclk``
the pins are the same.

5. Area
=======

The model writer gives the placed cell area without fill (17,170.4 um2).
A top level counts a hard block by its Liberty area, so
``flow/handoff_timing.tcl`` now writes the footprint, read from the die
of the database, into each model::

    handoff: SS area 24876.367 um2, the footprint of 192.348 x 129.330 um (placed cells 17170.442 um2)

The timing models of the trial run had ``area : 24876.367`` at all three
corners, and ``make views`` copied them into ``views/``. The LEF came
out unchanged.

6. Comparison
=============

Each table gives, per bus, the worst figure of its bits. A setup or hold
figure is the requirement at the block's input against the edge at its
clock port, an output figure the delay from that edge. The flat figures
are those of the same database, SPEF and constraints (without
``set_driving_cell``), with ideal edges at the ports and 5 fF on each
output, read in the router's session that wrote the model. The sign-off
figures are the same figures read in OpenROAD (section 4). A difference
above 5 ps is marked by the script and fails it, and none is left.

The comparison at SS in the trial run follows.

=============  =====  ====================  =========  ==========  =================  =============  =====================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Model - flat (ps)  Sign-off (ps)  Model - sign-off (ps)
=============  =====  ====================  =========  ==========  =================  =============  =====================
hresetn        clk    setup                 crossing   3.3                            crossing
m_axis_tready  clk    setup                 175.2      175.2       +0.0               175.2          +0.1
rst_n          clk    setup                 crossing   -117.5                         crossing
s_axis_tdata   clk    setup                 25.4       25.4        +0.0               25.4           +0.0
s_axis_tlast   clk    setup                 -21.1      -21.1       +0.0               -21.2          +0.0
s_axis_tvalid  clk    setup                 245.1      245.1       +0.0               245.2          -0.1
scan_en        clk    setup                 225.9      225.9       +0.0               226.0          -0.1
scan_in        clk    setup                 12.2       12.2        +0.0               12.2           -0.0
test_mode      clk    setup                 129.5      129.5       +0.0               129.5          -0.0
ahb_haddr      hclk   setup                 69.6       69.6        +0.0               69.6           +0.0
ahb_hready     hclk   setup                 182.1      182.1       +0.0               182.1          +0.0
ahb_hsel       hclk   setup                 186.8      186.8       +0.0               186.8          +0.0
ahb_hsize      hclk   setup                 80.9       81.7        +0.8               80.9           +0.8
ahb_htrans     hclk   setup                 183.3      183.3       +0.0               183.3          +0.0
ahb_hwdata     hclk   setup                 117.0      117.0       +0.0               117.0          +0.0
ahb_hwrite     hclk   setup                 57.9       57.9        +0.0               57.9           +0.0
hresetn        hclk   setup                 329.1      329.1       +0.0               329.1          +0.0
scan_en        hclk   setup                 crossing   187.4                          crossing
scan_in        hclk   setup                 36.6       36.6        +0.0               36.6           +0.0
hresetn        clk    hold                  crossing   117.9                          crossing
m_axis_tready  clk    hold                  88.4       88.4        +0.0               88.4           +0.0
s_axis_tdata   clk    hold                  81.2       81.2        +0.0               81.3           -0.0
s_axis_tlast   clk    hold                  103.8      103.8       +0.0               103.9          -0.0
s_axis_tvalid  clk    hold                  70.7       70.7        +0.0               70.7           -0.0
scan_en        clk    hold                  96.0       96.0        +0.0               95.9           +0.1
scan_in        clk    hold                  111.7      111.7       +0.0               111.7          -0.0
test_mode      clk    hold                  68.5       68.5        +0.0               68.5           +0.0
ahb_haddr      hclk   hold                  0.8        0.8         +0.0               0.8            +0.0
ahb_hready     hclk   hold                  -20.7      -20.7       +0.0               -20.7          +0.0
ahb_hsel       hclk   hold                  -24.8      -24.8       +0.0               -24.8          +0.0
ahb_hsize      hclk   hold                  -6.5       -6.5        +0.0               -6.5           +0.0
ahb_htrans     hclk   hold                  -23.1      -23.1       +0.0               -23.1          +0.0
ahb_hwdata     hclk   hold                  0.6        0.6         +0.0               0.6            +0.0
ahb_hwrite     hclk   hold                  0.6        0.6         +0.0               0.6            +0.0
hresetn        hclk   hold                  -22.2      -22.2       +0.0               -22.2          +0.0
scan_en        hclk   hold                  crossing   -59.0                          crossing
scan_in        hclk   hold                  10.4       10.4        +0.0               10.3           +0.0
m_axis_tdata   clk    clock to output, max  377.4      377.7       +0.3               377.4          +0.3
m_axis_tlast   clk    clock to output, max  397.5      397.7       +0.2               397.4          +0.3
m_axis_tvalid  clk    clock to output, max  443.3      443.6       +0.3               443.3          +0.3
s_axis_tready  clk    clock to output, max  474.3      474.6       +0.3               474.5          +0.1
scan_out       clk    clock to output, max  523.1      523.9       +0.9               523.0          +0.9
ahb_hrdata     hclk   clock to output, max  439.4      439.6       +0.2               439.4          +0.2
irq            hclk   clock to output, max  197.2      197.5       +0.3               197.2          +0.3
scan_out       hclk   clock to output, max  339.3      339.6       +0.4               339.3          +0.3
m_axis_tdata   clk    clock to output, min  286.8      286.8       -0.0               286.7          +0.0
m_axis_tlast   clk    clock to output, min  339.5      339.5       +0.0               339.4          +0.1
m_axis_tvalid  clk    clock to output, min  316.6      316.6       -0.0               316.6          +0.0
s_axis_tready  clk    clock to output, min  345.8      345.5       -0.3               345.8          -0.3
scan_out       clk    clock to output, min  334.2      334.0       -0.2               334.1          -0.2
ahb_hrdata     hclk   clock to output, min  203.5      203.4       -0.1               203.5          -0.1
irq            hclk   clock to output, min  166.0      165.9       -0.1               166.0          -0.1
scan_out       hclk   clock to output, min  285.1      285.0       -0.1               285.0          -0.1
=============  =====  ====================  =========  ==========  =================  =============  =====================

The comparison at TT in the trial run follows.

=============  =====  ====================  =========  ==========  =================  =============  =====================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Model - flat (ps)  Sign-off (ps)  Model - sign-off (ps)
=============  =====  ====================  =========  ==========  =================  =============  =====================
hresetn        clk    setup                 crossing   -19.0                          crossing
m_axis_tready  clk    setup                 102.2      102.2       +0.0               102.2          +0.0
rst_n          clk    setup                 crossing   -95.8                          crossing
s_axis_tdata   clk    setup                 -4.4       -4.4        +0.0               -4.4           -0.0
s_axis_tlast   clk    setup                 -35.3      -35.3       +0.0               -35.3          -0.0
s_axis_tvalid  clk    setup                 148.8      148.8       +0.0               148.7          +0.1
scan_en        clk    setup                 151.3      151.3       +0.0               151.2          +0.1
scan_in        clk    setup                 -10.0      -10.0       +0.0               -10.0          +0.0
test_mode      clk    setup                 79.0       79.0        +0.0               79.0           +0.0
ahb_haddr      hclk   setup                 40.8       40.8        +0.0               40.8           -0.0
ahb_hready     hclk   setup                 113.9      113.9       +0.0               113.9          +0.0
ahb_hsel       hclk   setup                 117.5      117.6       +0.0               117.5          +0.0
ahb_hsize      hclk   setup                 47.6       48.1        +0.5               47.7           +0.5
ahb_htrans     hclk   setup                 115.0      115.0       +0.0               115.0          +0.0
ahb_hwdata     hclk   setup                 70.4       70.4        +0.0               70.4           +0.0
ahb_hwrite     hclk   setup                 33.3       33.3        +0.0               33.3           +0.0
hresetn        hclk   setup                 213.4      213.4       +0.0               213.4          +0.0
scan_en        hclk   setup                 crossing   138.6                          crossing
scan_in        hclk   setup                 24.9       24.9        +0.0               24.9           -0.0
hresetn        clk    hold                  crossing   96.9                           crossing
m_axis_tready  clk    hold                  77.5       77.5        +0.0               77.5           -0.0
s_axis_tdata   clk    hold                  76.2       76.2        +0.0               76.2           +0.0
s_axis_tlast   clk    hold                  91.3       91.3        +0.0               91.3           +0.0
s_axis_tvalid  clk    hold                  68.0       68.0        +0.0               67.9           +0.0
scan_en        clk    hold                  71.9       71.9        +0.0               71.8           +0.1
scan_in        clk    hold                  93.5       93.5        +0.0               93.5           +0.0
test_mode      clk    hold                  59.6       59.6        +0.0               59.6           +0.0
ahb_haddr      hclk   hold                  8.1        8.1         +0.0               8.1            +0.0
ahb_hready     hclk   hold                  -12.2      -12.2       +0.0               -12.2          -0.0
ahb_hsel       hclk   hold                  -15.0      -15.0       +0.0               -14.9          -0.0
ahb_hsize      hclk   hold                  3.0        3.0         +0.0               3.0            +0.0
ahb_htrans     hclk   hold                  -13.9      -13.9       +0.0               -13.9          -0.0
ahb_hwdata     hclk   hold                  7.9        7.9         +0.0               7.9            +0.0
ahb_hwrite     hclk   hold                  8.0        8.0         +0.0               8.0            +0.0
hresetn        hclk   hold                  -8.3       -8.3        +0.0               -8.3           +0.0
scan_en        hclk   hold                  crossing   -44.4                          crossing
scan_in        hclk   hold                  9.0        9.0         +0.0               9.0            +0.0
m_axis_tdata   clk    clock to output, max  269.5      269.8       +0.3               269.5          +0.3
m_axis_tlast   clk    clock to output, max  281.2      281.4       +0.2               281.2          +0.2
m_axis_tvalid  clk    clock to output, max  329.5      329.7       +0.3               329.5          +0.3
s_axis_tready  clk    clock to output, max  350.7      351.0       +0.3               350.8          +0.2
scan_out       clk    clock to output, max  368.2      368.4       +0.2               368.2          +0.2
ahb_hrdata     hclk   clock to output, max  298.8      299.1       +0.3               298.8          +0.4
irq            hclk   clock to output, max  134.3      134.5       +0.1               134.3          +0.1
scan_out       hclk   clock to output, max  230.1      230.2       +0.2               230.0          +0.2
m_axis_tdata   clk    clock to output, min  208.8      208.8       -0.0               208.8          +0.0
m_axis_tlast   clk    clock to output, min  241.0      240.8       -0.2               241.0          -0.2
m_axis_tvalid  clk    clock to output, min  230.2      230.2       -0.0               230.2          +0.0
s_axis_tready  clk    clock to output, min  248.8      248.7       -0.1               248.8          -0.1
scan_out       clk    clock to output, min  242.1      242.0       -0.1               242.1          -0.0
ahb_hrdata     hclk   clock to output, min  140.5      140.5       -0.0               140.4          +0.0
irq            hclk   clock to output, min  115.1      115.1       -0.0               115.1          +0.0
scan_out       hclk   clock to output, min  196.2      196.2       -0.0               196.2          -0.0
=============  =====  ====================  =========  ==========  =================  =============  =====================

The comparison at FF in the trial run follows.

=============  =====  ====================  =========  ==========  =================  =============  =====================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Model - flat (ps)  Sign-off (ps)  Model - sign-off (ps)
=============  =====  ====================  =========  ==========  =================  =============  =====================
hresetn        clk    setup                 crossing   -32.2                          crossing
m_axis_tready  clk    setup                 70.1       70.1        +0.0               70.0           +0.1
rst_n          clk    setup                 crossing   -84.8                          crossing
s_axis_tdata   clk    setup                 -18.7      -18.7       +0.0               -18.7          -0.0
s_axis_tlast   clk    setup                 -37.1      -37.1       +0.0               -37.1          -0.0
s_axis_tvalid  clk    setup                 98.4       98.4        +0.0               98.3           +0.1
scan_en        clk    setup                 117.3      117.3       +0.0               117.3          -0.0
scan_in        clk    setup                 -21.8      -21.8       +0.0               -21.8          +0.0
test_mode      clk    setup                 50.6       50.6        +0.0               50.6           +0.0
ahb_haddr      hclk   setup                 25.2       25.2        +0.0               25.2           +0.0
ahb_hready     hclk   setup                 77.9       77.9        +0.0               77.9           +0.0
ahb_hsel       hclk   setup                 81.0       81.0        +0.0               81.0           +0.0
ahb_hsize      hclk   setup                 30.7       31.1        +0.3               30.7           +0.3
ahb_htrans     hclk   setup                 79.0       79.0        +0.0               79.0           +0.0
ahb_hwdata     hclk   setup                 47.4       47.5        +0.0               47.4           +0.0
ahb_hwrite     hclk   setup                 20.4       20.4        +0.0               20.4           +0.0
hresetn        hclk   setup                 150.1      150.1       +0.0               150.1          -0.0
scan_en        hclk   setup                 crossing   110.8                          crossing
scan_in        hclk   setup                 16.5       16.5        +0.0               16.5           -0.0
hresetn        clk    hold                  crossing   88.2                           crossing
m_axis_tready  clk    hold                  71.3       71.3        +0.0               71.3           +0.0
s_axis_tdata   clk    hold                  75.5       75.5        +0.0               75.5           +0.0
s_axis_tlast   clk    hold                  86.0       86.0        +0.0               86.0           +0.0
s_axis_tvalid  clk    hold                  69.1       69.1        +0.0               69.1           +0.0
scan_en        clk    hold                  61.7       61.7        +0.0               61.8           -0.0
scan_in        clk    hold                  85.9       85.9        +0.0               85.9           +0.0
test_mode      clk    hold                  60.5       60.5        +0.0               60.5           +0.0
ahb_haddr      hclk   hold                  9.9        9.9         +0.0               9.9            +0.0
ahb_hready     hclk   hold                  -2.5       -2.5        +0.0               -2.5           +0.0
ahb_hsel       hclk   hold                  -4.8       -4.8        +0.0               -4.8           -0.0
ahb_hsize      hclk   hold                  6.3        6.3         +0.0               6.3            +0.0
ahb_htrans     hclk   hold                  -3.9       -3.9        +0.0               -3.9           -0.0
ahb_hwdata     hclk   hold                  9.7        9.7         +0.0               9.7            +0.0
ahb_hwrite     hclk   hold                  9.9        9.9         +0.0               9.9            +0.0
hresetn        hclk   hold                  -2.9       -2.9        +0.0               -2.9           +0.0
scan_en        hclk   hold                  crossing   -35.2                          crossing
scan_in        hclk   hold                  10.1       10.1        +0.0               10.1           +0.0
m_axis_tdata   clk    clock to output, max  210.1      210.3       +0.2               210.1          +0.2
m_axis_tlast   clk    clock to output, max  217.2      217.3       +0.2               217.2          +0.1
m_axis_tvalid  clk    clock to output, max  267.2      267.4       +0.2               267.3          +0.1
s_axis_tready  clk    clock to output, max  282.2      282.4       +0.2               282.2          +0.2
scan_out       clk    clock to output, max  289.8      290.1       +0.3               289.7          +0.3
ahb_hrdata     hclk   clock to output, max  220.5      220.5       +0.0               220.5          +0.0
irq            hclk   clock to output, max  100.1      100.2       +0.1               100.0          +0.1
scan_out       hclk   clock to output, max  168.8      168.9       +0.1               168.7          +0.1
m_axis_tdata   clk    clock to output, min  165.7      165.7       +0.0               165.7          +0.0
m_axis_tlast   clk    clock to output, min  186.6      186.6       +0.0               186.6          -0.0
m_axis_tvalid  clk    clock to output, min  182.0      182.0       +0.0               182.0          -0.0
s_axis_tready  clk    clock to output, min  194.8      194.7       -0.1               194.8          -0.1
scan_out       clk    clock to output, min  191.6      191.4       -0.1               191.6          -0.1
ahb_hrdata     hclk   clock to output, min  104.3      104.3       -0.0               104.3          +0.0
irq            hclk   clock to output, min  86.7       86.7        +0.0               86.7           +0.0
scan_out       hclk   clock to output, min  146.0      145.9       -0.1               146.0          -0.1
=============  =====  ====================  =========  ==========  =================  =============  =====================

7. Limits of the models
=======================

The models agree with the flat timing and with the sign-off's timer
within 0.9 ps on every figure that both have. What they leave out is
listed below.

- Mode ``shift`` has no model. Its constraints are handed off stand-alone
  (``cbf_shift_SS.sdc`` and so on), and scan timing at the top must be
  run on the netlist and SPEF.
- The crossings of section 2 appear as plain checks, and the bounds of
  the crossings inside the block are not in the models.
- The SRAM delays come from typical-only views with the 10% derate of the
  constraints, at every corner.
- The area is the footprint (24,876.4 um2), not the placed cell area.
  The leakage is the block total from the power report at each corner,
  with the SRAMs' typical leakage.

8. Equivalence of the final netlist
===================================

The sign-off's rtl check of release 1.0 proves 30,584 of the 31,116
compare points of the final netlist, and the other 532 rest on 20,000
random cycles (``u_engine.angle_unit.pivot[0].cordic.real_x``,
``scaled`` and more). CI proves only the placed netlist equal to the RTL
(``make equivalence``), before the clock trees, hold buffers and the ECO
stage. ``make equivalence-final`` runs the same job on the netlist of
``6_final.odb``, written without taps, fill and decaps, and prints the
compare points from the checker's report::

    equivalence: 1533 compare points of the reference: 102 outputs, 1086 macro pins, 345 register inputs
    equivalence: 1533 proved, 0 undecided, 0 differ, 0 not compared
    equivalence: PASS, full proof

The trial run proved all 1,533 compare points of the reference, and left
none undecided, in 22 s. The points are the outputs (without
``scan_out``), the pins of the six SRAMs and the register inputs of the
reference, whose registers are words. The registers are free, not paired
one to one, and the proof is sequential, so it covers the angle unit as
far as the outputs and SRAM pins can see it. Whether it settles each of
the sign-off's 532 register points one by one cannot be read from its
report. The proof assumes ``scan_en`` at 0, a start state of the RTL that suits
the netlist, an x of the RTL free to take any value, and no check of
glitches on clocks and resets. The summary counts a run without an
answer as undecided, and every point of it as unproved, and ``make
equivalence-report-test`` holds it to that on two doctored reports (no
answer, and three open points under an ``EQUIVALENT`` verdict). The
placed netlist gave the same counts.

9. Unchecked
============

The following items were not checked in the trial run:

- no whole sign-off run was made, so neither the ``[[rebuilt]]`` entries
  with the new models nor the gate's comparison of the whole run's SPEF
  with the views' ran on a real report (``make handoff-test`` checks the
  gate on doctored copies of the views' run);
- the sign-off's rtl check was not run on this layout, and its 532
  points are quoted from release 1.0, whose final DEF is the same file;
- the models were not read by a top-level design or by a synthesis tool;
- the LEF was checked by reading it back against the database, not by a
  top-level placement and route;
- the stand-alone SDC files name another ``clk`` reference pin than the
  sign-off, with a late arrival up to 1.0 ps apart (section 4);
- ``make equivalence-final`` is in neither CI nor ``make signoff`` and
  runs only when it is called.

10. Views of the release 1.1 candidate
=======================================

The same targets ran in the checkout of run release-1.1 (commit 761598d,
final DEF ``f1d09c65...bfe0deae``) at 4 threads, after the whole sign-off
run of that checkout: ``make handoff-views`` as part of ``make
signoff-release``, then ``make handoff-compare`` and ``make
equivalence-final``. The committed views equalled the rebuilt ones
(``rebuilt`` check PASS). The results are summarized below.

- The three SPEF files are equal without their date lines (SHA-256
  ``59b1c6a3...7dde32fa97``).
- OpenROAD's slack equalled the sign-off's within 0.001 ps at all 63,865
  endpoints of each corner.
- All 48 bus figures of each corner are within 5 ps of flat timing. The
  largest differences between model and sign-off are +1.1 ps at SS
  (``s_axis_tready`` clock to output), +0.4 ps at TT and FF
  (``m_axis_tvalid``), and the most optimistic is -0.3 ps (``scan_out``
  minimum clock to output at SS).
- The final netlist is proved equal to the RTL at all 1,533 compare
  points, none undecided.

The run did not pass the sign-off (run record "Release 1.1 attempt"), so
``make handoff`` did not package these views.
