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

The table compares the targets with the measured figures. Each figure names
the run that made it and the commit of the tree it ran on.

| Target | Measured | Run | Commit |
|---|---|---|---|
| Compute clock 960 MHz (1.041 ns) at SS, `func`, 5% OCV, 30 ps uncertainty | setup WNS +22.8 ps, TNS 0 | final2 | c698912 |
| Hold, 8 ps uncertainty, at every corner | worst +9.5 ps (FF) | final2 | c698912 |
| Scan shift at 100 MHz, `shift` | setup WNS +5,494 ps, hold as `func` | final2 | c698912 |
| Cycles per group x K at most 972 | 478.35 x 2 = 956.7 | final2 (`test=workload`) | c698912 |
| About 48,000 placed cells, K nearest it | K = 2; 56,351 placed cells (K = 3 gave 60,713 at placement) | final2; [K choice](runs/k_choice.rst) | c698912; 1357f80 |
| Starting utilization 56%, 3:2 | 56.0%, core 188.028 x 125.010 um; 59.1% routed, centre region 61.1% (limit 65%) | final2 (`make checks`) | c698912 |
| Insertion at most 300 ps, skew at most 40 ps at SS | clk 225.5 ps / 13.7 ps; hclk 50.0 ps / 1.0 ps | final2 (`make checks`) | c698912 |
| Static IR drop at most 3% per rail | 2.37% (16.6 mV), macro powers as specified | final2 | c698912 |
| SLVT on at most 25% of instances | 7.8% | final2 (`make checks`) | c698912 |
| Signals on M1 to M7, supply on M8 and M9 | routing and grid checks pass; DRC and LVS pass (DRC on 52 of 260 windows) | final2 | c698912 |
| Register file: worst read and write slack, share of cell area | read +460.9 ps, write +145.4 ps; 6.2% of cell area (12.0% with the logic that feeds only it) | final2 (`make checks`) | c698912 |
| Coverage at least 90% of lines and branches | 99.1% lines, 97.7% branches | `signoff run --only coverage` | 9c39cc0 |
| Mutants: 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | bench run of the survivor fix | c0feb0c |
| Power on the sustained workload | 54.7 mW at 1.041 ns (TT, SRAMs as specified) | final2 | c698912 |

## Deviations from the requirements

The built design differs from the requirements in four places, each with
its reason and figure in *Torrevieja-CBF Specification*, section 10:

- six of the eight register-file read ports are built, because the schedule
  derived from the CORDIC latencies never uses ports 6 and 7;
- K = 2 groups are in flight, not the planned 3, since K = 2 comes nearest
  the planned cell count; a 250-group sounding then takes 126.5 us at
  1.041 ns, against 84.3 us (about 85 us) at K = 3;
- 56,351 cells are placed against about 48,000, because the plan's
  estimates were low for the rotation lanes (about 8,300 cells each against
  5,400) and the feedback unit (10,200 against 6,000); the planned size is
  corrected, and the design is neither padded nor cut;
- the static drop of 2.37% (16.6 mV) is computed by the sign-off command at
  the typical corner, as a share of its 0.70 V supply; the same 16.6 mV is
  2.6% of the SS supply of 0.63 V, and the drop with SS currents was not
  computed.

## Status

The design is **signed off**: run final2 (`make signoff
SIGNOFF_FLAGS=--record` at commit c698912, from the sources to GDS, both
modes at SS, TT and FF) ended **SIGNOFF PASS** with 28 checks passed and the
project's own checks 6 of 6 (excerpts in
[runs/signoff_excerpt.txt](runs/signoff_excerpt.txt) and
[runs/checks_final1.txt](runs/checks_final1.txt), whose figures final2
repeated exactly). The run before it, final1, was open on gate-level
simulation only: the testbench took a report beat in the first clk edges
after power-up, before the synchronized compute reset had asserted
([runs/gatesim_power_on.rst](runs/gatesim_power_on.rst)); the bench was
corrected and the design did not change.

Closed:

- specification, interface, integration notes and review table (R1 to R17);
- bit-exact reference model with its self-tests, vectors in `tests/cases`;
- full-size RTL at K = 2, unit benches for every block, top-level
  testbench with twelve runs, mutants and coverage in CI;
- constraints by mode, floorplan, grid, scan (8 chains), clock trees,
  routing, GDS and a whole sign-off run in both modes at SS, TT and FF;
- own checks: scan shift, four-state reset, clock tree, register file,
  utilization, SLVT share, floorplan and scan targets.

**RTL freeze** is declared at commit 9c39cc0, the last change to `rtl/`;
runs final1 and final2 are on that RTL. The outline is fixed from final1: die 192.348 x
129.330 um, core 188.028 x 125.010 um at (2.16, 2.16), set in
`flow/config.mk` (`CBF_FROZEN_CORE`) and held by two goals in
`signoff/cbf.toml`.

Open:

- hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) from
  the signed-off run, their make target, and the release run;
- the one-iteration CORDIC fallback of the specification (section 9) is not
  built, since the baseline closes timing;
- SRAM timing, power and drop rest on the kit's typical-only fake SRAM
  views and are estimates; the kit has no antenna rules, and the DRC deck
  ran on a sample of windows;
- the locked limits give `cells = 96000`, twice the 48,000 placed cells of
  the requirements; that bound is not binding here and is left as locked.

## Build and test

The CI test command is `make ci` (`.ci/run` installs what it needs and
calls it). It runs the model's self-tests and a check that the committed
vectors are the generator's, the sign-off command on the design, the
testbench, mutants and coverage, the flow through detailed placement, the
equivalence proof of the placed netlist, the early sign-off on the placed
DEF and the floorplan and scan check. It takes about 20 minutes.

| Command | What it does |
|---|---|
| `make ci` | everything CI runs |
| `make unit` | the unit benches of each block |
| `make place` | synthesis through detailed placement |
| `make signoff` | the whole flow to GDS, then every sign-off check and the own checks |
| `make signoff-release` | the same at the release bars, on which nothing may stay open |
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
| `tools/` | everything that names a particular tool |
