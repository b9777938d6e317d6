.. ----------------------------------------------------------------
.. handoff_views.rst  Hand-off views held to the flat timing
.. ----------------------------------------------------------------

===========================
Run record: hand-off views
===========================

1. Run
======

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

3. Comparison
=============

Each table gives, per bus, the worst figure of its bits. A setup or hold
figure is the requirement at the block's input against the edge at its
clock port, an output figure the delay from that edge. The flat figures
are those of the same database, parasitics and constraints (without
``set_driving_cell``), with ideal edges at the ports and 5 fF on each
output. The last two columns repeat the flat figures with the sign-off's
own extraction. A difference above 5 ps is marked by the script, and none
is left.

The comparison at SS follows.

=============  =====  ====================  =========  ==========  ===============  ======================  =================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Difference (ps)  Flat, sign-off RC (ps)  Model - that (ps)
=============  =====  ====================  =========  ==========  ===============  ======================  =================
hresetn        clk    setup                 crossing   -7.3                         missing
m_axis_tready  clk    setup                 206.4      206.4       +0.0             204.0                   +2.4
rst_n          clk    setup                 crossing   -128.5                       missing
s_axis_tdata   clk    setup                 51.0       51.0        +0.0             49.4                    +1.6
s_axis_tlast   clk    setup                 7.6        7.6         +0.0             7.7                     -0.0
s_axis_tvalid  clk    setup                 277.1      277.1       +0.0             273.0                   +4.1
scan_en        clk    setup                 226.6      226.6       +0.0             222.5                   +4.2
scan_in        clk    setup                 10.1       10.1        +0.0             9.2                     +0.9
test_mode      clk    setup                 167.5      167.5       +0.0             158.6                   +8.9
ahb_haddr      hclk   setup                 100.3      100.3       +0.0             100.2                   +0.1
ahb_hready     hclk   setup                 219.7      219.7       +0.0             217.4                   +2.3
ahb_hsel       hclk   setup                 223.5      223.5       +0.0             221.3                   +2.2
ahb_hsize      hclk   setup                 88.0       88.8        +0.7             88.1                    +0.6
ahb_htrans     hclk   setup                 220.5      220.6       +0.0             218.3                   +2.2
ahb_hwdata     hclk   setup                 130.2      130.2       +0.0             129.8                   +0.5
ahb_hwrite     hclk   setup                 66.3       66.3        +0.0             66.4                    -0.1
hresetn        hclk   setup                 362.7      362.7       +0.0             357.7                   +5.0
scan_en        hclk   setup                 crossing   183.8                        missing
scan_in        hclk   setup                 56.3       56.3        +0.0             57.0                    -0.6
hresetn        clk    hold                  crossing   123.8                        missing
m_axis_tready  clk    hold                  111.4      111.4       +0.0             113.6                   -2.3
s_axis_tdata   clk    hold                  91.8       91.8        +0.0             91.4                    +0.4
s_axis_tlast   clk    hold                  79.7       79.7        +0.0             79.9                    -0.2
s_axis_tvalid  clk    hold                  74.2       74.2        +0.0             74.8                    -0.6
scan_en        clk    hold                  110.6      110.6       +0.0             111.2                   -0.6
scan_in        clk    hold                  104.2      104.2       +0.0             103.8                   +0.3
test_mode      clk    hold                  -7.3       -7.3        +0.0             -2.5                    -4.8
ahb_haddr      hclk   hold                  -5.7       -5.7        +0.0             -5.9                    +0.2
ahb_hready     hclk   hold                  -35.7      -35.7       +0.0             -34.6                   -1.1
ahb_hsel       hclk   hold                  -38.9      -38.9       +0.0             -37.9                   -1.0
ahb_hsize      hclk   hold                  -13.8      -13.8       +0.0             -13.9                   +0.2
ahb_htrans     hclk   hold                  -37.7      -37.7       +0.0             -36.7                   -1.1
ahb_hwdata     hclk   hold                  -6.3       -6.3        +0.0             -6.4                    +0.0
ahb_hwrite     hclk   hold                  -7.7       -7.7        +0.0             -7.8                    +0.1
hresetn        hclk   hold                  -24.5      -24.5       +0.0             -24.6                   +0.1
scan_en        hclk   hold                  crossing   -58.4                        missing
scan_in        hclk   hold                  -3.8       -3.8        +0.0             -4.7                    +0.9
m_axis_tdata   clk    clock to output, max  399.8      400.1       +0.3             395.3                   +4.8
m_axis_tlast   clk    clock to output, max  365.4      365.6       +0.3             363.3                   +2.3
m_axis_tvalid  clk    clock to output, max  491.3      491.6       +0.3             487.6                   +4.0
s_axis_tready  clk    clock to output, max  553.2      553.9       +0.6             546.8                   +7.1
scan_out       clk    clock to output, max  561.1      561.7       +0.6             553.2                   +8.5
ahb_hrdata     hclk   clock to output, max  444.9      445.6       +0.6             441.7                   +3.9
irq            hclk   clock to output, max  194.7      194.8       +0.2             193.8                   +1.0
scan_out       hclk   clock to output, max  214.1      213.9       -0.2             211.8                   +2.1
m_axis_tdata   clk    clock to output, min  297.4      297.4       +0.0             296.7                   +0.7
m_axis_tlast   clk    clock to output, min  306.5      306.5       -0.0             304.4                   +2.1
m_axis_tvalid  clk    clock to output, min  325.8      325.8       +0.0             324.9                   +0.9
s_axis_tready  clk    clock to output, min  307.5      307.5       -0.0             305.8                   +1.7
scan_out       clk    clock to output, min  331.0      330.6       -0.4             331.3                   -0.7
ahb_hrdata     hclk   clock to output, min  193.0      193.0       +0.0             190.9                   +2.1
irq            hclk   clock to output, min  163.6      163.6       -0.0             162.8                   +0.8
scan_out       hclk   clock to output, min  182.7      182.5       -0.2             181.4                   +1.1
=============  =====  ====================  =========  ==========  ===============  ======================  =================

