# Torrevieja-CBF

Torrevieja-CBF is the compressed beamforming feedback engine of a Wi-Fi 6E
station SoC. It takes the PHY's 4x4 channel estimates for up to 512 tone
groups per sounding, forms each group's Gram matrix in block floating point,
diagonalizes it by six sweeps of two-sided complex Jacobi on CORDIC rotation
lanes, and turns the eigenvectors and eigenvalues into quantized Givens
angles and per-stream SNRs for the MAC. It is one flat ASAP7 block with six
SRAM macros, closing at 960 MHz at the slow corner (SS, 0.63 V, 100 C).

![Placed layout](doc/images/placed.png)

The picture is the placed design of the run named in the results table
(`make images` writes it and the routed one, `doc/images/routed.png`).

## Results

The table compares the targets with the measured figures of run
release-1.0, which built commit d8c3f4a from a clean checkout (run record
[runs/release_1_0.rst](runs/release_1_0.rst)). Figures of other runs name
their run.

| Target | Measured | Run |
|---|---|---|
| Compute clock 960 MHz (1.041 ns) at SS, `func`, 5% OCV, 30 ps uncertainty | setup WNS +28.0 ps, TNS 0 | release-1.0 |
| Hold, 8 ps uncertainty, at every corner | worst +9.9 ps (FF) | release-1.0 |
| Scan shift at 100 MHz, `shift` | setup WNS +5,534 ps, hold as `func` | release-1.0 |
| Cycles per group x K at most 972 | 486.00 x 2 = 972.0, no margin (figure taken at one pipeline point) | release-1.0 (`test=workload`) |
| About 48,000 placed cells, K nearest it | K = 2; 56,066 placed cells (K = 3 gave 60,713 at placement) | release-1.0; [K choice](runs/k_choice.rst) |
| Starting utilization 56%, 3:2 | 56.0%, core 188.028 x 125.010 um; 59.0% routed, centre region 61.3% (limit 65%) | release-1.0 (`make checks`) |
| Insertion at most 300 ps, skew at most 40 ps at SS | clk 215.8 ps / 18.8 ps; hclk 53.7 ps / 0.7 ps | release-1.0 (`make checks`) |
| Static IR drop at most 3% per rail | 2.36% (16.5 mV) on VSS, 1.90% on VDD, macro powers as specified | release-1.0 |
| SLVT on at most 25% of instances | 7.6% | release-1.0 (`make checks`) |
| Signals on M1 to M7, supply on M8 and M9 | routing and grid checks pass; DRC and LVS pass (DRC on 52 of 260 windows; six more draws covered 152, no marker) | release-1.0; [sampled checks](runs/sampled_checks.rst) |
| Register file: worst read and write slack, share of cell area | read +473.2 ps, write +172.8 ps; 6.2% of cell area (11.9% with the logic that feeds only it) | release-1.0 (`make checks`) |
| Coverage at least 90% of lines and branches | 99.1% lines, 97.9% branches | release-1.0 |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 (two more draws: 29 and 28 of 30, 18 and 16 of 20) | release-1.0; [sampled checks](runs/sampled_checks.rst) |
| Power on the sustained workload | 54.2 mW at 1.041 ns (TT, SRAMs as specified) | release-1.0 |
| Hand-off views from the signed-off run | GDS, LEF, timing models at SS, TT and FF, netlists, SPEF, SDC; models within 5 ps of flat timing | release-1.0 (`make handoff`) |

## Deviations from the requirements

The built design differs from the requirements in four places, each with
its reason and figure in *Torrevieja-CBF Specification*, section 10:

- six of the eight register-file read ports are built, because the schedule
  derived from the CORDIC latencies never uses ports 6 and 7;
- K = 2 groups are in flight, not the planned 3, since K = 2 comes nearest
  the planned cell count; a 250-group sounding then takes 126.5 us at
  1.041 ns, against 84.3 us (about 85 us) at K = 3;
- 56,066 cells are placed against about 48,000, because the plan's
  estimates were low for the rotation lanes (about 8,300 cells each against
  5,400) and the feedback unit (10,200 against 6,000); the planned size is
  corrected, and the design is neither padded nor cut;
- the static drop of 2.36% (16.5 mV) is computed by the sign-off command at
  the typical corner, as a share of its 0.70 V supply; the same 16.5 mV is
  2.6% of the SS supply of 0.63 V, and the drop with SS currents was not
  computed.

## Status

