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

Run release-1.0 then rebuilt the views from the release layout (commit
d8c3f4a, final DEF ``fd6bc4ed...abf2ad3e``) before its sign-off run, whose
``rebuilt`` check proved them equal to the committed ones, and ``make
handoff`` packaged them on its SIGNOFF PASS report with a clean tree
(run record "Release 1.0"). The comparison tables of section 3 are those
of ``make handoff-compare`` on that layout. The figures quoted in the text
of sections 2 to 4 are of run handoff1, on the previous layout.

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
hresetn        clk    setup                 crossing   6.8                          missing
m_axis_tready  clk    setup                 177.8      177.8       +0.0             175.2                   +2.6
rst_n          clk    setup                 crossing   -116.5                       missing
s_axis_tdata   clk    setup                 27.1       27.1        +0.0             25.5                    +1.7
s_axis_tlast   clk    setup                 -20.1      -20.1       +0.0             -21.1                   +1.0
s_axis_tvalid  clk    setup                 251.1      251.1       +0.0             245.5                   +5.6
scan_en        clk    setup                 230.9      230.9       +0.0             225.9                   +5.0
scan_in        clk    setup                 13.4       13.4        +0.0             12.2                    +1.2
test_mode      clk    setup                 133.9      133.9       +0.0             129.5                   +4.4
ahb_haddr      hclk   setup                 69.7       69.7        +0.0             69.6                    +0.0
ahb_hready     hclk   setup                 183.0      183.0       +0.0             182.1                   +0.9
ahb_hsel       hclk   setup                 187.8      187.8       +0.0             186.9                   +0.9
ahb_hsize      hclk   setup                 81.5       82.3        +0.8             80.9                    +1.4
ahb_htrans     hclk   setup                 184.3      184.3       +0.0             183.3                   +1.0
ahb_hwdata     hclk   setup                 123.0      123.0       +0.0             122.5                   +0.5
ahb_hwrite     hclk   setup                 58.1       58.1        +0.0             57.9                    +0.2
hresetn        hclk   setup                 335.6      335.6       +0.0             329.5                   +6.2
scan_en        hclk   setup                 crossing   186.4                        missing
scan_in        hclk   setup                 36.6       36.6        +0.0             36.6                    -0.0
hresetn        clk    hold                  crossing   115.0                        missing
m_axis_tready  clk    hold                  84.8       84.8        +0.0             88.4                    -3.6
s_axis_tdata   clk    hold                  80.5       80.5        +0.0             81.7                    -1.2
s_axis_tlast   clk    hold                  103.2      103.2       +0.0             104.4                   -1.1
s_axis_tvalid  clk    hold                  87.4       87.4        +0.0             88.8                    -1.4
scan_en        clk    hold                  95.2       95.2        +0.0             96.0                    -0.7
scan_in        clk    hold                  110.0      110.0       +0.0             111.7                   -1.6
test_mode      clk    hold                  66.5       66.5        +0.0             68.5                    -2.0
ahb_haddr      hclk   hold                  1.3        1.3         +0.0             1.3                     -0.0
ahb_hready     hclk   hold                  -21.1      -21.1       +0.0             -20.7                   -0.3
ahb_hsel       hclk   hold                  -25.1      -25.1       +0.0             -24.8                   -0.3
ahb_hsize      hclk   hold                  -6.9       -6.9        +0.0             -6.5                    -0.4
ahb_htrans     hclk   hold                  -23.5      -23.5       +0.0             -23.1                   -0.4
ahb_hwdata     hclk   hold                  1.0        1.0         +0.0             1.1                     -0.2
ahb_hwrite     hclk   hold                  1.0        1.0         +0.0             1.1                     -0.2
hresetn        hclk   hold                  -17.7      -17.7       +0.0             -16.8                   -0.9
scan_en        hclk   hold                  crossing   -61.1                        missing
scan_in        hclk   hold                  10.5       10.5        +0.0             10.4                    +0.1
m_axis_tdata   clk    clock to output, max  381.1      381.4       +0.3             377.4                   +4.0
m_axis_tlast   clk    clock to output, max  402.3      402.6       +0.3             397.5                   +5.1
m_axis_tvalid  clk    clock to output, max  447.6      447.9       +0.3             443.3                   +4.6
s_axis_tready  clk    clock to output, max  477.8      478.1       +0.3             474.3                   +3.7
scan_out       clk    clock to output, max  527.4      528.4       +0.9             523.1                   +5.3
ahb_hrdata     hclk   clock to output, max  442.6      442.8       +0.2             439.7                   +3.1
irq            hclk   clock to output, max  197.7      197.9       +0.3             197.2                   +0.7
scan_out       hclk   clock to output, max  336.1      336.5       +0.4             339.3                   -2.7
m_axis_tdata   clk    clock to output, min  286.8      286.8       -0.0             286.8                   +0.1
m_axis_tlast   clk    clock to output, min  344.6      344.6       -0.0             339.5                   +5.1
m_axis_tvalid  clk    clock to output, min  317.0      317.0       -0.0             316.6                   +0.4
s_axis_tready  clk    clock to output, min  347.0      346.7       -0.3             345.8                   +1.0
scan_out       clk    clock to output, min  333.1      332.8       -0.4             334.2                   -1.4
ahb_hrdata     hclk   clock to output, min  200.2      200.2       -0.1             198.7                   +1.5
irq            hclk   clock to output, min  166.4      166.3       -0.1             166.0                   +0.3
scan_out       hclk   clock to output, min  283.3      283.2       -0.1             285.1                   -1.9
=============  =====  ====================  =========  ==========  ===============  ======================  =================