The comparison at TT follows.

=============  =====  ====================  =========  ==========  ===============  ======================  =================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Difference (ps)  Flat, sign-off RC (ps)  Model - that (ps)
=============  =====  ====================  =========  ==========  ===============  ======================  =================
hresetn        clk    setup                 crossing   -27.2                        missing
m_axis_tready  clk    setup                 127.6      127.6       +0.0             125.6                   +1.9
rst_n          clk    setup                 crossing   -106.6                       missing
s_axis_tdata   clk    setup                 8.0        8.0         +0.0             6.7                     +1.3
s_axis_tlast   clk    setup                 -18.9      -18.9       +0.0             -19.0                   +0.1
s_axis_tvalid  clk    setup                 164.2      164.2       +0.0             161.1                   +3.1
scan_en        clk    setup                 152.6      152.6       +0.0             149.7                   +2.9
scan_in        clk    setup                 -15.1      -15.1       +0.0             -16.2                   +1.1
test_mode      clk    setup                 98.2       98.2        +0.0             91.9                    +6.3
ahb_haddr      hclk   setup                 62.5       62.5        +0.0             62.5                    +0.1
ahb_hready     hclk   setup                 140.3      140.3       +0.0             138.9                   +1.4
ahb_hsel       hclk   setup                 143.3      143.3       +0.0             141.9                   +1.3
ahb_hsize      hclk   setup                 52.8       53.2        +0.5             53.0                    +0.3
ahb_htrans     hclk   setup                 141.1      141.1       +0.0             139.8                   +1.4
ahb_hwdata     hclk   setup                 79.6       79.6        +0.0             79.4                    +0.2
ahb_hwrite     hclk   setup                 39.6       39.6        +0.0             39.6                    -0.0
hresetn        hclk   setup                 234.9      234.9       +0.0             232.2                   +2.7
scan_en        hclk   setup                 crossing   136.3                        missing
scan_in        hclk   setup                 35.6       35.6        +0.0             36.4                    -0.9
hresetn        clk    hold                  crossing   104.0                        missing
m_axis_tready  clk    hold                  94.6       94.6        +0.0             95.8                    -1.2
s_axis_tdata   clk    hold                  83.1       83.1        +0.0             83.4                    -0.3
s_axis_tlast   clk    hold                  78.1       78.1        +0.0             78.7                    -0.6
s_axis_tvalid  clk    hold                  74.4       74.4        +0.0             75.3                    -0.9
scan_en        clk    hold                  82.8       82.8        +0.0             83.3                    -0.5
scan_in        clk    hold                  92.9       92.9        +0.0             92.5                    +0.5
test_mode      clk    hold                  9.3        9.3         +0.0             13.5                    -4.2
ahb_haddr      hclk   hold                  3.0        3.0         +0.0             2.9                     +0.1
ahb_hready     hclk   hold                  -22.2      -22.2       +0.0             -21.7                   -0.5
ahb_hsel       hclk   hold                  -24.4      -24.4       +0.0             -23.9                   -0.5
ahb_hsize      hclk   hold                  -2.6       -2.6        +0.0             -2.7                    +0.1
ahb_htrans     hclk   hold                  -23.7      -23.7       +0.0             -23.2                   -0.5
ahb_hwdata     hclk   hold                  2.8        2.8         +0.0             2.8                     +0.0
ahb_hwrite     hclk   hold                  1.6        1.6         +0.0             1.5                     +0.0
hresetn        hclk   hold                  -10.7      -10.7       +0.0             -10.8                   +0.0
scan_en        hclk   hold                  crossing   -47.4                        missing
scan_in        hclk   hold                  -0.4       -0.4        +0.0             -1.3                    +0.9
m_axis_tdata   clk    clock to output, max  282.0      282.2       +0.3             279.7                   +2.5
m_axis_tlast   clk    clock to output, max  260.0      260.2       +0.2             259.1                   +1.1
m_axis_tvalid  clk    clock to output, max  360.4      360.7       +0.3             358.2                   +2.5
s_axis_tready  clk    clock to output, max  401.8      402.2       +0.4             398.0                   +4.2
scan_out       clk    clock to output, max  397.5      397.7       +0.2             393.5                   +4.2
ahb_hrdata     hclk   clock to output, max  301.2      301.5       +0.3             299.2                   +2.3
irq            hclk   clock to output, max  131.9      132.1       +0.1             131.3                   +0.7
scan_out       hclk   clock to output, max  151.6      151.5       -0.1             150.8                   +0.7
m_axis_tdata   clk    clock to output, min  215.5      215.5       -0.0             215.6                   -0.1
m_axis_tlast   clk    clock to output, min  221.2      221.2       -0.0             220.3                   +0.9
m_axis_tvalid  clk    clock to output, min  235.5      235.5       +0.0             235.3                   +0.2
s_axis_tready  clk    clock to output, min  224.4      224.4       -0.0             223.7                   +0.7
scan_out       clk    clock to output, min  241.0      240.8       -0.2             242.2                   -1.4
ahb_hrdata     hclk   clock to output, min  133.8      133.8       -0.0             132.4                   +1.3
irq            hclk   clock to output, min  112.8      112.8       -0.0             112.2                   +0.5
scan_out       hclk   clock to output, min  129.9      129.8       -0.1             129.5                   +0.3
=============  =====  ====================  =========  ==========  ===============  ======================  =================

