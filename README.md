# Torrevieja-CBF

Torrevieja-CBF is the compressed beamforming feedback engine of a Wi-Fi 6E
station SoC. It takes the PHY's 4x4 channel estimates for up to 512 tone
groups per sounding, forms each group's Gram matrix in block floating point,
diagonalizes it by six sweeps of two-sided complex Jacobi on CORDIC rotation
lanes, and turns the eigenvectors and eigenvalues into quantized Givens
angles and per-stream SNRs for the MAC. It is one flat ASAP7 block with six
SRAM macros, closing at 960 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed layout](doc/images/placed.png)

The picture is the placed design of release 1.2, commit 591ad1d (`make
images` writes it, the routed one, `doc/images/routed.png`, and the
congestion map; they were drawn from a build at 591ad1d's RTL whose final
DEF equals that of run release-1.2).

## Results

The table compares the targets with the measured figures of run
release-1.2, which built release 1.2 at commit 591ad1d from a clean
checkout (run record [runs/release_1_2.rst](runs/release_1_2.rst)), and
with those of run release-1.1-2, which built release 1.1 at commit
6390fcb (run record [runs/release_1_1.rst](runs/release_1_1.rst)).
Release 1.0 (commit d8c3f4a, [runs/release_1_0.rst](runs/release_1_0.rst))
is the earliest. Figures of other runs name their run.

| Target | release-1.2 (591ad1d) | release-1.1-2 (6390fcb) |
|---|---|---|
| Compute clock 960 MHz (1.041 ns) at SS, `func`, 5% OCV, 30 ps uncertainty | setup WNS +25.8 ps, TNS 0 | +26.3 ps |
| Hold, 8 ps uncertainty, at every corner | worst +10.2 ps (FF) | +9.9 ps (FF) |
| Scan shift at 100 MHz, `shift` | setup WNS +5,498 ps, hold as `func` | +5,544 ps |
| Cycles per group x K at most 972 | 486.00 x 2 = 972.0, no margin; no step period lost at any boundary of the boundary cases (`test=tile_boundaries`) | 972.0 |
| About 48,000 placed cells, K nearest it | K = 2; 56,845 placed cells | 55,945 |
| Starting utilization 56%, 3:2 | 56.6% of the synthesized area in the frozen core 188.028 x 125.010 um; 59.6% routed, centre region 61.5% (limit 65%) | 56.4%; 59.0%, centre 61.0% |
| Insertion at most 300 ps, skew at most 40 ps at SS | clk 244.7 ps / 28.4 ps; hclk 57.6 ps / 1.5 ps | clk 222.0 / 22.2 ps; hclk 53.4 / 0.6 ps |
| Static IR drop at most 3% per rail | 2.38% (16.6 mV) on VSS, 1.92% on VDD | 2.36%, 1.92% |
| SLVT on at most 25% of instances | 8.0% | 7.8% |
| Signals on M1 to M7, supply on M8 and M9 | routing and grid checks pass; DRC (52 of 260 windows) and LVS pass | pass |
| Register file: worst read and write slack, share of cell area | read +328.0 ps, write +109.8 ps; 6.2% (12.4% with the logic that feeds only it) | +335.1, +181.9 ps; 6.2% (12.0%) |
| Coverage at least 90% of lines and branches | 98.9% lines, 97.4% branches | 99.1%, 97.8% |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Power on the sustained workload | 54.6 mW at 1.041 ns (TT, SRAMs as specified; the repeated SRAM read of R26 is not in the SRAM views' power) | 54.0 mW |
| Hand-off views from the signed-off run | packaged by `make handoff` (19 files, [manifest](runs/release_1_2_manifest.txt)); models within 0.9 ps of the sign-off at every port and corner, no worst port path across an arc between two outputs of a cell (`make handoff-compare` in the release checkout) | packaged; `m_axis_tready` setup 17.4 ps optimistic at SS |

## Deviations from the requirements

The built design differs from the requirements in four places, each with
its reason and figure in *Torrevieja-CBF Specification*, section 10:

- six of the eight register-file read ports are built, because the schedule
  derived from the CORDIC latencies never uses ports 6 and 7;
- K = 2 groups are in flight, not the planned 3, since K = 2 comes nearest
  the planned cell count; a 250-group sounding then takes 126.5 us at
  1.041 ns, against 84.3 us (about 85 us) at K = 3;
- 56,845 cells are placed in release 1.2 (55,945 in release 1.1, 56,066
  in release 1.0), against about 48,000, because the plan's estimates were low for the
  rotation lanes (about 8,300 cells each against 5,400) and the feedback
  unit (10,200 against 6,000); the planned size is corrected, and the
  design is neither padded nor cut;
- the static drop of 2.38% (16.6 mV) is computed by the sign-off command at
  the typical corner, as a share of its 0.70 V supply; the same 16.6 mV is
  2.6% of the SS supply of 0.63 V, and the drop with SS currents was not
  computed.

## Status

**Release 1.2 is commit 591ad1d.** Run release-1.2 built it in a clean
checkout with an empty `build/` at 4 threads: the whole flow to GDS, the
hand-off views on the sign-off's own extraction, the sign-off command at
the release bars in both modes at SS, TT and FF, the own checks and the
proof of the final netlist. It ended **SIGNOFF PASS** with 30 checks, the
own checks 6 of 6, and 1,533 of 1,533 compare points proved (run record
[runs/release_1_2.rst](runs/release_1_2.rst), with the
[excerpt](runs/release_1_2_excerpt.txt)). The record was written first by
a whole `--record` run of the candidate (release-1.2-record). `make
handoff` then packaged the views, and `make handoff-compare` passed at
SS, TT and FF in the same checkout, with no pending row. A clone carries
no
tags; the owner of the repository can name the releases with `git tag -a
v1.2 591ad1d -m "Release 1.2"`, `git tag -a v1.1 6390fcb -m "Release
1.1"` and `git tag -a v1.0 d8c3f4a -m "Release 1.0"`.

Release 1.2 fixes two findings of a reading of release 1.1's records. The
design no longer keeps data at idle SRAM outputs (R26): both SRAM models
now make read data unknown after an idle edge, as the kit's model does,
and the Gram buffer reads its spare again while it keeps it. The timing
models agree with flat timing at `m_axis_tready` (R27): the report
stream's queue count no longer adds after the ready. Release 1.1 (commit
6390fcb, [run record](runs/release_1_1.rst)) relied on held SRAM outputs,
and its models are 17.4 ps optimistic at `m_axis_tready`.

