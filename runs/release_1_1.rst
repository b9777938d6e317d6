.. ----------------------------------------------------------------
.. release_1_1.rst  Release runs of release 1.1
.. ----------------------------------------------------------------

=======================
Run record: release 1.1
=======================

1. First attempt
================

The first candidate for release 1.1 was commit 761598d. It held the RTL
changes of review findings R23 and R25 (commit d0f5fd7), the K define, the
new testbench cases, the hand-off views on the sign-off's own extraction
and the pins fixed at the positions of release 1.0. Run release-1.1 built
it in a fresh clone with ``build/`` a link to an empty folder, at the
pinned 4 threads::

    make signoff-release TOOL_THREADS=4 SIGNOFF_CORES=4

It ended SIGNOFF FAIL with 29 checks passed, and one own check failed
(excerpt in ``release_1_1_attempt_excerpt.txt``)::

    FAIL  record       16 of 18 items passed, 0 s
    SIGNOFF FAIL cbf (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults
    clock_tree: FAIL clk insertion 318.5 ps at u_feedback_unit.snr[145]$_DFFE_PP_/CLK, limit 300 ps

The record still held release 1.0, while the cell area had grown by 2.6%
and the timed endpoints by 2.5%, more than its 2% allows. A whole run with
``--record`` wrote the candidate's figures afterwards (release-1.1-record).
The ``clk`` insertion at SS was 318.5 ps against the 300 ps of the
requirements (215.8 ps in release 1.0). The tree had 10,184 sinks in 8
levels and a latency of 230.3 to 316.5 ps at the tree step, against 9,922
sinks in 6 levels and 127.5 to 213.4 ps in release 1.0. Six trials of the
tree builder's settings did not bring it back (rows ``cts-*`` in
``runs.csv``). CI also failed on that commit, in ``check-floorplan``::

    check_floorplan: FAIL utilization: outline sized for 57.6% of the synthesized area, target 56%

2. Cause and fix
================

Both misses came from the spare record of R25, a 256-bit register behind
the Gram buffer's head, of which synthesis kept 211 flops. Its 76.9 um2 of
flops and their multiplexers took the synthesized area from 8,197.4 um2
(release 1.0) to 8,375.5 um2, so the frozen outline no longer started
within 1% of 56%. The trial without the spare (``cts-no-spare``) gave 9,973
sinks in 7 levels and 137.1 to 220.5 ps, so the extra sinks were what
moved the tree builder to its deeper tree.

Commit 7e038d3 keeps the spare at the outputs of its SRAM pair, which hold
the last word read while the pair is idle. A write to that pair replaces
the outputs, so the spare is then dropped and its slot read again
(*Torrevieja-CBF Specification*, section 4.1). The function is unchanged:
all twelve top-level runs pass at K = 2 and K = 3 with the same figures,
among them the empty runs of R25 (run record "Testbench at K = 3",
section 4), and the Gram unit bench fails when the re-read is taken out.
Three new design assertions are each seen to fail under a forced fault.

The table compares the first attempt with the layout of the fix, whose
figures a whole run with ``--record`` wrote into ``runs/signoff.csv``
(spare-sram-record, commit 08691a7) before the second release run.

=====================================  ==================  ==================
Figure                                 release-1.1         spare-sram-record
=====================================  ==================  ==================
Synthesized area (floorplan sizing)    8,375.5 um2         8,209.3 um2
Starting utilization, frozen outline   57.6% (fails)       56.4%
``clk`` sinks, tree levels             10,184, 8           9,974, 7
Latency at the tree step, SS           230.3 - 316.5 ps    131.9 - 215.2 ps
``clk`` insertion and skew, SS         318.5 ps, 12.2 ps   222.0 ps, 22.2 ps
Setup slack, SS, ``func``              +14.8 ps            +26.3 ps
Hold slack, FF                         +9.8 ps             +9.9 ps
Placed cells                           57,683              55,945
Cell area                              8,855.4 um2         8,627.4 um2
Timed endpoints                        53,581              52,531
Power on the workload (TT)             54.5 mW             54.0 mW
=====================================  ==================  ==================

3. Second release run
=====================

The second candidate is commit 6390fcb, which holds the fix, the views and
pictures of its layout, and its record. ``make signoff`` also runs ``make
equivalence-final`` from this commit on. Run release-1.1-2 built it in a
fresh clone with an empty ``build/`` at 4 threads, with the command of
section 1. The flow, the views' extraction, the whole sign-off run at the
release bars, the own checks and the proof of the final netlist took
94 minutes. The final DEF has the SHA-256 sum ``1fd008c5...c490437d3``,
the same as that of the record run, built in another folder.

4. Results
==========