The comparison at TT follows.

=============  =====  ====================  =========  ==========  ===============  ======================  =================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Difference (ps)  Flat, sign-off RC (ps)  Model - that (ps)
=============  =====  ====================  =========  ==========  ===============  ======================  =================
hresetn        clk    setup                 crossing   -16.4                        missing
m_axis_tready  clk    setup                 104.4      104.4       +0.0             102.7                   +1.7
rst_n          clk    setup                 crossing   -94.8                        missing
s_axis_tdata   clk    setup                 -3.1       -3.1        +0.0             -4.4                    +1.3
s_axis_tlast   clk    setup                 -34.2      -34.2       +0.0             -35.3                   +1.1
s_axis_tvalid  clk    setup                 152.2      152.2       +0.0             149.0                   +3.2
scan_en        clk    setup                 155.3      155.3       +0.0             151.3                   +4.1
scan_in        clk    setup                 -8.7       -8.7        +0.0             -10.0                   +1.3
test_mode      clk    setup                 82.3       82.3        +0.0             79.0                    +3.2
ahb_haddr      hclk   setup                 40.9       40.9        +0.0             40.8                    +0.0
ahb_hready     hclk   setup                 114.6      114.6       +0.0             114.1                   +0.5
ahb_hsel       hclk   setup                 118.3      118.3       +0.0             117.7                   +0.6
ahb_hsize      hclk   setup                 48.0       48.5        +0.5             47.8                    +0.7
ahb_htrans     hclk   setup                 115.7      115.7       +0.0             115.2                   +0.6
ahb_hwdata     hclk   setup                 74.7       74.7        +0.0             74.4                    +0.3
ahb_hwrite     hclk   setup                 33.5       33.5        +0.0             33.3                    +0.1
hresetn        hclk   setup                 217.4      217.4       +0.0             213.8                   +3.6
scan_en        hclk   setup                 crossing   137.6                        missing
scan_in        hclk   setup                 24.8       24.8        +0.0             24.9                    -0.2
hresetn        clk    hold                  crossing   94.3                         missing
m_axis_tready  clk    hold                  74.5       74.5        +0.0             77.5                    -2.9
s_axis_tdata   clk    hold                  75.2       75.2        +0.0             76.5                    -1.3
s_axis_tlast   clk    hold                  90.5       90.5        +0.0             91.7                    -1.2
s_axis_tvalid  clk    hold                  79.7       79.7        +0.0             81.2                    -1.5
scan_en        clk    hold                  70.8       70.8        +0.0             71.9                    -1.1
scan_in        clk    hold                  92.8       92.8        +0.0             93.5                    -0.6
test_mode      clk    hold                  57.8       57.8        +0.0             59.6                    -1.8
ahb_haddr      hclk   hold                  8.4        8.4         +0.0             8.4                     +0.0
ahb_hready     hclk   hold                  -12.4      -12.4       +0.0             -12.2                   -0.2
ahb_hsel       hclk   hold                  -15.2      -15.2       +0.0             -15.0                   -0.3
ahb_hsize      hclk   hold                  2.8        2.8         +0.0             3.0                     -0.3
ahb_htrans     hclk   hold                  -14.2      -14.2       +0.0             -13.9                   -0.3
ahb_hwdata     hclk   hold                  8.2        8.2         +0.0             8.3                     -0.1
ahb_hwrite     hclk   hold                  8.2        8.2         +0.0             8.4                     -0.1
hresetn        hclk   hold                  -5.4       -5.4        +0.0             -4.8                    -0.6
scan_en        hclk   hold                  crossing   -45.8                        missing
scan_in        hclk   hold                  9.2        9.2         +0.0             9.0                     +0.2
m_axis_tdata   clk    clock to output, max  271.3      271.5       +0.2             269.5                   +2.0
m_axis_tlast   clk    clock to output, max  284.0      284.3       +0.3             281.2                   +3.1
m_axis_tvalid  clk    clock to output, max  332.0      332.3       +0.3             329.5                   +2.8
s_axis_tready  clk    clock to output, max  352.6      352.9       +0.3             350.7                   +2.2
scan_out       clk    clock to output, max  371.5      371.6       +0.0             368.2                   +3.3
ahb_hrdata     hclk   clock to output, max  300.9      301.3       +0.3             299.0                   +2.3
irq            hclk   clock to output, max  134.6      134.7       +0.1             134.3                   +0.4
scan_out       hclk   clock to output, max  227.2      227.4       +0.2             230.1                   -2.6
m_axis_tdata   clk    clock to output, min  208.5      208.5       -0.0             208.8                   -0.4
m_axis_tlast   clk    clock to output, min  243.8      243.6       -0.2             241.0                   +2.6
m_axis_tvalid  clk    clock to output, min  230.0      230.0       -0.0             230.2                   -0.2
s_axis_tready  clk    clock to output, min  249.2      249.1       -0.1             248.8                   +0.3
scan_out       clk    clock to output, min  240.3      240.1       -0.2             242.1                   -2.0
ahb_hrdata     hclk   clock to output, min  137.6      137.6       +0.0             136.6                   +1.0
irq            hclk   clock to output, min  115.3      115.3       -0.0             115.1                   +0.2
scan_out       hclk   clock to output, min  194.2      194.2       -0.0             196.2                   -2.0
=============  =====  ====================  =========  ==========  ===============  ======================  =================