The comparison at FF follows.

=============  =====  ====================  =========  ==========  ===============  ======================  =================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Difference (ps)  Flat, sign-off RC (ps)  Model - that (ps)
=============  =====  ====================  =========  ==========  ===============  ======================  =================
hresetn        clk    setup                 crossing   -38.5                        missing
m_axis_tready  clk    setup                 84.5       84.5        +0.0             82.8                    +1.7
rst_n          clk    setup                 crossing   -95.8                        missing
s_axis_tdata   clk    setup                 -11.4      -11.4       +0.0             -12.8                   +1.4
s_axis_tlast   clk    setup                 -29.0      -29.0       +0.0             -29.8                   +0.8
s_axis_tvalid  clk    setup                 106.5      106.5       +0.0             103.8                   +2.7
scan_en        clk    setup                 108.9      108.9       +0.0             108.6                   +0.3
scan_in        clk    setup                 -29.2      -29.2       +0.0             -30.5                   +1.3
test_mode      clk    setup                 58.7       58.7        +0.0             54.0                    +4.8
ahb_haddr      hclk   setup                 42.3       42.3        +0.0             42.3                    +0.0
ahb_hready     hclk   setup                 95.6       95.6        +0.0             94.8                    +0.8
ahb_hsel       hclk   setup                 98.2       98.2        +0.0             97.4                    +0.8
ahb_hsize      hclk   setup                 35.2       35.5        +0.3             35.3                    +0.3
ahb_htrans     hclk   setup                 96.4       96.4        +0.0             95.6                    +0.8
ahb_hwdata     hclk   setup                 54.7       54.7        +0.0             54.5                    +0.3
ahb_hwrite     hclk   setup                 25.9       25.9        +0.0             25.9                    +0.0
hresetn        hclk   setup                 165.1      165.1       +0.0             163.1                   +1.9
scan_en        hclk   setup                 crossing   111.7                        missing
scan_in        hclk   setup                 21.5       21.5        +0.0             22.5                    -1.0
hresetn        clk    hold                  crossing   94.4                         missing
m_axis_tready  clk    hold                  86.3       86.3        +0.0             87.2                    -0.9
s_axis_tdata   clk    hold                  79.3       79.3        +0.0             79.8                    -0.5
s_axis_tlast   clk    hold                  78.3       78.3        +0.0             78.8                    -0.5
s_axis_tvalid  clk    hold                  74.8       74.8        +0.0             75.4                    -0.7
scan_en        clk    hold                  72.5       72.5        +0.0             73.2                    -0.7
scan_in        clk    hold                  88.0       88.0        +0.0             87.6                    +0.5
test_mode      clk    hold                  21.1       21.1        +0.0             24.1                    -3.0
ahb_haddr      hclk   hold                  5.2        5.2         +0.0             5.1                     +0.1
ahb_hready     hclk   hold                  -9.9       -9.9        +0.0             -9.6                    -0.3
ahb_hsel       hclk   hold                  -11.8      -11.8       +0.0             -11.5                   -0.3
ahb_hsize      hclk   hold                  1.4        1.4         +0.0             1.4                     +0.1
ahb_htrans     hclk   hold                  -11.2      -11.2       +0.0             -10.9                   -0.3
ahb_hwdata     hclk   hold                  5.2        5.2         +0.0             5.2                     +0.0
ahb_hwrite     hclk   hold                  4.2        4.2         +0.0             4.2                     +0.0
hresetn        hclk   hold                  -5.7       -5.7        +0.0             -5.8                    +0.0
scan_en        hclk   hold                  crossing   -37.4                        missing
scan_in        hclk   hold                  4.7        4.7         +0.0             3.8                     +0.9
m_axis_tdata   clk    clock to output, max  216.3      216.5       +0.2             215.0                   +1.5
m_axis_tlast   clk    clock to output, max  201.9      202.0       +0.2             201.7                   +0.4
m_axis_tvalid  clk    clock to output, max  285.5      286.0       +0.4             284.1                   +1.8
s_axis_tready  clk    clock to output, max  319.4      319.8       +0.4             317.5                   +2.3
scan_out       clk    clock to output, max  303.5      303.7       +0.2             301.2                   +2.4
ahb_hrdata     hclk   clock to output, max  220.8      220.9       +0.1             219.5                   +1.4
irq            hclk   clock to output, max  97.4       97.6        +0.1             97.0                    +0.5
scan_out       hclk   clock to output, max  117.7      117.7       -0.0             117.5                   +0.2
m_axis_tdata   clk    clock to output, min  169.4      169.4       -0.0             169.9                   -0.5
m_axis_tlast   clk    clock to output, min  173.7      173.7       +0.0             173.4                   +0.2
m_axis_tvalid  clk    clock to output, min  184.7      184.7       +0.0             184.9                   -0.2
s_axis_tready  clk    clock to output, min  178.5      178.4       -0.0             178.4                   +0.1
scan_out       clk    clock to output, min  192.7      192.6       -0.1             194.6                   -2.0
ahb_hrdata     hclk   clock to output, min  99.6       99.3        -0.3             98.1                    +1.1
irq            hclk   clock to output, min  84.2       84.2        -0.0             83.9                    +0.3
scan_out       hclk   clock to output, min  101.6      101.5       -0.1             101.5                   +0.0
=============  =====  ====================  =========  ==========  ===============  ======================  =================