Release 1.0 is commit d8c3f4a (run record
[runs/release_1_0.rst](runs/release_1_0.rst)), with the same outline and
pins.

The hand-off views are rebuilt by `make handoff` into `build/handoff/`
from the database that the last whole sign-off run judged, and only if
that run ended SIGNOFF PASS: GDS, LEF, timing models at SS, TT and FF,
netlists with and without supplies, SPEF, stand-alone SDC of `func` and
`shift`, and a `MANIFEST` of SHA-256 sums. The LEF and the timing models
are committed in `views/`, and every whole sign-off run holds them to the
rebuilt ones. *Torrevieja-CBF Integration Notes* is the hand-off document.

After a release, nothing in `rtl/`, `constraints/`, `flow/` or
`signoff/` changes without a reason that a report, a review finding or a
failing test gives, named in the commit.

Closed:

- specification, interface, hand-off notes and review table (R1 to R27,
  R18 to R22 from the review of the changed architecture, R23 to R25 from
  the review of the derivative at K = 3, whose R24 belongs to the
  derivative, R26 and R27 from the records of release 1.1);
- bit-exact reference model with its self-tests, vectors in `tests/cases`;
- full-size RTL at K = 2, K chosen at build time, unit benches for every
  block, top-level testbench with twelve runs (sounding boundaries of the
  tile path, soundings of 16 + r groups for r = 1 to 15 and runs of empty
  soundings among them, with a per-tile drift check), the throughput stall
  self-test, mutants and coverage in CI;
- the whole testbench, the unit benches and the schedule table bench run
  at K = 3 in the simulator, again on the RTL of release 1.1
  ([run record](runs/k3_testbench.rst));
- constraints by mode, floorplan, grid, scan (8 chains), clock trees,
  routing, the post-route ECO stage ([run record](runs/eco_stage.rst)),
  GDS and the release runs;
- own checks: scan shift, four-state reset, clock tree, register file,
  utilization, SLVT share, floorplan and scan targets;
- worst paths and congestion of the release 1.0 layout, refreshed at the
  release 1.2 layout ([run record](runs/worst_paths.rst), section 8), and
  its congestion map (`doc/images/congestion.png`);
- DRC and mutants drawn again on release 1.0 ([run record](runs/sampled_checks.rst));
- hand-off views on the sign-off's own extraction, the footprint as the
  models' area, and the final netlist proved equal to the RTL
  (`make equivalence-final`, part of `make signoff` from release 1.1,
  [run record](runs/handoff_views.rst)).

**RTL freeze** was declared at commit 9c39cc0. The changes since, each
from a review finding or a failed check and named in its commit, are
listed below.

| Commit | Change | Reason |
|---|---|---|
| 59c964d | lone end queue of the tile buffer (release 1.0) | an end-only tile held the second tile bank (R18) |
| 3fe9c94 | schedule search capped at the six built read ports, K = 2 netlist unchanged (release 1.0) | the fallback would have built ports 6 and 7 (R20) |
| 6d1c202 | K chosen at build time by the define `CBF_SLOTS`, default 2, netlist unchanged | the derivative at K = 3 is the same RTL |
| d0f5fd7 | tile places released group by group, feedback unit starts on groups as they land, one end queue of K + 2 entries | a sounding of 16m + r groups with small r stalled the next sounding's first load (R23) |
| d0f5fd7 | spare record behind the Gram buffer's head | two empty soundings in a row lost a step period at K = 3 (R25) |
| 7e038d3 | the spare held at the outputs of its SRAM pair instead of 211 flops | the spare's flops took the frozen outline to 57.6% starting utilization and the `clk` tree to 318.5 ps insertion (run release-1.1) |
| 8207b44 | the spare's SRAM pair reads the spare's slot again in every cycle that keeps it (release 1.2) | SRAM read data are unknown after an idle edge in the kit's model, and the spare turned unknown (R26) |
| a32db66 | the report stream's queue count selected by the read, no adder after `m_axis_tready` (release 1.2) | the port's worst path crossed a full adder's CON-to-SN arc, which the timing models leave out (R27) |