The sign-off run passed at the release bars, with the record check among
its 30 checks, and so did the own checks and the proof of the final
netlist (excerpt in ``release_1_1_excerpt.txt``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        36 of 36 items passed, 1402 s
    PASS  drc          3 of 3 items passed, 4467 s
    PASS  mutants      2 of 2 items passed, 4972 s
    PASS  gatesim      24 of 24 items passed, 4991 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cbf: 30 passed; not applicable: frozen, antenna, levels, faults
    clock_tree: PASS clk insertion 222.0 ps at u_engine.register_file.slots[0].words[8].halves[0].value[9]$_DFF_P_/CLK, limit 300 ps
    checks: 6 passed, 0 failed
    equivalence: PASS, full proof

The main figures are given below with those of release 1.0.

=====================================  ==================  ==================
Figure                                 release-1.0         release-1.1-2
=====================================  ==================  ==================
Setup slack, SS, ``func``              +28.0 ps            +26.3 ps
Hold slack, FF                         +9.9 ps             +9.9 ps
Setup slack, SS, ``shift``             +5,534 ps           +5,544 ps
Cycles per group x K                   972.0               972.0
Placed cells                           56,066              55,945
Cell area                              8,631.9 um2         8,627.4 um2
Starting utilization                   56.0%               56.4%
Static drop, VSS and VDD               2.36%, 1.90%        2.36%, 1.92%
Power on the workload (TT)             54.2 mW             54.0 mW
``clk`` insertion and skew, SS         215.8 ps, 18.8 ps   222.0 ps, 22.2 ps
``hclk`` insertion and skew, SS        53.7 ps, 0.7 ps     53.4 ps, 0.6 ps
Register file read and write slack     +473.2, +172.8 ps   +335.1, +181.9 ps
Utilization, overall and centre        59.0%, 61.3%        59.0%, 61.0%
SLVT share                             7.6%                7.8%
Mutants caught, all and control        30 of 30, 20 of 20  30 of 30, 20 of 20
Lines and branches covered             99.1%, 97.9%        99.1%, 97.8%
Testbench time in Verilator            26.1 s              34.7 s
=====================================  ==================  ==================

The register file's read slack fell by 138 ps, still far above the block's
worst path. The rtl check leaves 563 of 31,272 compare points of the final
netlist on 20,000 random cycles (the angle unit's ``scaled`` and
``real_x`` registers), where ``make equivalence-final`` proves all 1,533
compare points of its reference.

5. Hand-off
===========

``make handoff`` passed its gate on the report of this run and wrote 19
files, whose manifest is ``release_1_1_manifest.txt``. The three SPEF
files are equal without their date lines (SHA-256
``8eac0ee4...a02ac298``) and equal the whole run's extraction.

``make handoff-compare`` in the same checkout failed on one figure at
every corner. OpenROAD's slack equalled the sign-off's within 0.001 ps at
all 62,605 endpoints of each corner, and 47 of the 48 bus figures of each
model lie within 5 ps of the flat timing. The setup of ``m_axis_tready``
does not::

    m_axis_tready  clk    setup                 167.1      149.7       -17.4 *            167.1          -17.4 *
    SS: 47 within 5.0 ps, 1 over, 0 not on every side, 5 crossings in the model only

The model asks 17.4 ps less setup than the flat timing at SS (11.3 ps at
TT, 8.3 ps at FF), so it is optimistic there. The worst path from that
input runs through the queue counter of the report stream to
``u_report_stream.queue_count[1]``, and on the way from output CON to
output SN of an FAx1 cell. With that arc disabled on every FAx1 cell
(``set_disable_timing -from CON -to SN``, 3,465 cells) in a scratch
session on the same inputs, the flat timing at SS gives 149.68 ps, the model's figure exactly, against 167.09 ps with
it. The model writer therefore leaves out arcs between two outputs of a
cell. The other 47 figures of each corner agree with the
sign-off within 0.4 ps.
The integration notes give the margin that the top level must keep.

6. Not done
===========

- The model error on ``m_axis_tready`` is not mended. OpenROAD's
  ``write_timing_model`` on the same DEF, SPEF and constraints at SS, in
  a scratch session outside the flow, gave a setup of 144.1 ps and a hold
  of 87.6 ps there (flat 167.1 and 102.3 ps), so that timer would not
  mend it. A fix in the model generation, such as setup figures taken
  from the flat timing at inputs whose paths cross such arcs, or a layout
  whose worst path from that input avoids the arc, needs another release
  run.
- The release bars are those of the sign-off command. Antennas are not
  checked, since the kit has no antenna rules, and the DRC deck ran on 52
  of the 260 windows.
- SRAM timing, power and drop rest on typical-only views and are
  estimates. The spare record relies on the SRAM outputs holding while
  the macro is idle, as the project's SRAM models do.
