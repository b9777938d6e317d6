# Torrevieja-CBF

Torrevieja-CBF is the compressed beamforming feedback engine of a Wi-Fi 6E
station SoC. It takes the PHY's 4x4 channel estimates for up to 512 tone
groups per sounding, forms each group's Gram matrix in block floating point,
diagonalizes it by six sweeps of two-sided complex Jacobi on CORDIC rotation
lanes, and turns the eigenvectors and eigenvalues into quantized Givens
angles and per-stream SNRs for the MAC. It is one flat ASAP7 block with six
SRAM macros, closing at 960 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed layout](doc/images/placed.png)

The picture is the placed design of the `cbf` base of release 2.2, with
its 32 spare clusters (run release-2.2-cbf-base-record; `make images`
writes it, the routed one, the congestion map and
[spares.png](doc/images/cbf_eco/spares.png), the final layout with the
clusters outlined and the spares that the ECO used filled in red). The
derivative `cbf_k3` has its own in
[doc/images/cbf_k3/](doc/images/cbf_k3/placed.png).

The block comes in two configurations of the same RTL. `cbf` holds K = 2
tone groups in flight and is the default of every target; `cbf_k3` holds
K = 3, one group every 324 cycles, on its own outline (`make
CONFIG=cbf_k3 ...`, *Torrevieja-CBF Specification*, section 11). Release
2.2 makes each of them in two steps: a base, which is release 2.1 with
spare cells, built from `rtl/` and judged under `signoff/cbf.toml` or
`signoff/cbf_k3.toml`, and a metal-only ECO on that base's final layout,
`cbf_eco` and `cbf_k3_eco`, which raises the report's events at its last
beat (*Torrevieja-CBF Interface*, section 4.2). The ECO's RTL and
testbench are the patch `eco/report_events.patch` applied by make to a
copy in `build/eco/src`, and `make CONFIG=cbf_eco ...` builds and judges
it in `build/cbf_eco/`.

## Results

The table compares the targets with the measured figures of the two
ECO layouts of release 2.2, at commit d0202be (cbf_eco) and 2a9ab10 (cbf_k3_eco), each judged by a
whole `--record` run in a clean checkout beside the project with an empty
`build/`, which rebuilt its base from `rtl/` and the flow scripts and then
ran the ECO: runs release-2.2-cbf-eco-record and release-2.2-k3-eco-record
(run records [runs/spares_eco_2_2.rst](runs/spares_eco_2_2.rst) and
[runs/release_2_2.rst](runs/release_2_2.rst)). The bases were judged
before any change to the function by runs release-2.2-cbf-base-record
and release-2.2-k3-base-record, both SIGNOFF PASS; their figures follow
the table. Figures of other runs name their run. The release runs of
2.2 from one clean checkout have not been run yet (see Status).

