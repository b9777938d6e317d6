run,commit,stage,k,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
g2-lead0,d1036a4,cts,2,17.9,0.0,10.0,,,8569.1,56107,SRAM clock pins on the tree with no target; 716 hold buffers of which 285 at SRAM inputs; flow estimates
g2-cts6,d1036a4,cts,2,17.9,0.0,10.1,,,,,SRAM pins off the tree and hung on a buffer fed from an upper tree net; lead under 13 ps; 423 hold buffers; flow estimates; database not kept
g2-cts7,d1036a4,cts,2,17.9,0.0,10.0,,,,,as g2-cts6 with the buffer beside its driver; far SRAMs 100 ps late; 3291 hold buffers; flow estimates; database not kept
g2-cts8,d1036a4,cts,2,17.0,0.0,10.0,,,8598.4,56069,SRAM pins on the tree with an 80 ps lead target; 268 hold buffers none at SRAM inputs; flow estimates
g2-route8,d1036a4,final,2,16.6,0.0,9.6,0,0,8621.9,56321,routed g2-cts8; sign-off figures (setup func SS; hold func FF); sign-off FAIL on gatesim structure record
final1,5c1e17e,signoff,2,22.8,0.0,9.5,0,0,8637.1,56351,make signoff with --record; setup func SS and hold func FF from sign-off; SIGNOFF OPEN with gatesim pending; own checks 6 passed
place-frozen,21e8ddb,place,2,-48.3,-3444.2,,,,,57809,placement on the frozen outline; func SS ideal clocks before repair (report_timing at detailed placement)
final2,c698912,signoff,2,22.8,0.0,9.5,0,0,8637.1,56351,make signoff with --record from the frozen outline; SIGNOFF PASS with 28 checks; own checks 6 passed; figures equal final1
eco-clk960,b7ba389,eco,2,-4.9,-16.7,10.1,,,,56356,ECO stage alone timed at clk 960 ps (make gds ECO_CLK_PERIOD=960) on the 1041 ps layout; before -67.2 / -15316.0 ps and 516 endpoints; 5 added 1395 resized 4882 nets rerouted; 0 router violations; stage extraction; tree of b7ba389 with the ECO stage
eco-clk1000,b7ba389,eco,2,-0.1,-0.2,10.0,,,,56355,as eco-clk960 at clk 1000 ps; before -27.2 / -1565.2 ps and 166 endpoints; 4 added 395 resized 1533 nets rerouted; 0 router violations; stage extraction
eco-hold-all,b7ba389,eco,2,13.8,0.0,11.8,,,,56893,ECO stage on the 1041 ps constraints without the hold setting in tools; 542 buffers 100 resized 1275 nets rerouted; stage extraction; database not kept
eco-release,b7ba389,eco,2,22.8,0.0,9.8,,,8637.1,56352,make gds with the ECO stage on the 1041 ps constraints; 1 hold buffer and 2 nets rerouted (stage extraction 13.8 setup and 9.6 to 10.1 hold); sign-off slack and electrical checks PASS (setup func SS; hold func FF)
handoff1-signoff,b7ba389,signoff,2,22.8,0.0,9.5,0,0,8637.1,56351,whole sign-off of the final2 layout rebuilt for the hand-off views; SIGNOFF PASS with figures equal to final2
trial-release,59c964d,signoff,2,28.0,0.0,8.6,0,0,8631.6,56064,signoff --release on the lone end queue before the ECO stage and the new bench runs; SIGNOFF PASS with 29 checks; the release bars added no failure
release-1.0,d8c3f4a,signoff,2,28.0,0.0,9.9,0,0,8631.9,56066,make signoff-release and make handoff from a clean checkout at 4 threads; SIGNOFF PASS at the release bars with 30 checks; own checks 6 passed; 18 hand-off files
release-1.0-record,d8c3f4a,signoff,2,28.0,0.0,9.9,0,0,8631.9,56066,whole sign-off with --record on the database of release-1.0 (the command records no release run); SIGNOFF PASS with 29 checks; figures written to runs/signoff.csv
handoff-trial,6d1c202,handoff,2,28.0,0.0,9.9,,,,56066,trial run on the 1.0 RTL for the hand-off views; flow from an empty build folder at 4 threads gave the release-1.0 final DEF; sign-off parasitics and slack only (PASS); models from that extraction within 0.9 ps of the sign-off's timer; final netlist proved equal to the RTL (1533 of 1533 points); tree dirty
dev1,d0f5fd7,signoff,2,18.5,0.0,9.8,,,,,sign-off slack and electrical checks only on the layout of the place release and Gram spare before the pins were fixed (PASS)
func1,d0f5fd7,signoff,2,,,,,,,,sign-off design bench coverage and mutants on the new RTL with the testbench of release 1.0: 30 of 30 and 20 of 20 mutants; 99.1% lines 97.8% branches
bench3,eee7743,signoff,2,,,,,,,,sign-off design and bench checks on the new testbench: twelve runs PASS in 32.5 s of Verilator
pins1,b19f65d,signoff,2,14.8,0.0,9.8,,,,,sign-off slack and electrical checks on the layout with every pin fixed at its release-1.0 position (PASS); the same final DEF as release-1.1
release-1.1,761598d,signoff,2,14.8,0.0,9.8,0,0,8855.4,57683,make signoff-release from a clean checkout at 4 threads; SIGNOFF FAIL with 29 passed and record failed (cell area and timed endpoints against the release-1.0 record); own checks 5 of 6 with clk insertion 318.5 ps over 300; make handoff not run
cts-bufx12,761598d,cts,2,,,,,,,,tree step with BUFx12 tree buffers (CTS_ARGS): 7 levels and 223.9 to 317.8 ps against 8 levels and 230.3 to 316.5 ps; not kept
cts-cluster32,761598d,cts,2,,,,,,,,tree step with 32 sinks per leaf cluster (CTS_ARGS): 6 levels and 210.0 to 291.0 ps; not kept
cts-no-spare,761598d,cts,2,,,,,,,,Gram buffer of release 1.0 put back alone (no spare record) with the pins fixed at 3 threads to the tree step: 9973 sinks in 7 levels and 137.1 to 220.5 ps; not kept
cts-diameter,761598d,cts,2,,,,,,,,tree step with a sink cluster diameter of 80 and of 120 um: 513 leaf buffers in 8 levels and 214.3 to 300.5 ps (both alike); not kept
cts-leaf40,761598d,cts,2,,,,,,,,tree step with 40 sinks per leaf on BUFx16f: 366 leaf buffers in 8 levels (depth 5 to 8) and 238.3 to 321.8 ps; not kept
cts-leaf48,761598d,cts,2,,,,,,,,tree step with 48 sinks per leaf on BUFx24: 423 leaf buffers in 6 levels and 198.7 to 287.1 ps; not kept
release-1.1-record,761598d,signoff,2,14.8,0.0,9.8,0,0,8855.4,57683,whole sign-off with --record on the database of run release-1.1 in the same checkout; SIGNOFF PASS with 29 checks; figures written to runs/signoff.csv so that the next release run compares with the changed design
spare-sram-record,08691a7,signoff,2,26.3,0.0,9.9,0,0,8627.4,55945,whole sign-off with --record on the layout with the Gram spare at the SRAM outputs (RTL of 7e038d3); SIGNOFF PASS with 29 checks; own checks 6 of 6 with clk insertion 222.0 ps; figures written to runs/signoff.csv
release-1.1-2,6390fcb,signoff,2,26.3,0.0,9.9,0,0,8627.4,55945,make signoff-release from a clean checkout at 4 threads; SIGNOFF PASS with 30 checks including record; own checks 6 of 6; make equivalence-final 1533 of 1533 proved; make handoff passed (19 files); make handoff-compare failed on m_axis_tready setup (model 17.4 ps optimistic at SS)
release-1.2-record,918d356,signoff,2,25.8,0.0,10.2,0,0,8719.9,56845,whole sign-off with --record in a fresh clone with an empty build folder at 4 threads (RTL of R26 and R27); SIGNOFF PASS with 29 checks; own checks 6 of 6 with clk insertion 244.7 ps; make equivalence-final 1533 of 1533 proved; figures written to runs/signoff.csv
release-1.2,591ad1d,signoff,2,25.8,0.0,10.2,0,0,8719.9,56845,make signoff-release from a clean checkout at 4 threads; SIGNOFF PASS with 30 checks including record; own checks 6 of 6; make equivalence-final 1533 of 1533 proved; make handoff passed (19 files); final DEF equal to release-1.2-record
k3-first,1b1207b,signoff,3,41.2,0.0,9.5,0,0,9259.2,59654,first layout of cbf_k3 at the 56% outline; centre 59.6% at global placement; sign-off checks in three --only runs (slack and electrical; 23 further checks) all passed; own checks 6 of 6; handoff-compare passed at SS TT FF; then --only mutants,coverage (30 of 30, 20 of 20; lines 98.9%, branches 97.5%) and --only gatesim (24 of 24) on the same tree
k3-region-file,89e45b5,place,3,,,,,,,,scratch: region for the register file's cells; centre 14.5% and west 92.2% at placement; not kept
k3-band-engine,89e45b5,route,3,18.8,0.0,10.2,40,,,60328,scratch: register file and both lanes held in a 50.3 um band at 63% during global placement; wire 514407 um (+20.6%); router estimates; not kept
k3-pin-spans,89e45b5,route,3,16.5,0.0,10.1,25,,,,scratch: PHY pins below Gram pair A and AHB pins west of tile bank 0; router estimates; not kept
k3-pin-plan,89e45b5,route,3,19.7,0.0,,,,,,scratch: pins fixed at the positions of k3-first's LEF; router estimates; not kept
release-2.0-cbf-record,1b1207b,signoff,2,25.8,0.0,10.2,0,0,8719.9,56845,whole sign-off of cbf with --record in a fresh clone with an empty build folder at 4 threads; SIGNOFF PASS with 28 checks; 16 figures written to runs/signoff.csv equal to those of release 1.2; final DEF equal to release-1.2; own checks 6 of 6; make equivalence-final 1533 of 1533 proved
release-2.0-k3-record,6e84fb2,signoff,3,41.2,0.0,9.5,0,0,9259.2,59654,whole sign-off of cbf_k3 with --record in a fresh clone with an empty build folder at 4 threads; SIGNOFF PASS with 28 checks (lock not applicable outside the project folder); 16 figures written to runs/signoff.csv; final DEF equal to k3-first; own checks 6 of 6; make equivalence-final 1689 of 1689 proved
release-2.0-cbf,72dfb94,signoff,2,25.8,0.0,10.2,0,0,8719.9,56845,make signoff-release from a clean checkout at 4 threads beside release-2.0-k3; SIGNOFF PASS with 30 checks including lock and record; own checks 6 of 6; make equivalence-final 1533 of 1533 proved; make handoff passed (19 files); make handoff-compare passed at SS TT FF (within 0.9 ps); final DEF equal to release-1.2
release-2.0-k3,72dfb94,signoff,3,41.2,0.0,9.5,0,0,9259.2,59654,make CONFIG=cbf_k3 signoff-release from a clean checkout at 4 threads beside release-2.0-cbf; SIGNOFF PASS with 30 checks including lock and record; own checks 6 of 6; make equivalence-final 1689 of 1689 proved; make handoff passed (19 files); make handoff-compare passed at SS TT FF (within 0.8 ps); final DEF equal to k3-first
power-cbf-1,2a9b763,signoff,2,25.4,0.0,10.1,0,,16969.4,,gated RTL (SRAM clock gates with R28 and 96 unit gates) with LVT clock cells and a 60 ps SRAM lead; --only slack electrical clocks (pass) and power ir (35.75 mW at TT; drop 1.45% VSS); own checks 6 of 6 with clk insertion 273.6 ps and skew 16.0 ps; final DEF rebuilt unchanged at ff87b9a
power-k3-1,f950277,signoff,3,20.4,0.0,10.3,0,,17620.2,,gated RTL at K = 3 with the pins of release 2.0 fixed by flow/pin_plan_k3.tcl; --only slack electrical clocks (pass) and power ir (37.73 mW at TT; drop 1.63% VSS); own checks 6 of 6 with clk insertion 290.2 ps and skew 20.5 ps
release-2.1-cbf-record,a11c30e,signoff,2,25.4,0.0,10.1,0,0,8430.8,54298,whole sign-off of cbf with --record in a fresh clone beside the project with an empty build folder at 4 threads; SIGNOFF PASS with 29 checks including lock and rebuilt; power 35.75 mW at TT; own checks 6 of 6; make equivalence-final 1839 of 1839 proved; 83 min
release-2.1-k3-record,a72bce0,signoff,3,20.4,0.0,10.3,0,0,9081.6,58380,whole sign-off of cbf_k3 with --record in a fresh clone beside the project with an empty build folder at 4 threads; SIGNOFF PASS with 29 checks including lock and rebuilt; power 37.73 mW at TT; own checks 6 of 6 with clk insertion 290.2 ps; make equivalence-final 1995 of 1995 proved; 89 min
release-2.1-cbf,afa51f1,signoff,2,25.4,0.0,10.1,0,0,8430.8,54298,make signoff-release from a clean checkout beside the project at 4 threads beside release-2.1-k3; SIGNOFF PASS with 30 checks including lock and record; own checks 6 of 6; make equivalence-final 1839 of 1839 proved; make handoff passed (19 files); make handoff-compare passed at SS TT FF (within 0.8 ps); make lef-check passed; final DEF equal to release-2.1-cbf-record; 81 min
release-2.1-k3,afa51f1,signoff,3,20.4,0.0,10.3,0,0,9081.6,58380,make CONFIG=cbf_k3 signoff-release from a clean checkout beside the project at 4 threads beside release-2.1-cbf; SIGNOFF PASS with 30 checks including lock and record; own checks 6 of 6; make equivalence-final 1995 of 1995 proved; make handoff passed (19 files); make handoff-compare passed at SS TT FF (within 0.7 ps); make lef-check passed; final DEF equal to release-2.1-k3-record; 87 min
base22-first,71c8cc2,signoff-partial,2,25.4,0.0,9.9,0,,8607.1,55692,cbf with 32 spare clusters; whole sign-off with --record; SIGNOFF FAIL on constrained: scan_out[7] untimed in func and shift behind the spare flops at the end of chain 7 (spare gates with a constant-0 enable stop the clock in the timer); 40 min
base22-head,uncommitted,signoff-partial,2,,,,,,,,spare flops moved to the scan-in end of chain 7: constrained failed on the first design flop's SI and equiv left a spare's next state undecided; reverted
release-2.2-cbf-base-record,a06d8d2,signoff,2,25.4,0.0,9.9,0,0,8607.1,55692,base of release 2.2 (cbf with spares and the spare gate enables cased to 1); whole sign-off with --record in a fresh clone at 4 threads and 8 sign-off cores; SIGNOFF PASS with 29 checks; power 36.10 mW; own checks 7 of 7 with clk insertion 274.2 ps and skew 15.0 ps; make equivalence-final 1839 of 1839 proved; 37 min
release-2.2-k3-base-record,f6fff3f,signoff,3,31.8,0.0,9.9,0,0,9200.4,58714,base of release 2.2 for cbf_k3; whole sign-off with --record in a fresh clone at 4 threads and 8 sign-off cores; SIGNOFF PASS with 29 checks; power 37.72 mW; own checks 7 of 7 with clk insertion 275.3 ps and skew 24.2 ps; make equivalence-final 1995 of 1995 proved; 47 min with an unplanned whole sign-off run of cbf_eco beside it for 30 min
release-2.2-cbf-eco-record,d0202be,signoff,2,25.4,0.0,9.9,0,0,8607.1,55692,ECO of release 2.2 on the rebuilt cbf base in a fresh clone at 4 threads and 8 sign-off cores; 17 spare gates and 2 spare flops wired by metal; SIGNOFF PASS with 30 checks including frozen (0 cells added removed resized moved; 41 nets rerouted); power 36.10 mW; own checks 7 of 7; make equivalence-final 1839 of 1839 proved with the register map; 46 min
release-2.2-k3-eco-record,2a9ab10,signoff,3,31.8,0.0,9.9,0,0,9200.4,58714,ECO of release 2.2 on the rebuilt cbf_k3 base in a fresh clone at 4 threads and 8 sign-off cores; SIGNOFF PASS with 30 checks including frozen (0 cells changed; 40 nets rerouted); power 37.72 mW; own checks 7 of 7; make equivalence-final 1995 of 1995 proved with the register map; 51 min
release-2.2-cbf-rebuild,c9a2ea7,route,2,,,,,,8607.1,55692,cbf base and cbf_eco rebuilt in a fresh clone at 4 threads with no sign-off run; LEF and timing models of both equal the committed views (sign-off rebuilt 4 of 4 each); register file worst read +446.4 ps and write +191.6 ps at SS and 6.2% of cell area (12.0% with its port logic) in both; own checks 7 of 7 each; 14 min to the ECO's views
release-2.2-k3-rebuild,c9a2ea7,route,3,,,,,,9200.4,58714,cbf_k3 base and cbf_k3_eco rebuilt in a fresh clone at 4 threads with no sign-off run; LEF and timing models of both equal the committed views (sign-off rebuilt 4 of 4 each); register file worst read +402.6 ps and write +144.8 ps at SS and 8.5% of cell area (16.1% with its port logic) in both; own checks 7 of 7 each; 15 min to the ECO's views