**Release 1.0** is commit d8c3f4a (tag `v1.0`). Run release-1.0 built it
in a clean checkout with an empty `build/` at 4 threads: the whole flow to
GDS, the sign-off command at the release bars in both modes at SS, TT and
FF, the own checks and `make handoff`. It ended **SIGNOFF PASS** with 30
checks passed (frozen, antenna, levels and faults not applicable) and the
own checks 6 of 6, and the views were packaged from that database (run
record [runs/release_1_0.rst](runs/release_1_0.rst), with the
[excerpt](runs/release_1_0_excerpt.txt) and the
[manifest](runs/release_1_0_manifest.txt)). The sign-off command refuses
to record a release run, so the first attempt with `--record` stopped
after the flow and the own checks; the release ran without it on the same
database, and a separate whole run recorded the figures.

The hand-off views are rebuilt by `make handoff` into `build/handoff/`
from the database that the last whole sign-off run judged, and only if
that run ended SIGNOFF PASS: GDS, LEF, timing models at SS, TT and FF,
netlists with and without supplies, SPEF, stand-alone SDC of `func` and
`shift`, and a `MANIFEST` of SHA-256 sums. The LEF and the timing models
are committed in `views/`, and every whole sign-off run holds them to the
rebuilt ones. *Torrevieja-CBF Integration Notes* is the hand-off document.

After the release, nothing in `rtl/`, `constraints/`, `flow/` or
`signoff/` changes without a reason that a report, a review finding or a
failing test gives, named in the commit.

Closed:

- specification, interface, hand-off notes and review table (R1 to R22,
  R18 to R22 from the review of the changed architecture);
- bit-exact reference model with its self-tests, vectors in `tests/cases`;
- full-size RTL at K = 2, unit benches for every block, top-level
  testbench with twelve runs (sounding boundaries of the tile path among
  them), the throughput stall self-test, mutants and coverage in CI;
- constraints by mode, floorplan, grid, scan (8 chains), clock trees,
  routing, the post-route ECO stage ([run record](runs/eco_stage.rst)),
  GDS and the release run;
- own checks: scan shift, four-state reset, clock tree, register file,
  utilization, SLVT share, floorplan and scan targets;
- worst paths and congestion of the release layout
  ([run record](runs/worst_paths.rst), `doc/images/congestion.png`);
- DRC and mutants drawn again ([run record](runs/sampled_checks.rst)).

**RTL freeze** was declared at commit 9c39cc0. Two changes followed, each
from a finding of the review of the changed architecture: the lone end
queue of the tile buffer (commit 59c964d), and the schedule search capped
at the six built read ports (commit 3fe9c94, which leaves the K = 2
netlist unchanged). The outline is fixed: die 192.348 x 129.330 um, core
188.028 x 125.010 um at (2.16, 2.16), set in `flow/config.mk`
(`CBF_FROZEN_CORE`) and held by the die-area goal of the limits and the
core-area goal of `signoff/cbf.toml`.

Open:

- the throughput goal holds with no margin (972.0 against 972), so any
  lost step period fails it;
- nine mutants of the two extra draws still survive the top-level
  testbench: two are caught only by unit bench checks, and seven cannot
  change what the RTL testbench sees ([run record](runs/sampled_checks.rst));
- the ECO stage reduced, but did not close, a clk period tightened to
  960 ps for its demonstration (-67.2 to -4.9 ps);
- the one-iteration CORDIC fallback of the specification (section 9) is not
  built; at K = 4 it has no schedule;
- SRAM timing, power and drop rest on the kit's typical-only fake SRAM
  views and are estimates; the kit has no antenna rules, and the DRC deck
  ran on a sample of windows (159 of 260 over seven draws);
- the locked limits give `cells = 96000`, twice the 48,000 placed cells of
  the requirements; that bound is not binding here and is left as locked.

## Build and test

The CI test command is `make ci` (`.ci/run` installs what it needs and
calls it). It runs the model's self-tests and a check that the committed
vectors are the generator's, the sign-off command on the design, the
testbench and its throughput stall self-test, mutants and coverage, the
flow through detailed placement, the
equivalence proof of the placed netlist, the early sign-off on the placed
DEF and the floorplan and scan check. It takes about 20 minutes.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make unit` | the unit benches of each block |
| `make place` | synthesis through detailed placement |
| `make signoff` | the whole flow to GDS, then every sign-off check and the own checks |
| `make signoff-release` | the same at the release bars, on which nothing may stay open |
| `make handoff` | the hand-off views of the signed-off database into `build/handoff/`, after `make signoff` |
| `make views` | copies the rebuilt LEF and timing models into `views/` |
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