The outline is fixed: die 192.348 x 129.330 um, core 188.028 x 125.010 um
at (2.16, 2.16), set in `flow/config.mk` (`CBF_FROZEN_CORE`) and held by
the die-area goal of the limits and the core-area goal of
`signoff/cbf.toml`. From release 1.1 every signal pin is also fixed where
release 1.0 put it (`flow/pin_plan.tcl`, generated by
`scripts/pin_plan.py` from the LEF of release 1.0).

Open:

- the spare's repeated read keeps one Gram SRAM pair enabled in nearly
  every cycle while records wait (370,802 pair reads on the workload
  against 1,273, `make sram-reads`); the SRAM views cannot show its power,
  and a read ahead of the pop would cost less;
- the throughput goal holds with no margin (972.0 against 972), so any
  lost step period fails it;
- runs of more than K + 1 empty soundings in a row lose step periods (up
  to 1,620 cycles at K = 2); the specification allows it, and
  `make bench-empty-report` prints them without a limit;
- at K = 3 the testbench ran in the simulator and in the sign-off's
  bench (design and bench checks, `make bench-signoff-k3`), but not at
  gate level or under mutants ([run record](runs/k3_testbench.rst));
- the proof of the final netlist is not part of CI, which proves the placed
  netlist;
- nine mutants of the two extra draws on the RTL of release 1.0 survive
  the top-level testbench: two are caught only by unit bench checks, and seven cannot
  change what the RTL testbench sees ([run record](runs/sampled_checks.rst));
- the ECO stage reduced, but did not close, a clk period tightened to
  960 ps for its demonstration (-67.2 to -4.9 ps);
- the one-iteration CORDIC fallback of the specification (section 9) is not
  built; at K = 4 it has no schedule;
- SRAM timing, power and drop rest on the kit's typical-only fake SRAM
  views and are estimates; the kit
  has no antenna rules, and the DRC deck ran on a sample of windows (159
  of 260 over seven draws);
- the locked limits give `cells = 96000`, twice the 48,000 placed cells of
  the requirements; that bound is not binding here and is left as locked.

## Build and test

The CI test command is `make ci` (`.ci/run` installs what it needs and
calls it). It runs the model's self-tests and a check that the committed
vectors are the generator's, the sign-off command on the design, the
testbench and its throughput stall self-test, mutants and coverage, the
flow through detailed placement, the
equivalence proof of the placed netlist, the early sign-off on the placed
DEF and the floorplan and scan check. It took 1,752 s (29 minutes) on
commit 591ad1d, the release 1.2 candidate, in a fresh clone with an empty
HOME, with all 11 steps passed (1,620 s on commit aae47d3).

| Command | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make unit` | the unit benches of each block |
| `make place` | synthesis through detailed placement |
| `make signoff` | the whole flow to GDS, then every sign-off check, the own checks and the proof of the final netlist |
| `make signoff-release` | the same at the release bars, on which nothing may stay open |
| `make handoff` | the hand-off views of the signed-off database into `build/handoff/`, after `make signoff` |
| `make views` | copies the rebuilt LEF and timing models into `views/` |
| `make handoff-compare` | the timing models against flat timing and the sign-off's slack at every corner |
| `make equivalence-final` | the final layout's netlist proved equal to the RTL, with its compare points |
| `make worst-paths images` | worst paths at SS and FF, layout pictures and the congestion map |
| `make bench-stall-test` | the throughput checks seen to fail on 20 lost step periods |
| `make bench-runs` | every testbench run in the simulator, one line each; `make SLOTS=3 bench-runs` at K = 3 |
| `make bench-empty-report` | runs of four, five and eight empty soundings, with their drift printed only |
| `make checks` | the own checks on the latest layout stage |
| `make model-test` | the reference model's self-tests |

The design needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Verilator,
KLayout and Python 3. The synthesis, place-and-route, simulation and
equivalence tools, their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `cbf_top` is the top |
| `model/` | bit-exact reference model, its self-tests and the vector generator |
| `tests/` | top-level testbench (`tb/`), generated vectors (`cases/`), macro and cell models (`models/`), unit benches (`unit/`), scan and four-state benches |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | flow settings and Tcl hooks: floorplan, macros, pins, grid, scan, clock tree |
| `scripts/` | own checks: utilization, SLVT share, floorplan and scan, clock tree, register file |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of runs that decided something |
| `views/` | the committed LEF abstract and timing models, generated by `make handoff-views` |
| `tools/` | everything that names a particular tool |