4. Limits of the models
=======================

The models are held to the flat timing within 0.7 ps on every figure
that both have. What they leave out is listed below.

- Mode ``shift`` has no model. Its constraints are handed off stand-alone
  (``cbf_shift_SS.sdc`` and so on), and scan timing at the top must be
  run on the netlist and SPEF.
- The crossings of section 2 appear as plain checks, and the bounds of
  the crossings inside the block are not in the models.
- The models are built from the router's extraction, which puts about 9%
  more capacitance on the nets than the sign-off's. Against the
  sign-off's extraction the models are up to 8.9 ps pessimistic on setup
  (``test_mode`` at SS) and 8.5 ps on clock-to-output (``scan_out`` at SS),
  and up to 4.8 ps optimistic on the ``test_mode`` hold requirement.
  Hold at the block's inputs should keep 5 ps of margin at the top.
- The SRAM delays come from typical-only views with the 10% derate of the
  constraints, at every corner.
- The area is the placed cell area without fill (17,175.6 um2), not the
  outline. The leakage is the block total from the power report at each
  corner, with the SRAMs' typical leakage.

5. Unchecked
============

The following items were not checked in this run:

- the ``[[rebuilt]]`` entries ran only with ``--only rebuilt`` (4 of 4
  items passed, the committed views equal to the built ones), not in a
  whole run;
- the models were not read by a top-level design or by a synthesis tool;
- the LEF was checked by reading it back against the database, not by a
  top-level placement and route;
- the reference pins of the stand-alone SDC files are this run's and
  differ from those that the sign-off picks from its own extraction.
