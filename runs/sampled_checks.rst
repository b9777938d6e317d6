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
