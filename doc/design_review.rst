.. ----------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their fixes
.. ----------------------------------------------------------------

============================
Torrevieja-CBF Design Review
============================

The plan was worked through with concrete cases, and the faults that a case
could show are listed below. Each row gives the failing case, its severity, the
fix now in the design or the reason for none, and the test or run that covers
it. Severity follows the effect of a fault and how often operation meets it.
High is a wrong or lost result or a missed target in ordinary use, power-on
included. Medium is a fault confined to limits, errors, boundary cases or the
floorplan. Low is a lost margin. The results of the named runs are given in the
README's results table.

Rows R18 to R22 come from a second review of the architecture as it
changed after the first: the iterative angle unit, the schedule derived
from the built latencies, the feedback program, the six built read ports and
the synchronized compute reset. It was worked with the requirements and the
specification only. Rows R23 to R25 come from a review of the planned
derivative at K = 3, worked with the requirements, the plan, the
specification and the RTL of release 1.0. R23 also holds at K = 2. Rows R26
and R27 come from a reading of the records of release 1.1, and rows R28 and
R29 from a reading of those of release 1.2. Rows R30 and R31 come from a
review of the derivative's floorplan, clock plan and power grid, worked with
the requirements, the plan and its first layout before its outline was
frozen. That review found the outline, macros, grid, supply points, clock
trees, SRAM hold lead, port budgets, scan chains and congestion sound. Rows
R32 to R35 come from a review of the power-recovery plan of release 2.1,
worked with the requirements, the plan, the specification, the RTL, the
locked models and the sign-off configurations of release 2.0. Rows R36 to R39
come from a review of the plan of release 2.2, the report's events at its last
beat made as a metal-only ECO on a base with spare cells, worked with the
requirements, the plan and the project's RTL, testbench, flow scripts and
checks of release 2.1. That review found the functional change itself sound in
normal traffic, with backpressure, for empty soundings and the reset summary
beat, at K = 2 and K = 3.