| Target | `cbf_eco`, release-2.2-cbf-eco-record | `cbf_k3_eco`, release-2.2-k3-eco-record |
|---|---|---|
| Compute clock 960 MHz (1.041 ns) at SS, `func`, 5% OCV, 30 ps uncertainty | setup WNS +25.4 ps, TNS 0 (base +25.4) | +31.8 ps, TNS 0 (base +31.8) |
| Hold, 8 ps uncertainty, at every corner | worst +9.9 ps (FF) | +9.9 ps (FF) |
| Scan shift at 100 MHz, `shift` | setup WNS +5,522 ps, hold as `func` | +5,485 ps |
| Cycles per group x K at most 972 | 486.00 x 2 = 972.0 | 324.00 x 3 = 972.0, groups in flight exactly 3 |
| About 48,000 placed cells | 55,692 (768 of them spares) | 58,714 (768 spares) |
| Starting utilization 56%, 3:2, outline fixed | **54.9%** of the frozen core 188.028 x 125.010 um, on the synthesized netlist without spares (the floorplan check's band is 55 to 57%, a listed miss); 58.8% routed with the spares | 55.0% of the frozen core 191.700 x 128.250 um; 58.6% routed |
| Insertion at most 300 ps, skew at most 40 ps at SS | clk 274.2 / 16.4 ps; hclk 63.2 / 0.8 ps | clk 275.3 / 24.2 ps; hclk 64.6 / 1.5 ps |
| Static IR drop at most 3% per rail | 1.46% (10.2 mV) | 1.71% (12.0 mV) |
| SLVT on at most 25% of instances | 7.5% | 11.7% |
| Signals on M1 to M7, supply on M8 and M9 | routing and grid checks pass; DRC (sampled windows) and LVS pass | pass |
| Coverage at least 90% of lines and branches (patched RTL) | 98.96% lines, 97.49% branches | 98.96% lines, 97.63% branches |
| Mutants: 26 of 30, 14 of 20 in control (patched RTL) | 30 of 30, 20 of 20 in control | 30 of 30, 20 of 20 in control |
| Power on the sustained workload at TT, goal 46.4 / 48.5 mW | **36.10 mW** (base 36.10, release 2.1 35.75) | **37.72 mW** (base 37.72, release 2.1 37.73) |
| Metal-only: frozen `base_layers`, `pins`, `pin_order`, `outline`, `ports` on the base's final DEF | 0 cells added, removed, resized or moved; 41 nets rerouted | 0, 0, 0, 0; 40 nets rerouted |
| Spares: 1 to 2% of the standard-cell area, every cell within about 25 um of a cluster | 32 clusters, 107.8 um2, 1.27%; farthest cell 17.8 um (25.1 um Manhattan); 19 used | 32 clusters, 107.8 um2, 1.19%; 20.0 um (28.3 um); 19 used |
| LEF a drop-in for release 2.0's | `make lef-check` passes, 277 pins, the LEF equal to its base's | passes |
| Equivalence with the patched RTL | sign-off `equiv` and `rtl` pass; own proof 1,839 points | 1,995 points |
| Register file: worst read and write slack at SS, share of cell area (flops and gates; with their port logic) | read +446.4 ps, write +191.6 ps; 6.2% (12.0%) | read +402.6 ps, write +144.8 ps; 8.5% (16.1%) |

The register file's figures of the four layouts of release 2.2 come from
`make checks` on the same layouts rebuilt at commit c9a2ea7 in runs
release-2.2-cbf-rebuild and release-2.2-k3-rebuild, whose LEFs and timing
models equal the committed views that the records' `rebuilt` checks
passed against ([run record](runs/release_2_2.rst), sections 2 and 3).
The ECO changes no register-file path. Every routed run's excerpt in
`runs/` is written by `make run-excerpt`, which fails on a log without
the register file's read slack, write slack and area share.

The bases of release 2.2, from their record runs, against release 2.1:

| Figure | `cbf` base | `cbf` 2.1 | `cbf_k3` base | `cbf_k3` 2.1 |
|---|---|---|---|---|
| Setup WNS at SS / hold WNS | +25.4 / +9.9 ps | +25.4 / +10.1 ps | +31.8 / +9.9 ps | +20.4 / +10.3 ps |
| clk insertion / skew at SS | 274.2 / 15.0 ps | 273.6 / 16.0 ps | 275.3 / 24.2 ps | 290.2 / 20.5 ps |
| Placed cells, cell area | 55,692, 8,607 um2 | 54,298, 8,431 um2 | 58,714, 9,200 um2 | 58,380, 9,082 um2 |
| Power at TT | 36.10 mW | 35.75 mW | 37.72 mW | 37.73 mW |
| Static drop | 1.46% (10.2 mV) | 1.45% | 1.71% (12.0 mV) | 1.63% |
| Timed endpoints | 53,253 | 52,837 | 57,139 | 56,723 |
| Register file read / write slack, share of cell area | +446.4 / +191.6 ps, 6.2% (12.0%) | +479.7 / +142.4 ps, share not recorded | +402.6 / +144.8 ps, 8.5% (16.1%) | +466.8 / +134.3 ps, share not recorded |

Release 2.2 changed at the ports only when `done`, `overflow` and
`partial` are raised: at the accepted last beat of a report instead of its
summary beat, and never for a report that a compute reset cuts. The
report stream's data, the reference model and the vectors are those of
release 2.1. In the layout it added the spare clusters to each base (R37)
and wired 17 spare gates and 2 spare flops by metal in each ECO.

Releases: 2.1 is commit afa51f1 ([run record](runs/release_2_1.rst)),
2.0 is 72dfb94 ([run record](runs/release_2_0.rst)), 1.2 is 591ad1d
([run record](runs/release_1_2.rst)), 1.1 is 6390fcb and 1.0 is d8c3f4a;
releases 1.x are of `cbf` alone.

## Deviations from the requirements

The built design differs from the requirements in these five places, each
with its reason in *Torrevieja-CBF Specification*, section 10, with the
figures of the runs that the results table names (release-2.2-cbf-eco-record
and release-2.2-k3-eco-record):

- six of the eight register-file read ports are built, because the schedule
  derived from the CORDIC latencies never uses ports 6 and 7;
- `cbf` holds K = 2 groups, the count that comes nearest the planned cell
  count, so a 250-group sounding takes 126.5 us at 1.041 ns; `cbf_k3`
  holds the planned K = 3 and takes 84.3 us (*Torrevieja-CBF Specification*,
  section 11);
- 55,692 cells are placed in `cbf` and 58,714 in `cbf_k3`, 768 spares
  each among them, against about 48,000, because the plan's estimates were
  low for the rotation lanes (about 8,300 cells each against 5,400) and the
  feedback unit (10,200 against 6,000); the planned size is corrected, and
  the design is neither padded nor cut;
- the static drop is computed by the sign-off command at the typical
  corner, as a share of its 0.70 V supply: 10.2 mV or 1.46% for `cbf` and
  12.0 mV or 1.71% for `cbf_k3`, which are 1.6% and 1.9% of the SS supply
  of 0.63 V; the drop with SS currents was not computed;
- the frozen outline of `cbf` holds the synthesized netlist at 54.9%
  starting utilization (`cbf_k3` 55.0%), below the 56% asked for and the 55
  to 57% band of the floorplan check, because the unit clock gates replaced
  the hold multiplexers and release 2.1 must keep the outline of release
  2.0; the outline was not resized and the check's failure is listed.

## Status

**Release 2.1 is commit afa51f1** and **release 2.0 is commit 72dfb94**,
for both configurations (run records
[runs/release_2_1.rst](runs/release_2_1.rst) and
[runs/release_2_0.rst](runs/release_2_0.rst)). A clone carries no tags;
the owner can name the releases with `git tag -a v2.1 afa51f1 -m
"Release 2.1"`, `git tag -a v2.0 72dfb94`, `git tag -a v1.2 591ad1d`, `git
tag -a v1.1 6390fcb` and `git tag -a v1.0 d8c3f4a`.

**Release 2.2 is not yet released.** Its four configurations have each
been judged by a whole `--record` run in a clean checkout beside the
project with an empty `build/`, at 4 threads and 8 sign-off cores, one
after the other:

| Run | Commit | Time | Result |
|---|---|---|---|
| release-2.2-cbf-base-record | a06d8d2 | 37 min | SIGNOFF PASS, 29 checks; own checks 7 of 7; 1,839 points proved |
| release-2.2-k3-base-record | f6fff3f | 47 min | SIGNOFF PASS, 29 checks; own checks 7 of 7; 1,995 points proved |
| release-2.2-cbf-eco-record | d0202be | 46 min | SIGNOFF PASS, 30 checks with frozen (0 cells added, removed, resized or moved, 41 nets rerouted); own checks 7 of 7; 1,839 points proved |
| release-2.2-k3-eco-record | 2a9ab10 | 51 min | SIGNOFF PASS, 30 checks with frozen (0 cells changed, 40 nets rerouted); own checks 7 of 7; 1,995 points proved |

Their figures stand in `runs/signoff.csv`, with excerpts of each report
in `runs/release_2_2_*_excerpt.txt`. Not run yet: the release runs
(`signoff run ... --release` of the four configurations from one clean
checkout, with `make handoff`, `make handoff-compare` and `make lef-check`
from the ECO runs), which the release needs. The figures above are
therefore those of the record runs, and no hand-off package of release
2.2 has been written.

How release 2.2 is made: `flow/spare_cells.tcl` places the spare
clusters on the bases (R37, *Torrevieja-CBF Specification*, section 8.6);
`eco/report_events.patch` changes the report stream and the testbench in a
copy (R36); `eco/report_events.tcl` wires the spares on each base's final
database and routes the changed nets; `signoff/cbf_eco.toml` and
`signoff/cbf_k3_eco.toml` judge the result with the base's limits, a
frozen table on the base's final DEF (R38) and goals of zero cells added,
removed, resized or moved. `make CONFIG=cbf_eco signoff` from a clean
checkout rebuilds the base from its sources and then runs the ECO; no
netlist, database or GDS is committed. The used spare flops keep their
names in the layout, and the final-netlist proof pairs them with the
patched RTL's registers by a map that the ECO stage writes (R39).

The hand-off views are rebuilt by `make handoff` (and `make CONFIG=cbf_k3
handoff`) from the database that the last whole sign-off run judged, and
only if that run ended SIGNOFF PASS: GDS, LEF, timing models at SS, TT and
FF, netlists with and without supplies, SPEF, stand-alone SDC of `func` and
`shift`, and a `MANIFEST` of SHA-256 sums. *Torrevieja-CBF Integration
Notes* is the hand-off document; its section 11 covers `cbf_k3`.

After a release, nothing in `rtl/`, `constraints/`, `flow/` or
`signoff/` changes without a reason that a report, a review finding or a
failing test gives, named in the commit.

Closed, for both configurations unless named:

- release 2.2 up to its release runs: spare clusters on both bases by a
  grid rule (32 clusters, 107.8 um2, 1.27% and 1.19% of the other cells,
  every cell within 20 um of one), the spare flops in the chains and
  behind closed gates that shift in scan; `make check-spares` with its
  self-test (`check-spares-test`, in CI); the change as a patch in `eco/`
  with `make eco-bench-test` (the cut report fails the released RTL and
  passes the patched RTL) and the unit bench of the patched report stream
  (`make eco-unit`, `make eco-unit-test`, in CI); the ECO stage on both
  bases with 17 spare gates and 2 spare flops, the frozen check at 0 cells
  changed, the sign-off's `equiv` and the own proofs of the ECO layouts
  (1,839 and 1,995 points), the ECO LEFs against release 2.0, and the
  review findings R36 to R39 with their cases
  ([run record](runs/spares_eco_2_2.rst));
- the register file's worst read and write slack and share of cell area
  of the four routed layouts of release 2.2, from `make checks` on their
  rebuilds (views equal to the committed ones), in the run record, each
  excerpt and the results tables; `make run-excerpt` writes a routed
  run's excerpt and fails without them (`run-excerpt-test`, in CI);
- specification, interface, hand-off notes and review table (R1 to R35;
  R28 and R31 closed in release 2.1);
- power recovery of release 2.1: SRAM clock gates with their lead, the
  spare at a stopped pair (R28: 370,802 Gram pair reads down to 1,273,
  `make sram-reads`), 96 unit clock gates, each its registers' only
  enable and open in reset, with an assertion each; power 35.75 mW and
  37.73 mW against goals of 46.4 and 48.5 mW, `make power-report` by
  group and unit, `make sram-clock` with the SRAM leads at SS and FF, each
  corner read from the sign-off's own extraction of the final layout
  (smallest 51.9 and 37.9 ps in `cbf`, 59.0 and 42.3 ps in `cbf_k3`, runs
  release-2.1-cbf and release-2.1-k3), and no hold buffer on an SRAM
  input, `make lef-check` and the pin plans in CI;
- bit-exact reference model with its self-tests, vectors in `tests/cases`;
- full-size RTL with K chosen at build time, unit benches for every block,
  the locked top-level testbench with twelve runs, the throughput stall
  self-test, mutants and coverage (in CI and in the sign-off runs for
  both), and gate-level simulation of every run in the sign-off at
  K = 2 and K = 3;
- constraints by mode, floorplan, grid, scan (8 chains), clock trees,
  routing, the post-route ECO stage ([run record](runs/eco_stage.rst)),
  GDS and the release runs;
- own checks: scan shift, four-state reset, clock tree, register file,
  utilization, SLVT share, floorplan and scan targets, supply points;
- `cbf_k3`: pins fixed where release 2.0 put them (R31); outline at 56% with its centre at 59.6% on the first global
  placement (R24), frozen with die and core area goals; supply points
  generated from its straps; the register file held east of Gram pair B
  by the floorplan check (R29); its final netlist proved equal to its RTL
  at K = 3 (1,689 compare points);
- the growth of wire and M6 overflow of release 1.2 traced to a register
  file cut around Gram pair A (R29, [run record](runs/worst_paths.rst),
  section 9), and the worst paths and congestion of both layouts (sections
  8 and 10, `doc/images/congestion.png`,
  `doc/images/cbf_k3/congestion.png`);
- hand-off views on the sign-off's own extraction, the footprint as the
  models' area, and the final netlist proved equal to the RTL
  (`make equivalence-final`, part of `make signoff`,
  [run record](runs/handoff_views.rst)).

**RTL freeze** was declared at commit 9c39cc0. The changes since, each
from a review finding or a failed check and named in its commit, are
listed below. Release 2.0 changed no RTL.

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
| 8cc5874, 7bf89d2 | one `ICGx4` clock gate per SRAM, enabled by its `ce_in`; the spare kept at its stopped pair, no repeated read (release 2.1) | every SRAM clock pin toggled in every cycle (15.5 mW), and R28 |
| cb12364, 829f26d | 96 unit clock gates in the Gram unit, Gram buffer, tile buffer, feedback unit and report stream, in place of hold multiplexers (release 2.1) | registers that hold between bursts were clocked in every cycle (power table, run record "Power recovery"; R32, R33, R35) |

The outline of `cbf` is fixed: die 192.348 x 129.330 um, core 188.028 x
125.010 um at (2.16, 2.16), set in `flow/config.mk` (`CBF_FROZEN_CORE`)
and held by the die-area goal of the limits and the core-area goal of
`signoff/cbf.toml`; every signal pin stays where release 1.0 put it
(`flow/pin_plan.tcl`). The outline of `cbf_k3` is fixed at die 196.020 x
132.570 um, core 191.700 x 128.250 um, in `flow/cbf_k3.mk`, and held by
the die-area and core-area goals of `signoff/cbf_k3.toml`.

Open:

- the floorplan check of `cbf` fails on its starting utilization: the
  gated netlist fills 54.9% of the frozen outline (56.6% in release 2.0),
  below the check's band of 55 to 57%, and the outline is held by the
  release. The check still fails; CI's step `check-floorplan-listed`
  passes only while the failures are exactly the misses listed in
  `flow/listed_misses.txt`, each with its reason and figure, and
  `make listed-misses-test` shows that comparison failing on an unlisted
  failure, a changed or passing miss, a cut log and a malformed list;
- R30: in `cbf_k3` rotation lane 1 sits under Gram pair A, not in the
  centre, because the plan's centre contents would take 68.3% of it; the
  two regions tried to hold it there cost 18 ps of slack and 20.6% of
  wire, or emptied the centre ([run record](runs/k3_derivative.rst));
- release 2.2 has no release runs yet: the four `--release` runs from
  one clean checkout, `make handoff`, `make handoff-compare` and the
  hand-off package of the ECO layouts are to come, so release 2.2 is not
  signed off and no views of it are handed off;
- the scan chains are stitched in netlist order, because the flow skips
  the first global placement and the stitch meets unplaced cells; the 128
  spare flops therefore end chain 7 in x order, and the scan input of a
  used spare comes from an unused one, which the ECO configurations'
  comparison holds at 0 with its reason;
- the spare gates' enables are cased to 1 in both modes, because the timer
  stops a clock at a gate with a constant-0 enable; the spares' scan
  paths are so timed as if their gates were open, and the functional
  mode's clock power of the spares rests on the workload, in which they
  never toggle;
- an unplanned whole sign-off run of `cbf_eco` ran for 30 minutes beside
  run release-2.2-k3-base-record and was stopped; it did not touch the
  record's folder;
- `cbf_k3` passes the control draw of the mutants at seed 11 with no
  margin (14 of 20; run record "Power recovery");
- the Gram unit's free-running pipeline registers, the rotation lanes, the
  angle unit and the sequencer keep free clocks; a gate over registers
  without a hold would add an enable whose stuck-at-1 mutant changes
  nothing (R35);
- two mutant survivors of the gated RTL are equivalent only given the
  fixed feedback program or the order of the states, and no tool proved
  them so ([run record](runs/power_2_1.rst), section 5);
- the throughput goal holds with no margin in both configurations (972.0
  against 972), so any lost step period fails it;
- runs of more than K + 1 empty soundings in a row lose step periods; the
  specification allows it, and `make bench-empty-report` prints them
  without a limit;
- CI took 73 minutes on commit 25971f6 on this session's machine, against
  about 20 asked: the sign-off command's bench check, run in the function
  steps of `cbf`, `cbf_k3` and both ECO configurations, builds the
  testbench in the simulator each time, and took 62 and 64 minutes of
  it in the two streams;
- gate-level simulation of both configurations runs in their sign-off
  runs, not in CI;
- the proof of the final netlist is not part of CI, which proves the placed
  netlist of `cbf`;
- nine mutants of the two extra draws on the RTL of release 1.0 survive
  the top-level testbench: two are caught only by unit bench checks, and
  seven cannot change what the RTL testbench sees
  ([run record](runs/sampled_checks.rst));
- the ECO stage reduced, but did not close, a clk period tightened to
  960 ps for its demonstration (-67.2 to -4.9 ps);
- the one-iteration CORDIC fallback of the specification (section 9) is not
  built; at K = 4 it has no schedule;
- SRAM timing, power and drop rest on the kit's typical-only fake SRAM
  views and are estimates; the kit has no antenna rules, and the DRC deck
  runs on a sample of windows;
- the locked limits give `cells = 96000` for both configurations, twice
  the 48,000 placed cells of the requirements; that bound is not binding
  here and is left as locked;
- the sign-off's lock check is not applicable in a checkout that lies
  outside the project's folder, as in the two record runs of release 2.0.

## Build and test

The CI test command is `make ci` (`.ci/run` installs what it needs and
calls it). It runs the model's self-tests and a check that the committed
vectors are the generator's, the sign-off command on the design, the
testbench and its throughput stall self-test, mutants and coverage, the
flow through detailed placement, the equivalence proof of the placed
netlist, the early sign-off on the placed DEF and the floorplan and scan
check held to its listed misses with the self-test of that comparison,
the LEF check of the placed abstract against release 2.0 and its
self-test, and the pin plan against its release LEF, all for `cbf`.
Beside them, in `build/cbf_k3/`, it runs for `cbf_k3` the sign-off
command's lock, design, bench, mutant and coverage checks and, on its own
placement, the floorplan check with its register-file test, the supply
points, the LEF check and the pin plan. For release 2.2 it also runs the self-test of the spare check, the
sign-off command's lock, design and bench checks on `cbf_eco` and
`cbf_k3_eco` (the patched copy), the unit bench of the patched report
stream with its failing run on the released module, and the patched
testbench's cut report on the released and the patched RTL, and the
self-test of the run excerpt (`run-excerpt-test`). It took
4,369 s (73 minutes) on commit 25971f6, in a fresh clone with an empty
HOME, with 24 of 24 steps passed and nothing else running; on this
machine (15 cores at 2.0 GHz) the sign-off command's bench check, which
builds the testbench in the simulator, took 2,763 s of it in the
`signoff-function` step and 956 s in the `eco-function` step of the `cbf`
stream, and 2,836 s and 1,022 s in the matching steps of the `cbf_k3`
stream. The 23 steps before the
run-excerpt self-test took 2,148 s on commit 6dd1e2d on another machine.
Release 2.1's
17 steps took 1,542 s on commit 5419e9e.

Every target takes `CONFIG=cbf_k3` to build and judge the derivative in
`build/cbf_k3/` (for example `make CONFIG=cbf_k3 signoff handoff
handoff-compare checks worst-paths images`); without it the target is
for `cbf`.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make unit` | the unit benches of each block |
| `make place` | synthesis through detailed placement |
| `make signoff` | the whole flow to GDS, then every sign-off check, the own checks and the proof of the final netlist |
| `make signoff-release` | the same at the release bars, on which nothing may stay open |
| `make handoff` | the hand-off views of the signed-off database into `build/handoff/`, after `make signoff` |
| `make views` | copies the rebuilt LEF and timing models into `views/` (`views/cbf_k3/` for the derivative) |
| `make handoff-compare` | the timing models against flat timing and the sign-off's slack at every corner |
| `make equivalence-final` | the final layout's netlist proved equal to the RTL, with its compare points |
| `make worst-paths images` | worst paths at SS and FF, layout pictures and the congestion map |
| `make bench-stall-test` | the throughput checks seen to fail on 20 lost step periods |
| `make bench-runs` | every testbench run in the simulator, one line each, at the configuration's K |
| `make bench-empty-report` | runs of four, five and eight empty soundings, with their drift printed only |
| `make checks` | the own checks on the latest layout stage |
| `make supply-points` | writes the static-drop supply points of the configuration from its floorplan's M9 straps |
| `make congestion-nets` | the nets through the gcells over capacity, and with `WIRE_BEFORE=DEF` the wire by unit against an earlier layout |
| `make model-test` | the reference model's self-tests |
| `make power-report` | workload power by group and by unit from the last whole sign-off run (`POWER_RUN=` another run folder) |
| `make sram-clock` | each SRAM's gate and clock arrivals, its lead at SS and FF, and the hold buffers on SRAM inputs |
| `make lef-check` | the new LEF against the configuration's release 2.0 LEF (`lef-check-placed` on the placed database) |
| `make pin-plan-check` | the committed pin plan against the one generated from the release 2.0 LEF |
| `make sram-reads` | SRAM accesses on the workload, beside those of an earlier commit |
| `make CONFIG=cbf_eco signoff` | rebuilds the base `cbf`, runs the ECO on its final layout and judges it (`cbf_k3_eco` for the derivative) |
| `make eco-source` | the patched copy of the RTL and testbench in `build/eco/src` |
| `make eco-bench-test` | the patched testbench's cut report on the released and the patched RTL |
| `make eco-unit` | the unit bench of the patched report stream (`eco-unit-test` runs it on the released module) |
| `make check-spares` | the spare report: counts and area, reach, ties, chains and gates (`check-spares-test` shows it failing) |
| `make run-excerpt` | the excerpt of a routed run's log for `runs/` (`RUN_LOG=`, `RUN_TITLE=`, `RUN_EXCERPT=`), failing without the register file's figures (`run-excerpt-test`) |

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
| `scripts/` | own checks: utilization, SLVT share, floorplan and scan, clock tree, register file, run excerpts |
| `signoff/` | sign-off configurations of `cbf`, `cbf_k3` and their ECOs, their shared part, locked limits and the pending list |
| `eco/` | the release 2.2 change: the patch of the RTL and testbench, the ECO stage, the unit bench of the patched report stream |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and the records of runs that decided something |
| `views/` | the committed LEF abstract and timing models of `cbf`, and of `cbf_k3` in `views/cbf_k3/`, generated by `make handoff-views` |
| `tools/` | everything that names a particular tool |