The comparison at FF follows.

=============  =====  ====================  =========  ==========  ===============  ======================  =================
Bus            Clock  Figure                Flat (ps)  Model (ps)  Difference (ps)  Flat, sign-off RC (ps)  Model - that (ps)
=============  =====  ====================  =========  ==========  ===============  ======================  =================
hresetn        clk    setup                 crossing   -30.0                        missing
m_axis_tready  clk    setup                 74.8       74.8        +0.0             73.0                    +1.8
rst_n          clk    setup                 crossing   -83.6                        missing
s_axis_tdata   clk    setup                 -17.2      -17.2       +0.0             -18.7                   +1.5
s_axis_tlast   clk    setup                 -36.0      -36.0       +0.0             -37.1                   +1.1
s_axis_tvalid  clk    setup                 101.2      101.2       +0.0             98.6                    +2.6
scan_en        clk    setup                 116.6      116.6       +0.0             117.3                   -0.7
scan_in        clk    setup                 -20.5      -20.5       +0.0             -21.8                   +1.3
test_mode      clk    setup                 53.1       53.1        +0.0             50.6                    +2.5
ahb_haddr      hclk   setup                 25.3       25.3        +0.0             25.2                    +0.0
ahb_hready     hclk   setup                 78.3       78.3        +0.0             77.9                    +0.3
ahb_hsel       hclk   setup                 81.3       81.3        +0.0             81.0                    +0.3
ahb_hsize      hclk   setup                 31.0       31.3        +0.3             30.7                    +0.6
ahb_htrans     hclk   setup                 79.4       79.4        +0.0             79.0                    +0.4
ahb_hwdata     hclk   setup                 50.3       50.3        +0.0             50.1                    +0.2
ahb_hwrite     hclk   setup                 20.6       20.6        +0.0             20.4                    +0.1
hresetn        hclk   setup                 152.7      152.7       +0.0             150.3                   +2.4
scan_en        hclk   setup                 crossing   109.8                        missing
scan_in        hclk   setup                 16.2       16.2        +0.0             16.5                    -0.3
hresetn        clk    hold                  crossing   85.9                         missing
m_axis_tready  clk    hold                  68.8       68.8        +0.0             71.3                    -2.5
s_axis_tdata   clk    hold                  74.3       74.3        +0.0             75.7                    -1.4
s_axis_tlast   clk    hold                  84.9       84.9        +0.0             86.2                    -1.3
s_axis_tvalid  clk    hold                  77.6       77.6        +0.0             79.1                    -1.5
scan_en        clk    hold                  59.8       59.8        +0.0             61.7                    -2.0
scan_in        clk    hold                  86.0       86.0        +0.0             85.9                    +0.1
test_mode      clk    hold                  58.7       58.7        +0.0             60.5                    -1.8
ahb_haddr      hclk   hold                  10.1       10.1        +0.0             10.1                    +0.0
ahb_hready     hclk   hold                  -2.5       -2.5        +0.0             -2.5                    -0.1
ahb_hsel       hclk   hold                  -4.9       -4.9        +0.0             -4.8                    -0.1
ahb_hsize      hclk   hold                  6.2        6.2         +0.0             6.3                     -0.2
ahb_htrans     hclk   hold                  -4.1       -4.1        +0.0             -3.9                    -0.1
ahb_hwdata     hclk   hold                  9.7        9.7         +0.0             9.8                     -0.1
ahb_hwrite     hclk   hold                  9.9        9.9         +0.0             10.0                    -0.1
hresetn        hclk   hold                  -1.0       -1.0        +0.0             -0.6                    -0.4
scan_en        hclk   hold                  crossing   -36.2                        missing
scan_in        hclk   hold                  10.3       10.3        +0.0             10.1                    +0.2
m_axis_tdata   clk    clock to output, max  211.0      211.2       +0.2             210.1                   +1.1
m_axis_tlast   clk    clock to output, max  218.6      218.8       +0.2             217.2                   +1.6
m_axis_tvalid  clk    clock to output, max  268.5      268.7       +0.2             267.2                   +1.5
s_axis_tready  clk    clock to output, max  283.1      283.4       +0.2             282.2                   +1.1
scan_out       clk    clock to output, max  291.3      291.5       +0.2             289.8                   +1.7
ahb_hrdata     hclk   clock to output, max  221.9      221.9       +0.0             220.6                   +1.3
irq            hclk   clock to output, max  100.2      100.3       +0.1             100.1                   +0.3
scan_out       hclk   clock to output, max  166.4      166.5       +0.1             168.8                   -2.3
m_axis_tdata   clk    clock to output, min  165.1      165.1       -0.0             165.7                   -0.7
m_axis_tlast   clk    clock to output, min  187.9      187.9       -0.0             186.6                   +1.3
m_axis_tvalid  clk    clock to output, min  181.5      181.5       +0.0             182.0                   -0.5
s_axis_tready  clk    clock to output, min  194.7      194.6       -0.1             194.8                   -0.2
scan_out       clk    clock to output, min  189.5      189.3       -0.1             191.6                   -2.2
ahb_hrdata     hclk   clock to output, min  102.3      102.3       -0.0             101.7                   +0.6
irq            hclk   clock to output, min  86.8       86.9        +0.0             86.7                    +0.2
scan_out       hclk   clock to output, min  144.0      143.9       -0.1             146.0                   -2.2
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
