.. ----------------------------------------------------------------
.. sampled_checks.rst  DRC windows and mutants drawn again
.. ----------------------------------------------------------------

=========================================
Run record: sampled checks drawn again
=========================================

1. Purpose
==========

Two checks of the sign-off command sample the design. The DRC deck runs on
52 of the die's 260 windows of about 10 um, and the mutants check draws 30
mutants over all modules and 20 more in the control logic. A whole sign-off
run uses one draw of each. For a review both were drawn again with
``--seed``, each draw in a run and an output folder of its own.

2. DRC windows
==============

The draws ran on the layout of commit 23f0003 (the lone end queue and the
post-route ECO stage), whose final DEF has the SHA-256 sum
``fd6bc4ed...abf2ad3e``. Each was started as
``signoff run signoff/cbf.toml --only drc --seed S -j 3 --out
build/signoff/drc.S``. The table below gives each draw's result.

=====  ===========  ===============  ==============  ==========
Seed   DRC markers  Stock markers    Stock rules     Time (s)
=====  ===========  ===============  ==============  ==========
11     0            36,843           14              518
12     0            36,306           14              521
13     0            38,338           15              503
14     0            38,543           14              497
15     0            37,241           15              502
16     0            36,500           13              484
=====  ===========  ===============  ==============  ==========

No draw found a marker that the sign-off command judges, so nothing was
fixed in the layout. The stock markers are in rules that the kit's stock
blocks break as well (GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3,
M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4 and the AUX.2 via rules from V2 to
V7), which the command counts and does not judge.

``scripts/drc_windows.py`` finds the window of each clipped GDS that a draw
checked and counts the distinct ones. The six draws together covered 152 of
the 260 windows. With the default draw of the trial release run on the
previous layout (same die, same windows) they covered 159. The script
places a window by the median centre of its layers' extents, and in draw 14
two windows fell on one grid place, so the counts may be one or two low.
The 101 windows that no draw reached are unchecked. The script stops with an
error on a folder that holds no window (tried on the output of a run without
the DRC check).

3. Mutants
==========

Two more draws of the mutants check were run on the RTL with the lone end
queue, each as ``signoff run signoff/cbf.toml --only mutants --seed S -j 4
--out build/signoff/mutants.S``, first with the testbench of commit
437a68a and again with the checks that followed from the survivors
(commit d8c3f4a). The table below gives the share caught. The sign-off
command sets aside mutants that it proves equivalent.

=====  ======================  ======================  ======================  ======================
Seed   All, first              Control, first          All, with new checks    Control, with new checks
=====  ======================  ======================  ======================  ======================
11     27 of 30 (1 equal)      18 of 20 (2 equal)      29 of 30 (1 equal)      18 of 20 (2 equal)
12     28 of 30                16 of 20 (3 equal)      28 of 30                16 of 20 (3 equal)
=====  ======================  ======================  ======================  ======================

Eleven mutants survived the first runs. Each is listed below with its
cause and what was done. ``make unit-survivors`` applies each mutant that
a new check catches to a copy of the RTL, runs the check on the copy (it
must fail) and on the clean RTL (it must pass).

=====  ==============================================  ==================================================  ================================
Draw   Mutant                                          Cause                                               Test, result
=====  ==============================================  ==================================================  ================================
11     Lone end count decrement condition inverted     No run held more than four lone ends, so the        ``lone_ends`` case in
       (tile buffer)                                   queue limit was never reached                       ``+test=tile_boundaries``: six
                                                                                                           lone ends behind a stalled MAC.
                                                                                                           Caught by the draw.
11     Configuration valid flag not cleared by a       Soundings keep the configuration they captured,     ``s_axis_tready`` must be low
       fabric reset (configuration crossing)           so reports did not change                           from the sixth clk edge of
                                                                                                           ``hresetn``. Caught by the draw.
11     Bit 9 of a partial sum stuck at 0 (lane 1       Equivalent. The bit feeds only an add whose other   None possible. An exhaustive
       scale)                                          operand is 0 below bit 17, so it never reaches      run over all 4,096 inputs found
                                                       the kept bits                                       no difference.
12     Bit 6 of a partial sum, subtract made add       Equivalent, as above                                None possible, as above
       (lane 1 scale)
11     Feedback CORDIC busy ends a cycle early         RUN ends in the cycle of the last write-back, so    Feedback unit bench check
                                                       reports and timing within the limit do not change   ``program_drained``. Survives
                                                                                                           the draw, which runs only the
                                                                                                           top-level testbench.
11     Feedback issue waits on register 10 for         Results are right and the longest group takes 110   Feedback unit bench check
       operand y                                       cycles, within the limit of 150                     ``issue_hazard``. Survives the
                                                                                                           draw, as above.
12     Feedback ``group_total`` load condition stuck   Equivalent. The register is written on every path   None possible
       at 1                                            out of the wait state before it is read
12     Pivot CORDIC input load condition inverted or   The inputs come from clock-gated read registers     None possible at RTL
       stuck at 0 (three mutants, angle unit)          that hold during the cycles of every load, so the
                                                       same values are captured
12     Scan enable of one register-file clock gate     ``test_mode`` is 0 in every functional run, and     None at RTL. The scan shift
       stuck at 0                                      the scan chains exist only in the layout            check of the own checks runs
                                                                                                           with ``test_mode`` at 1 on the
                                                                                                           netlist.
=====  ==============================================  ==================================================  ================================

Two survivors are caught by the new testbench checks. Two more are
caught only by unit bench checks, which the draw does not run, and seven
cannot change what the RTL testbench can see. The unit checks assert a
design rule (no stall without a hazard, RUN ends with the CORDIC empty)
rather than a figure of the specification. The ``s_axis_tready`` check
covers only the time that ``hresetn`` is low, and the rest of the
window of *Torrevieja-CBF Specification*, section 7.3, is unchecked.
Whether the scan-enable mutant is caught by the scan shift check was
not run.