The names in the last column are of four kinds. Bench runs of the top-level
testbench are named by their plusargs (``+test=workload``). Model tests are
functions of the reference model's self-test. Unit tests are the testbenches of
single units (``cbf_gram_tb``). Sign-off checks are the checks of the sign-off
command and the project's own floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - At K = 3 one slot's second lane pass at cycle 29 met another slot's first
       pass, and at cycle 43 eight words wanted six write ports. At K = 4 the
       slot offset of 54/4 cycles was not a whole cycle.
     - high
     - Slots start on a grid of 27, 18 or 13 cycles for K = 2, 3 or 4, and
       cross-block pairs issue first. A fixed second pass at 25 still
       double-books the lanes at K = 4, so the schedule is derived at
       elaboration from the CORDIC latencies for the K in use. It issues the
       second pass at 23, or 27 at K = 4, and the last write lands at 39, or
       44 at K = 4. The reservation tables are in *Torrevieja-CBF
       Specification*, section 5.
     - Sequencer assertions in every simulation. ``cbf_jacobi_engine_tb`` at
       K = 2, 3 and 4. The reservation tables of ``make unit-engine-table``.
   * - R2
     - V = I, a00 = a11, a01 = 512, so phi = 0 and theta = pi/4. The first
       word of a lane skipped the phase CORDIC (gain 1) while the second carried
       Kc, so after one correction by 1/Kc^2 row 0 of V has norm 0.607.
     - high
     - The first word is scaled by Kc beside the phase CORDIC, with its
       rounding fixed in the model.
     - Model tests ``test_unitary`` and ``test_unitary_catches_unequal_gain``.
       ``cbf_rotation_lane_tb``. Every bench run compares bit for bit.
   * - R3
     - Back-to-back 512-group soundings. The Gram slots held the per-tone SNRs
       until the deltas left, so the register file idled at every boundary,
       which works out to 329 to 344 cycles per group at K = 3.
     - high
     - A Gram slot is freed when the sequencer loads it. Tone codes go to words
       32 to 63 of the tile bank that carried their tile, and tiles hold 16
       groups. The figure is taken over the whole run, boundaries included.
     - ``+test=workload`` (cycles per group times K at most 972).
   * - R4
     - A NONSEQ write in the first hclk cycle after ``hresetn`` rose was lost
       behind a release synchronizer. When ``rst_n`` fell, ``s_axis_tready``
       and ``m_axis_tvalid`` stayed high until the next clk edge. After a
       compute reset in mid-group the rest of the PHY's sounding started a
       misaligned one.
     - high
     - ``hresetn`` is used as the AHB protocol defines it, released
       synchronously to hclk. The stream handshakes are held low by the
       synchronized compute reset from registers (R15). The rest of an
       interrupted sounding is dropped up to its ``s_axis_tlast`` (R12).
     - ``+test=reset_compute``, ``+test=reset_fabric``, ``+test=reset_both``,
       with a beat and an AHB access in the first cycle after each reset.
   * - R5
     - H = 0 or H = 1000 I makes every a_pq zero. Vectoring (0, 0) gave twelve
       equal decisions, about 99.9 degrees, and the lanes turned V away from
       the identity. Separately, a_pq = -500 needs 180 degrees while twelve
       iterations reach 99.9.
     - high
     - A skip bit for an exactly zero pivot passes its pairs unchanged. A
       quadrant pre-rotation bit is sent with the direction bits. The feedback
       unit follows the same rules.
     - Model test ``test_zero_pivots``. ``+test=special`` (zero, diagonal and
       negative real pivot). ``cbf_angle_unit_tb``.
   * - R6
     - Rows (45+3j)(1,1,0,0) and (3+2j)(1,1,0,0). The trace is 4094, so a
       bound of 2047 gave e = 1, each 1023.5 rounded to 1024, the closed form
       wrote a_qq = 2048, which wraps in 12 bits, and the strongest stream
       sorted last.
     - high
     - The exponent keeps the scaled trace at or below 2040, and the
       closed-form diagonals are clamped to 0 to 2047 in the RTL and the model.
     - Model test ``test_exponent_case``. The case is in ``+test=special``.
       ``cbf_gram_tb``.
   * - R7
     - An empty sounding had no record to carry its end. A ``s_axis_tlast``
       after a long pause arrived after the last group had left in a full tile.
       The overflow flag of a 513th group could arrive after the summary.
     - medium
     - An end record with the group count, flags and configuration travels
       through the ring, the sequencer and the tile path. Zero groups give a
       summary beat alone, and overflow is decided before the end record is
       written.
     - ``+test=limits`` (empty sounding, tlast inside a group, tlast after a
       long pause). ``+test=overflow`` (512 and 513 groups). Model test
       ``test_stream_rules``. ``cbf_gram_tb``.
   * - R8
     - Soundings A with codebook (2,4) and B with (7,9) back to back. One
       shadow copy taken at B's start requantized A's remaining 230 groups. A
       capture on a clk event during a write of 0x0F over 0x10 could read 0x1F.
       A reset of one domain alone left a toggle crossing half cleared and
       raised a spurious interrupt.
     - medium
     - hclk keeps a staging copy that moves into clk by request and
       acknowledge. The configuration is captured at a sounding's first beat
       and travels with its records. Either reset clears both ends of every
       crossing.
     - ``+test=codebooks``, ``+test=changes``, and the three reset runs,
       which check for spurious interrupts. Unit tests of the crossings
       (``make unit-infra``).
   * - R9
     - Gram pair A is 33.44 um wide but had 33 um, the tile SRAMs ended at
       180.25 um in a 180 um core, and the MAC port had a 6 um gap. Cells east
       of x = 59 um needed 74% density while the west band sat at 28%.
     - medium
     - Corrected coordinates, tile SRAMs in the north-east and south-east
       corners with a 27 um east channel, the angle unit and sequencer moved
       west beside the register file, the AHB block in the north-east, and
       density measured per region.
     - The floorplan check in CI (macro legality, orientation, pin sides).
       The per-region utilization of the first placed run.
   * - R10
     - The kit's ``fakeram_256x128`` model ORs each write into the old word and
       starts unknown, so ring wrap-around and any partial update gave wrong
       data. Neither macro has a write mask.
     - medium
     - The project's own overwrite models of both macros are the macros'
       simulation models in the sign-off configuration, and every write is a
       whole word.
     - ``+test=overflow`` (more than 512 records through the ring).
       ``cbf_gram_tb`` (ring wrap with the reader stalled). Gate-level
       simulation of every bench run in sign-off.
   * - R11
     - An ``ICGx1`` driving 24 scan-flop clock pins (about 14 fF) gives a clock
       edge of 107 to 124 ps at TT by estimate, against the 60 ps ASAP7 limit.
     - low
     - One ``ICGx2`` per 12-bit half word, and every clock gate sized for its
       load.
     - The clocks check (clock slew) of the first full sign-off run.
   * - R12
     - The PHY is idle while ``rst_n`` is low at power-on. After release it
       sends a 250-group sounding, and the rule to drop beats up to
       ``s_axis_tlast`` after a compute reset swallowed all of it, with no
       report and no flag. Any reset between soundings did the same.
     - high
     - The sounding-in-progress flag survives ``rst_n`` alone and is cleared
       only while both resets are asserted. Beats are dropped after a reset only
       when the flag is set.
     - ``+test=reset_compute``, ``+test=reset_fabric``, ``+test=reset_both``.
       ``cbf_gram_tb`` (the flag with the compute reset alone and with both).
   * - R13
     - Sounding A of 512 groups keeps its tone codes in words 32 to 63 of both
       tile banks. Its deltas are read from one bank while the first tile of
       sounding B is written into it, and each macro has one port, so a tile
       word or a delta could be lost when both fall in one cycle.
     - high
     - Per-bank arbitration. The tile writer has priority and the feedback
       access retries in the next cycle.
     - ``cbf_feedback_tb``, which forces both accesses into one cycle for each
       bank.
   * - R14
     - Firmware selects codebook (7,9) and it reaches clk. A compute reset
       alone then returned the clk copy to the default while CONFIG still read
       (7,9), and nothing sent it again, so the next sounding was quantized
       with the wrong codebook. A CONFIG write while ``rst_n`` was low was
       lost.
     - high
     - The staging copy is kept through ``rst_n`` and re-sent after either
       reset once both ends are released. Either reset alone marks the
       compute copy invalid, a fabric reset included, and ``s_axis_tready``
       stays low until the re-sent copy arrives. The configuration in use is
       then the one that CONFIG reads.
     - ``+test=reset_compute`` (the next sounding uses the configuration last
       written). Unit tests of the configuration crossing (``make
       unit-infra``), with a re-send after each reset alone, and the compute
       copy invalid until the cleared copy lands after a fabric reset.
   * - R15
     - Only this block is reset, and ``rst_n`` falls just before a clk edge.
       An asynchronous clear dropped ``m_axis_tvalid`` and ``s_axis_tready``
       inside the partners' setup window, so a partner could go metastable or
       count a beat that was not taken. Static timing and RTL simulation do not
       show it.
     - medium
     - ``rst_n`` is synchronized for assertion and release, and the registered
       reset drives the logic and the port gating. The minimum reset length
       includes the synchronizer delay.
     - ``+test=reset_compute`` and ``+test=reset_both`` at the minimum length
       from random start points. The port-budget and clock-domain-crossing
       checks of the sign-off run.
   * - R16
     - The MAC has taken 40 beats of a report when ``rst_n`` alone is
       asserted. The fragment never got ``m_axis_tlast``, so the MAC joined it
       to the next report as one packet and misplaced every angle.
     - medium
     - After every compute reset the first beat is a reset summary beat with
       ``m_axis_tlast``, and the MAC discards the packet that ends with it.
     - ``+test=reset_compute`` and ``+test=reset_both`` (reset summary beat
       after a reset in mid-report).
   * - R17
     - With one CORDIC iteration per stage the cross block needs three phase
       rotations before its real rotations (b_ps by phi2, b_qr by phi1, b_qs by
       both), while one lane pass gives two. Two full passes end near cycle 69,
       against a period of 54.
     - low
     - None in the design, because the fallback is not built and the baseline
       of two iterations per stage is used. The rule for the fallback (an early
       phase-only pass behind the phase vectoring, the other phase in the main
       pass, both reserved in the table) is in *Torrevieja-CBF Specification*,
       section 9.
     - No run while the fallback is not built. If it is built, the sequencer
       assertions with its schedule at K = 2 and 3 (K = 4 has no fallback
       schedule, see R21), and lane tests bit-exact to the model's fallback
       arithmetic.
   * - R18
     - Two 512-group soundings back to back at K = 2. Group 511 closes tile
       31 in bank 1, and the end record alone forms tile 32 in bank 0. The
       next sounding's group 0 then finds no free bank until the feedback
       unit has read tile 31, and its load waits about 2,000 cycles. The same
       follows every sounding of a multiple of 16 groups and an empty
       sounding. No result is lost, because a group is loaded only after its
       tile place is reserved, but the throughput goal is missed.
     - high
     - An end record that closes no group takes no bank. It waits in a queue
       of four beside the banks, tagged with the count of tiles closed before
       it, and the feedback unit takes it once those tiles are released
       (*Torrevieja-CBF Specification*, section 4.2).
     - ``+test=full_tiles`` (three 512-group soundings) and
       ``+test=tile_boundaries`` (256 groups and another sounding, an empty
       sounding between two others), bit-exact and with the throughput
       check. ``cbf_feedback_tb`` with lone ends.
   * - R19
     - The workload's throughput figure was taken from the first to the last
       angle record. The first waits for tile 0 to close and the last tile is
       reported soon after it closes, so the figure read about 7 cycles per
       group low. A loss of up to about 100 step periods at a boundary would
       have passed.
     - medium
     - The figure is taken between two points at the same place in the
       pipeline, the last angle record of the first tile and of the last full
       tile, and divided by the groups between them
       (*Torrevieja-CBF Specification*, section 6).
     - ``+test=workload``. ``make bench-stall-test``, in which 20 step periods
       lost at a sounding boundary fail the throughput check.
   * - R20
     - The requirements name eight read ports, and the design builds the six
       that the derived schedule uses, with no document recording it. The
       fallback's reads at step cycles 12, 14 and 16 would have built ports 6
       and 7 in the congested centre after the outline was fixed.
     - medium
     - The schedule search is capped at the six built read ports, so a
       latency set that needs more fails elaboration. The fallback reads at
       12 and 14 to 17, four words a cycle. The six ports are listed as a
       deviation (*Torrevieja-CBF Specification*, section 10).
     - ``make unit-engine-table`` with the baseline and fallback latencies,
       and searches that must fail above the built port count.
   * - R21
     - In the fallback the cross-block write lands at 51 and the load at 52
       and 53, so the step latency is 54 and the margin 0 at K = 2 and 3, not
       2. At K = 4 (period 52) the next step would read its pivots before the
       load lands.
     - low
     - *Torrevieja-CBF Specification*, section 9, gives the latencies and
       margins that the search finds, and states that K = 4 has no fallback
       schedule unless the cross-block write moves to step cycle 49.
     - ``make unit-engine-table`` with the fallback latencies at K = 2, 3
       and 4.
   * - R22
     - At K = 4 slot 0 gets theta at step cycle 15 and its second pass takes
       it at 33, while slot 1's theta leaves the angle unit at 28. A shared
       theta would be overwritten.
     - low
     - None needed. The sequencer already holds the phase bits, skip bits
       and theta of each slot in registers of that slot (section 5.1 now says
       so).
     - ``cbf_jacobi_engine_tb`` at K = 2, 3 and 4 on vectors whose pair
       angles differ from slot to slot, and the mutant that shares theta
       between slots, caught at K = 4.
   * - R23
     - Back-to-back soundings of 500 groups (31 full tiles and 4 groups).
       The next sounding's group 0 needs the bank of tile 30, which was
       freed only when the feedback unit had processed all 16 of its groups,
       about 1,584 cycles after the tile closed, while the load came about
       (r - 2) groups after it. At K = 3 every r of 5 or less stalls (975.9
       cycles per group times K for 500-group soundings), at K = 2 every r of
       3 or less and r = 4 in one slot alignment. No earlier run had 1 <= r
       <= 9.
     - high
     - Tile places are reserved and released group by group, and the
       feedback unit starts on each group as it lands. End records wait in a
       queue of K + 2 entries with their tile number and group count. The
       specification gives the feedback unit's deadline for releasing a
       place at K = 2, 3 and 4 (*Torrevieja-CBF Specification*, section 4.2).
     - ``+test=tile_boundaries``, case ``short_soundings``: soundings of
       16 + r groups for r = 1 to 15, and r up to 7 in every slot position,
       with the per-tile drift check and the span figure, at K = 2 and (with
       ``make SLOTS=3 bench-runs``) at K = 3. On the RTL of release 1.0 it
       fails at both (492.86 and 342.65 cycles per group).
   * - R24
     - At K = 3 the register file and the logic that feeds only it grow by
       about 513 um2, and the centre region, 61.3% in release 1.0, would
       reach about 65.7% against its limit of 65% with the outline sized by
       the 56% rule.
     - medium
     - cbf stays at K = 2. The derivative ``cbf_k3`` read its centre at
       59.6% on its first global placement at the 56% outline (191.700 x
       128.250 um core), at or below 63%, so the outline was kept and
       frozen. R30 qualifies the figure.
     - The floorplan check on the derivative's first global placement,
       before its outline is frozen (run record "Derivative cbf_k3").
   * - R25
     - At K = 3 a load commits at step cycle 39 and the next slot's load
       starts at 55, leaving 16 cycles. Each record took 4 cycles from pop
       to reservation in the Gram buffer, plus one on a collision with a ring
       write, so group, end, empty, empty, group reserved the last group at
       17 or 18 cycles and lost a step period (972.2 for 250, empty, empty,
       512). At K = 2 the window is 25 cycles.
     - low
     - The Gram buffer prefetches a spare record behind its head, so the
       next record follows a pop in the next cycle. The spare is held at
       the SRAM outputs and read again after a write to its pair
       (*Torrevieja-CBF Specification*, section 4.1).
     - ``+test=tile_boundaries``, cases ``short_soundings`` (Gram ring
       full) and ``empty_runs`` (ring draining): runs of two and three empty
       soundings after data soundings that end in every slot position, at
       K = 2 and 3. On the RTL of release 1.0 ``empty_runs`` fails at K = 3
       (two soundings late) and passes at K = 2. ``make bench-empty-report``
       prints the loss of longer runs.
   * - R26
     - The kit's model of ``fakeram_256x128`` makes read data unknown at
       every clock edge with ``ce_in`` low, and the kit gives no behaviour
       for ``fakeram7_64x256``. The project's models held the data instead.
       Since release 1.1 the Gram buffer's spare was the last word read,
       left at its idle pair's outputs, so one idle cycle made it unknown and
       the pop that moved it up loaded a wrong record into the register file.
     - high
     - Both project models make read data unknown after an edge with the
       enable low. The spare's pair stays enabled on the spare's slot while
       it is kept, a repeated read that a write to the pair already handles.
       The feedback unit takes tile words in the cycle after their read and
       needed no change (*Torrevieja-CBF Specification*, sections 4.1 and
       4.3).
     - ``cbf_gram_tb`` (all four vector sets) and all twelve top-level runs,
       which fail on the RTL of release 1.1 with the new models at K = 2 and
       3 and pass after the fix; the SRAM model bench
       (``*_unknown_while_disabled``); assertion ``spare_read_again``
       (fault ``spare_idle``); gate simulation in the sign-off.
   * - R27
     - The report stream's queue count added the write and subtracted the
       read, and the read follows ``m_axis_tready``, so the port's worst
       setup path crossed the CON-to-SN arc of a full adder. The model
       writer leaves such arcs out, and the timing models asked 17.4 ps
       (SS), 11.3 ps (TT) and 8.3 ps (FF) less setup than flat timing.
     - medium
     - The count's next values with and without a read are formed from the
       count and the write, and the read selects between them. The ready
       reaches flip-flops only through selects and enables.
     - ``make handoff-compare`` at SS, TT and FF, which reads the worst
       path of every port figure and fails on any arc between two outputs
       of a cell; ``make equivalence-unit`` of the report stream against
       release 1.1; the twelve top-level runs.
   * - R28
     - The fix of R26 reads the spare's slot again in every cycle that may
       keep it, so the workload makes 370,802 Gram pair reads against 1,273
       in release 1.1 (``make sram-reads``). The SRAM views charge clock
       energy whether ``ce_in`` is high or not, so the power figure does not
       show the cost, but a real macro spends read energy on each access.
     - low
     - Closed in release 2.1. Each SRAM has its own clock gate, opened only
       by its ``ce_in``, so the spare's pair receives no edge while the spare
       waits and its outputs hold. The repeated read is gone, and the
       enables stay combinational, so R25's rate is kept
       (*Torrevieja-CBF Specification*, sections 4.1 and 4.3).
     - ``make sram-reads``: 370,802 Gram pair reads at commit 72dfb94 and
       1,273 now on the workload. ``cbf_gram_tb`` with assertion
       ``spare_pair_idle`` (fault ``spare_read``) and the ring check failing
       when the spare's pair is clocked in test mode (fault
       ``spare_clock``); the SRAM wrapper bench (``*_held_while_disabled``,
       ``*_unknown_in_test``); the twelve top-level runs at K = 2 and 3,
       empty runs included.
   * - R29
     - From release 1.1 to 1.2 the routed wire grew from 391,692 to 428,743
       um and the gcells over capacity from 30 to 57 (37 on M6), for two
       small RTL changes, without a traced cause. An untraced overflow can
       become a routing failure at K = 3, which adds demand beside the
       register file.
     - low
     - Traced: the placer cut the register file around Gram pair A in
       release 1.2 (1,088 of its cells west of the pair), so 399 of its nets
       cross the pair on M6. They carry 94% of the added wire and 39 of the
       57 gcells. Neither RTL change alone does it. The derivative keeps its
       register file east of Gram pair B (none of 2,173 cells west), which
       its floorplan check holds at 1%. cbf keeps its released layout.
     - ``make congestion-nets`` on the layouts of releases 1.0, 1.1 and 1.2
       and of ``cbf_k3`` (run record "Worst paths and congestion", section
       9); ``make CONFIG=cbf_k3 check-floorplan-centre-test``.
   * - R30
     - The plan puts the register file and both rotation lanes in the
       centre. At K = 3 they take 3,915 um2 at the first placement of
       ``cbf_k3`` (unnamed cells counted with their neighbours' unit), 68.3%
       of the centre's 5,730 um2, so the centre meets its limit only
       because rotation lane 1 was placed under Gram pair A (1,612 of its
       1,622 registers west of Gram pair B). Its paths to and from the
       register file have 55 ps and 27 ps less slack than lane 0's.
     - medium
     - Held in a 50.3 um band at 63% during global placement, the register
       file and both lanes pushed the feedback unit's CORDIC to the west
       edge, the wire grew by 20.6% and the router's setup slack fell from
       +36.7 to +18.8 ps. A region for the register file alone kept every
       other cell out of the centre (14.5%). Neither was kept. The
       derivative places lane 1 under Gram pair A, which the specification's
       floorplan table for ``cbf_k3`` states, and its slack is in the
       sign-off.
     - The floorplan check (centre 59.6% at placement, 61.1% routed) and the
       sign-off slack of ``cbf_k3`` (run record "Derivative cbf_k3").
   * - R31
     - ``cbf_k3`` has no pin plan, so its PHY pins follow the Gram unit to
       y 57.7 to 130.3 um (y 13.1 to 35.7 in cbf) and 16 AHB pins lie over
       tile bank 0. A later netlist change can move any port under a top
       level that already connects to it.
     - low
     - Closed in release 2.1. Release 2.0 was the derivative's first view,
       and release 2.1 places every pin of ``cbf_k3`` by a plan generated
       from the LEF of release 2.0 (``flow/pin_plan_k3.tcl``), which sets
       each released rectangle exactly, since ``place_pin`` grows an odd
       side of 0.069 um to 0.070. ``cbf`` takes its plan from its own
       release 2.0 LEF, with the pins of release 1.0.
     - ``make lef-check`` of each configuration's new LEF against its
       release 2.0 LEF, seen to fail on a pin moved by one track;
       ``make lef-check-placed`` and ``make pin-plan-check`` in CI for both
       configurations.
   * - R32
     - Every clk register resets synchronously on ``rst``. A unit clock gate
       opened only by its unit's load, such as the report stream's output
       register loaded on ``!m_axis_tvalid || m_axis_tready``, stays closed
       in reset while the testbench holds ``m_axis_tready`` low, so after a
       power-on from all ones the all-ones beat leaves instead of the reset
       summary beat. RTL runs start at zero and an unknown enable gives an
       edge in the gate's model, so only a power-on from ones shows it.
     - high
     - Every unit gate's enable is the OR of its group's write conditions
       and ``rst``, with an assertion per gate that ``rst`` implies the
       enable (*Torrevieja-CBF Specification*, section 12.2).
     - Gate-level simulation from all ones and from three random starts at
       K = 2 and 3 and the four-state reset check in the sign-off runs; the
       output gate's and delta field's assertions seen to fire with
       ``rst`` removed from their enables.
   * - R33
     - On the workload the hclk domain and the crossings' synchronizers
       change rarely, so a rule that gates what holds for many cycles
       selects them. Gated by an AHB access, the done event's request is
       never sampled while firmware waits for ``irq``; gated by an accepted
       beat, the configuration capture that ``s_axis_tready`` waits for
       after reset never happens.
     - high
     - No gate on ``cbf_sync`` stages, the reset synchronizers, the request
       and acknowledge registers of either crossing or their held data, and
       none in the hclk domain.
     - The sign-off's crossing check, the testbench's interrupt and
       reset-configuration runs, and gate-level simulation.
   * - R34
     - The macros' 50 ps hold was met by a lead set on each SRAM clock pin
       and built as skew. Behind a gate the SRAM arrives a gate delay late,
       and hold is then met only by buffers on the SRAM inputs. One gate per
       pair is worse, since the two SRAMs of a pair have their pins on
       opposite faces 33 um apart. The gate's enable must also set up
       against the early clock at SS.
     - high
     - One ``ICGx4`` gate per SRAM, placed beside the SRAM's clock pin, its
       net left unbuffered. The tree builder times the SRAM pin through the
       gate, so the lead of 60 ps is asked at the SRAM pin and the gate's
       clock pin comes about 80 ps earlier. The enables stay combinational,
       so the Gram buffer's rate is unchanged (*Torrevieja-CBF
       Specification*, section 8.3).
     - ``make sram-clock`` with the gate and SRAM arrivals and leads at SS
       and FF and the hold buffers on SRAM inputs against release 2.0, the
       own clock-tree check, hold at FF and setup at SS in the sign-off,
       and the empty-run cases at K = 3 (run record "Power recovery").
   * - R35
     - The mutant check runs without assertions, and only the locked
       testbench counts, so an enable stuck at 1 over registers that keep
       their own hold multiplexer changes no output. A stuck test enable
       shows only with ``test_mode`` at 1.
     - medium
     - Every gate is its registers' only enable, with no hold multiplexer
       behind it. ``test_mode`` is held at 0 beside ``scan_en`` for the
       sign-off's comparisons.
     - The mutant check at the default seed and at seeds 11 and 12 on the
       gated RTL, at K = 2 and 3 (run record "Power recovery").

   * - R36
     - With the changed RTL in ``rtl/``, the locked testbench fails on it (a
       MAC stall of 2,000 cycles after the summary beat of a 40-group report
       and an IRQ_STATUS read 1 us later give "IRQ_STATUS bit 0 missing",
       since the testbench asks for the bit 300 ns after the summary beat).
       Edited in place, the testbench fails the lock in every configuration,
       and a base rebuilt from a committed netlist is compared with the
       changed RTL by the proofs.
     - high
     - ``rtl/`` and ``tests/`` stay as release 2.1 left them and rebuild the
       base. The RTL and testbench change is a patch in ``eco/`` that make
       applies to a copy in the build folder. Each configuration's ECO has
       its own sign-off configuration (``cbf_eco``, ``cbf_k3_eco``) with the
       same limits, a frozen table, its own goals, build folder and views.
     - ``signoff lock`` and the bench on the unchanged tree, the ECO
       configurations' lock, design and bench checks on the patched copy,
       ``make eco-bench-test`` (the cut report fails the released RTL with
       IRQ_STATUS 0x9 and passes the patched RTL), and ``make signoff`` in a
       clean checkout rebuilding base and ECO (run record "Release 2.2").
   * - R37
     - 48 spare scan flops with their clock tied and outside the chains stop
       the scan stitch, which counts every scan flop against the flops on the
       clocks, or fail the design check (unclocked register pins) and the
       floorplan check (scan flops outside every chain). Two used spares
       joined to a chain by metal make it two flops longer than the stitch
       log says, and the scan-shift check and the balance rule fail.
     - high
     - The spare flops are stitched into the chains with the design's flops
       and clocked through one spare gate per cluster, enable tied low and
       test enable on ``test_mode``. The ECO opens a used flop's gate by
       metal and leaves the chains as they are. No spare flop or gate is
       ``dont_touch``.
     - The own scan-shift, floorplan and spare checks and the sign-off's
       design and scan-mode timing checks on the bases and on the ECO
       layouts (``make check-spares-test`` shows the spare check failing
       on an untied input, an unchained spare flop and a flop on another
       cluster's gate).
   * - R38
     - The platform's layer map lists only the gate and V0 layers below M1,
       while the cells also carry n-well, fin, gate cut, active, select,
       local interconnect, SDT and the VT layers, and 38 cells have M2 and V1
       inside. A cell swapped from RVT to LVT differs only on the LVT layer
       and would pass an own comparison of the GDS below M1.
     - high
     - The metal-only claim is the sign-off's frozen check with
       ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``ports``,
       and goals of zero cells added, removed, resized and moved. The project
       writes no comparison of its own. The run record takes the changed
       layers from the router's figures.
     - The frozen check of ``cbf_eco`` and ``cbf_k3_eco`` (0 cells added,
       removed, resized or moved, 40 nets rerouted in ``cbf_eco``).
   * - R39
     - The two flops that hold the summary flags keep their spare names,
       while the patched RTL names them under the report stream, so a proof
       that pairs registers by name is left with two unpaired registers on
       each side. After a functional change the sign-off's equivalence
       compares the layout with the synthesis of the RTL, which a rebuild
       that never synthesizes the patched copy does not have.
     - medium
     - Each ECO configuration's ``files.synth`` is the synthesis of the
       patched copy, made by its own build. The used spare flops keep their
       names, so that the layout keeps every cell of the base, and the ECO
       stage writes a map from them to the patched synthesis' register
       names, which the own proof applies to its copy of the netlist. The
       sign-off's comparison holds every scan input at 0, because a used
       spare's scan input comes from an unused spare with no RTL register.
     - The sign-off's equiv and rtl checks and the own proof of the final
       netlist on each ECO layout (run record "Release 2.2").

One point was noted without a change. K is chosen by its cell-count rule
(*Torrevieja-CBF Specification*, section 1) and not by throughput. The sum of the estimates (50,900 cells at K = 3, 46,000 at K = 2)
would point to K = 2, which still meets the goal because the goal follows K.
