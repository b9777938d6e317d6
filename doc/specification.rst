.. ----------------------------------------------------------------
.. specification.rst  Torrevieja-CBF block specification
.. ----------------------------------------------------------------

============================
Torrevieja-CBF Specification
============================

1 Design
========

Torrevieja-CBF is the compressed beamforming feedback engine of a Wi-Fi 6E
station SoC. It takes the PHY's 4x4 channel estimates for up to 512 tone groups
per sounding and returns to the MAC, for each group, the eigenvectors of the
channel as quantized Givens angles, together with the average SNR of each
stream and a per-tone SNR delta. The block is one flat ASAP7 level with the top
module ``cbf_top``. It must close timing at 960 MHz at the SS corner (0.63 V,
100 C), and it holds six SRAM macros. It is planned at about 48,000 placed
cells. The measured count is set by the first synthesis and given in the
README's results table.

Data flows from west to east. PHY beats enter on the west edge and the Gram
unit forms each group's Hermitian Gram matrix in block floating point. Its
records wait in the Gram buffer, a ring of 512 records in four
``fakeram_256x128``. The sweep sequencer loads groups into a flop register file
that holds the K groups in flight, and runs six sweeps of two-sided complex
Jacobi on each with one angle unit and two rotation lanes. Finished eigenvector
tiles pass through two ``fakeram7_64x256`` used as a ping-pong buffer to the
feedback unit, which sorts the streams, converts eigenvalues to SNR codes and
extracts the Givens angles. The report stream sends the result to the MAC on
the east edge. The register block on the north edge runs on ``hclk`` and holds
the configuration and the interrupt state.

The units are listed below in the order of the data flow.

==================  =============================================  ==========================================
Unit                Function                                       Modules
==================  =============================================  ==========================================
Gram unit           PHY beats to Gram records, stream rules        ``cbf_gram_unit``
Gram buffer         Ring of 512 records in four SRAMs              ``cbf_gram_buffer``
Sweep sequencer     Loads groups, runs 18 steps per group          ``cbf_sweep_sequencer``, ``cbf_jacobi_engine``
Register file       K slots of 26 words, 6 read and 6 write ports  ``cbf_register_file``
Angle unit          Rotation angles and new pivot diagonals        ``cbf_angle_unit``
Rotation lanes (2)  One complex pair per cycle each                ``cbf_rotation_lane``
Tile buffer         Two SRAM banks, ping-pong, SNR words           ``cbf_tile_buffer``
Feedback unit       Sorting, SNR codes, Givens angles              ``cbf_feedback_unit``
Report stream       64-bit report beats to the MAC                 ``cbf_report_stream``
Registers and CDC   AHB-Lite slave, configuration, interrupts      ``cbf_ahb_regs``, ``cbf_config_crossing``,
                                                                   ``cbf_event_crossing``, ``cbf_reset_sync``
==================  =============================================  ==========================================

K, the number of groups in flight, is the package parameter ``SLOTS``. It was
planned at 3 and may be 2, 3 or 4. It is chosen after the first synthesis so
that the placed design comes nearest 48,000 cells, and the throughput goal
follows it (section 6). K is 2: detailed placement gave 57,422 cells at K = 2
and 60,713 at K = 3 (run record *Groups in flight choice*), so the block
delivers one group every 486 cycles at most. The derivative ``cbf_k3``
is the same design at K = 3, on its own outline (section 11).

The reference model (``model/cbf_model.py``) is the executable form of this
specification. Every rounding, wrap and clamp below is taken from it, and the
RTL must match it bit for bit.

2 Function
==========

2.1 Gram matrix and block exponent
----------------------------------

A tone group is four consecutive accepted PHY beats. Beat r carries row r of the
group's channel matrix H, with column c as the complex value
``H[r][c] = I + jQ`` (12-bit two's complement each). The Gram unit accumulates
the upper triangle of G = H^H H exactly:

.. code-block:: text

   Re G[i][j] = sum over r of ( I[r][i] * I[r][j] + Q[r][i] * Q[r][j] )
   Im G[i][j] = sum over r of ( I[r][i] * Q[r][j] - Q[r][i] * I[r][j] )      (i <= j)

   trace = G[0][0] + G[1][1] + G[2][2] + G[3][3]
   e     = the smallest e >= 0 with trace <= 2040 * 2^e
   m(x)  = x / 2^e, rounded half to even

The exponent is 0 to 17, because the largest trace is 16 * 2 * 2048^2 = 2^27 and
2040 * 2^16 < 2^27 <= 2040 * 2^17. Every element and every eigenvalue of G is
bounded by the trace, so after scaling none exceeds 2040. The 7 codes between
2040 and 2047 are the margin for rounding, and the closed-form pivot diagonals
are clamped to 2047 (section 2.3). The four diagonal mantissas are 0 to 2040
and the twelve real values of the off-diagonal words fit 12 bits. Rounding half
to even is done on the exact two's complement value, so that ``-5 / 2`` gives
``-2`` and ``-7 / 2`` gives ``-4``.

2.2 Jacobi sweeps
-----------------

Each group runs 18 steps, six sweeps of the three step types below in this
order. A step works on two disjoint index pairs at once.

=========  ===============  ===============
Step type  Pair 1 (p, q)    Pair 2 (r, s)
=========  ===============  ===============
0          (0, 1)           (2, 3)
1          (0, 2)           (1, 3)
2          (0, 3)           (1, 2)
=========  ===============  ===============

For a pair (p, q) the angle unit finds a rotation J = D(phi) R(theta) that
zeroes a_pq. In exact arithmetic:

.. code-block:: text

   phi       = arg a_pq
   tan 2theta = 2 |a_pq| / (a_pp - a_qq),   |theta| <= pi/4
   D(phi)    = diag(1, e^(-j phi))
   R(theta)  = [ cos theta   -sin theta ]
               [ sin theta    cos theta ]

The step applies A <- J^H A J and V <- V J with J the direct sum of the two
pair rotations, and V starts as the identity. The register file holds only the
upper triangle, so a word below the diagonal is read as the conjugate of the
stored upper word and is written back conjugated. A step does the following,
with ``lane(first, second, rotation)`` as in section 2.4:

1. The first pass over the cross block B = A[{p, q}, {r, s}] goes row by row
   (B J2). For x = p and x = q the pair (b_xr, b_xs) goes through a lane with
   rotation 2.
2. The second pass goes column by column (J1^H B J2). For y = r and y = s the
   pair (c_py, c_qy) goes through a lane with rotation 1 and the conjugate
   phase.
3. V is rotated row by row. For k = 0 to 3 the pair (v_kp, v_kq) goes through a
   lane with rotation 1 and (v_kr, v_ks) with rotation 2.
4. The new diagonals replace a_pp and a_qq and a_pq is set to 0, and likewise
   for (r, s), unless the pair is skipped.

After the 18th step the diagonal words are the eigenvalues lambda_0 to
lambda_3 and the columns of V the eigenvectors.

A pair whose off-diagonal word is exactly zero (both halves 0) is skipped. Its
lane operations pass both words unchanged and its pivot words keep their
values. Without the skip a zero pivot would vector (0, 0) into twelve equal
decisions and turn V away from the identity.

2.3 CORDIC arithmetic and angle unit
------------------------------------

Every CORDIC has 12 iterations on 16-bit two's complement values that wrap, with
angles in 16 bits and pi = 2^15. Shifts are arithmetic and truncate toward
minus infinity. The constants are given in the table below.

======================  ==============================================  ===========================================
Constant                Value                                           Definition
======================  ==============================================  ===========================================
ATAN[0..11]             8192 4836 2555 1297 651 326 163 81 41 20 10 5   round(atan(2^-i) * 2^15 / pi)
Kc                      1.64676                                         product of sqrt(1 + 2^-2i), i = 0 to 11
KC                      26981                                           round(Kc * 2^14), Q2.14
KC_INVERSE              9949                                            round(2^14 / Kc), Q2.14
KC_INVERSE_SQUARED      6042                                            round(2^14 / Kc^2), Q2.14
Lane fraction bits      2                                               angle unit and lanes
Feedback fraction bits  3                                               feedback unit
======================  ==============================================  ===========================================

The primitives are defined as follows. ``w16`` wraps to 16 bits, and
``scale`` is the gain correction by a Q2.14 constant with rounding half up.

.. code-block:: text

   scale(v, C)  = (v * C + 2^13) >> 14

   vectoring(x, y):
       pre = 1 if x < 0 else 0;  if pre: x, y = -x, -y
       z = 0
       for i = 0 .. 11:
           d[i] = +1 if y >= 0 else -1
           x, y = w16(x + d[i] * (y >> i)), w16(y - d[i] * (x >> i))
           z = w16(z + d[i] * ATAN[i])
       magnitude = x (with gain Kc),  angle = (z + pre * 2^15) mod 2^16

   phase rotation by (pre, d[]) of a vectoring, by -angle (by +angle if conjugate):
       if pre: x, y = -x, -y
       for i = 0 .. 11, with s[i] = d[i] (or -d[i] if conjugate):
           x, y = w16(x + s[i] * (y >> i)), w16(y - s[i] * (x >> i))

   direction bits of theta:
       z = theta
       for i = 0 .. 11:
           e[i] = +1 if z >= 0 else -1
           z = w16(z - e[i] * ATAN[i])

   real rotation by e[] (by -theta, with gain Kc):
       for i = 0 .. 11:
           x, y = w16(x + e[i] * (y >> i)), w16(y - e[i] * (x >> i))

The quadrant pre-rotation folds a vector with negative x into the right
half-plane and is sent with the direction bits, because 12 iterations reach only
about 99.9 degrees while arg(a_pq) spans 180.

The angle unit takes (a_pp, a_qq, a_pq) of each pair and computes:

.. code-block:: text

   skip = (Re a_pq == 0 and Im a_pq == 0)        new diagonals = a_pp, a_qq if skip
   (M, pre, d[]) = vectoring(4 Re a_pq, 4 Im a_pq)
   modulus = scale(M, 9949)
   x = 4 (a_pp - a_qq),  y = 2 modulus
   fold = x < 0;  if fold: x, y = -x, -y
   (radius, z) = vectoring(x, y)                  z is 2 theta, |2 theta| <= pi/2
   theta = z >> 1
   e[] = direction bits of theta
   c = scale(radius, 9949);  if fold: c = -c
   t = 4 (a_pp + a_qq)
   new_pp = clamp((t + c) >> 3, 0, 2047)
   new_qq = clamp((t - c) >> 3, 0, 2047)

The phase bits (pre and d[0..11]) and the skip bit leave the angle unit first,
theta follows, and the new diagonals come last. Each lane derives its own
direction bits from theta one stage ahead of the real-CORDIC stage that uses
them.

The angle unit is iterative. Each pivot pair has one phase-vectoring stage and
one real-vectoring stage of two iterations each, and each stage is used six
times in a row for the 12 iterations. One scaler per pair does both gain
corrections, of the modulus and of the radius. The phase bits leave 6 cycles
after the input, theta 14 cycles after it and the new diagonals 16 cycles after
it. Inputs must be at least 9 cycles apart, because the stages, the scaler and
the registers that hold the diagonals are shared by consecutive inputs. An
assertion in the angle unit checks the spacing. The slot grid spaces the inputs
27, 18 or 13 cycles apart for K = 2, 3 or 4 (section 5.1).

2.4 Rotation lane
-----------------

A lane rotates one complex pair (first, second) of 12-bit words per cycle. The
second word passes the phase CORDIC while the first is scaled by Kc beside it,
so both words carry the gain Kc^2 after the real CORDIC and one correction by
1/Kc^2 restores them.

.. code-block:: text

   if skip: out = (first, second)
   u = ( w16(scale(4 Re first, 26981)), w16(scale(4 Im first, 26981)) )
   w = phase rotation of (4 Re second, 4 Im second), conjugate as requested
   (u_re, w_re) = real rotation of (u_re, w_re) by e[]
   (u_im, w_im) = real rotation of (u_im, w_im) by e[]
   out = clamp((v * 6042 + 2^15) >> 16, -2048, 2047)   for v = u_re, u_im, w_re, w_im

The last line removes the two fraction bits and corrects the gain in one
multiply, rounding half up and saturating to 12 bits.

2.5 Feedback unit
-----------------

The feedback unit works on one group at a time, in at most 150 cycles, from the
two tile words of the group (section 4.2). It uses the group's eigenvalues
lambda_0 to lambda_3, its V, its exponent e and the codebook and offset that the
sounding captured.

**Sorting.** The streams are ordered by decreasing eigenvalue, and the lower
index comes first on a tie. Stream k of the report is the k-th in this order,
both for the SNR codes and for the columns of V.

**Tone codes.** Each stream's eigenvalue becomes an 8-bit SNR code in 0.25 dB
steps with a 5-bit mantissa and a 32-entry table:

.. code-block:: text

   code = 0                                        if lambda == 0
   n    = position of the leading one of lambda    (floor(log2 lambda))
   m    = (lambda >> (n - 5)) & 31    if n >= 5
          (lambda << (5 - n)) & 31    otherwise
   q    = ((n + e) * 771 + SNR_TABLE[m]) >> 6
   code = clamp(q + offset, 0, 255)

Here 771 is round(64 * 40 * log10 2), the quarter-dB value of one octave with
six fraction bits, and ``SNR_TABLE[m] = round(64 * 40 * log10(1 + m / 32))``.
The offset is the signed 10-bit field of the configuration in 0.25 dB steps.
Firmware sets it from its noise estimate so that code 0 stands for -10 dB. The
table holds the following values.

====  ====  ====  ====  ====  ====  ====  ====  ====
m     +0    +1    +2    +3    +4    +5    +6    +7
====  ====  ====  ====  ====  ====  ====  ====  ====
0        0    34    67   100   131   161   191   220
8      248   276   302   328   354   379   403   427
16     451   474   496   518   540   561   582   602
24     622   642   661   680   699   717   735   753
====  ====  ====  ====  ====  ====  ====  ====  ====

The codes are exact to this arithmetic only. The truncating pivot update
``(t + c) >> 3`` and ``(t - c) >> 3`` of section 2.3 lowers every eigenvalue,
the smallest most in decibels, and no accuracy against the exact eigenvalues
is promised.

**Averages and deltas.** At the end of a sounding of n groups the average of
stream k is ``avg[k] = (sum of code[g][k] + n div 2) div n``, or 0 when n is 0.
Each group's delta is ``clamp((code[g][k] - avg[k] + 2) >> 2, -8, 7)``, a 4-bit
two's complement value in 1 dB steps.

**Givens decomposition.** V is taken with its columns in stream order and every
component shifted left by 3, giving X. Every vectoring below uses the primitive
of section 2.3. A vectoring whose two inputs are both zero, in a phi or a psi
step, gives angle 0 and magnitude 0 and rotates no other element. Every
rotated component, magnitude and radius is scaled by 1/Kc with
``scale(v, 9949)``.

.. code-block:: text

   last row real:  for each column c:
       (mag, angle) = vectoring(X[3][c])
       X[r][c] = phase rotation by -angle, r = 0..2;   X[3][c] = (mag, 0)

   for i = 0, 1, 2:
       for l = i .. 2:
           phi[l+1][i+1] = angle of X[l][i];           X[l][i] = (mag, 0)
           X[l][j] = phase rotation by -phi, j = i+1 .. 3
       for l = i+1 .. 3:
           (radius, angle) = vectoring(Re X[i][i], Re X[l][i])
           psi[l+1][i+1] = clamp(angle as signed, 0, 2^14)
           X[i][i] = (radius, 0);  X[l][i] = 0
           (X[i][j], X[l][j]) = real rotation of the real parts and of the
                                imaginary parts by the same d[], j = i+1 .. 3

The real rotation of a psi step uses the direction bits of the vectoring and no
pre-rotation.

**Quantization.** phi is unsigned, 0 to 2^16 - 1 for 0 to 2 pi, and psi is 0 to
2^14 for 0 to pi/2. The codes are:

.. code-block:: text

   phi code = phi >> (16 - b_phi)
   psi code = min(psi >> (14 - b_psi), 2^b_psi - 1)

The codebook field of the configuration selects the bit widths. The record of
12 angles and its beats (*Torrevieja-CBF Interface*, section 3) follow from
them.

========  ===============  ===========  ============
Codebook  (b_psi, b_phi)   Record bits  Angle beats
========  ===============  ===========  ============
0         (2, 4)                    36             1
1         (4, 6)                    60             1
2         (5, 7)                    72             2
3         (7, 9)                    96             2
========  ===============  ===========  ============

**Implementation.** The decomposition runs on one 16-bit CORDIC pipeline with
two iterations per stage, 10 cycles from issue to result. A fixed program of 48
operations (15 vectorings, 17 phase rotations and 16 pair rotations) issues in
order, at most one operation a cycle, and an operation waits while one of its
operands is still in the pipeline. A vectoring leaves its direction bits in one
of four slots, from which the rotations behind it take them stage by stage. The
fourth column of X (index 3) is left out of the program, the last-row step
included. The reference model rotates it with the others, but no angle depends
on it, so the codes are the same. The averages come from a sequential divider
that gives one quotient bit a cycle, for one stream after another. The feedback
unit bench (``make unit-feedback``) measured at most 127 cycles for a group over
750 groups at commit d0f5fd7, with report backpressure excluded, against the
limit above. The figure was 99 cycles while the unit waited for closed tiles.
It now reads each group as it lands, while the tile writer may be writing the
next group into the same bank, and a read that meets a write retries.

3 Number formats
================

The formats of every stored and transferred quantity are listed below.

=========================  =====================================================
Quantity                   Format
=========================  =====================================================
H element                  I and Q, 12-bit two's complement each
Register-file word         24 bits, {Q[11:0], I[11:0]}
Diagonal word              Q = 0, I unsigned 0 to 2047
Gram mantissa              12 bits, one 5-bit exponent (0 to 17) per group
V element                  Q1.10 complex (1.0 = 1024), identity at load
CORDIC value               16-bit two's complement, wrapping
CORDIC angle               16 bits, pi = 2^15
Lane and angle unit        2 fraction bits (input shifted left by 2)
Feedback unit              3 fraction bits (input shifted left by 3)
Gain constants             Q2.14 (1.0 = 16384)
Eigenvalue in a tile       11 bits unsigned
Tone SNR code and average  8 bits unsigned, 0.25 dB steps, code 0 = -10 dB
Delta                      4-bit two's complement, 1 dB steps, -8 to +7
SNR offset                 10-bit two's complement, 0.25 dB steps
phi code                   b_phi bits of 0 to 2 pi
psi code                   b_psi bits of 0 to pi/2
=========================  =====================================================

4 Memories and record layouts
=============================

4.1 Gram buffer
---------------

The Gram buffer is a ring of 512 slots. A record is 256 bits, stored as one
128-bit word in each SRAM of a pair at the same address, with bits 127:0 in the
even SRAM. The slots are mapped as follows.

===========  ==============  ===============  ===============
Slots        SRAMs           Address          Bits 127:0 in
===========  ==============  ===============  ===============
0 to 255     0 and 1 (A)     slot             SRAM 0
256 to 511   2 and 3 (B)     slot - 256       SRAM 2
===========  ==============  ===============  ===============

A slot is freed when the sequencer pops its record, not when the group's report
leaves. When all 512 slots are in use, the Gram unit keeps one finished record
in its output register and the sums of one more group, and then holds
``s_axis_tready`` low before the next group.

Each pair has one port. A write always goes ahead. The reader prefetches the
records at the ring head into a head register and a spare behind it. The spare
is the last word read, kept at the SRAM outputs of its pair. Each SRAM is
clocked through its own clock gate, enabled by the same signal as its
``ce_in`` (section 8.3), so a pair that is not accessed receives no clock
edge and its outputs hold the last word read. While the spare is kept, no read
is issued and no write reaches its pair, since a write would drop it. The
spare's pair therefore stays stopped until the pop that moves the spare up,
and the kit's rule that an edge without enable makes the outputs unknown
(section 4.3) never acts on it. The assertion ``spare_pair_idle`` states this.
The reader issues a read whenever the head, the spare and a read in flight
hold fewer than two records once the pop of the current cycle is counted, so
the spare moves up in the cycle after a pop and the sequencer can take one
record every two cycles. Two empty soundings in a row then cost no step
period at K = 3 (section 6). A write to the spare's pair replaces the SRAM
outputs, so the spare is dropped and its slot is read again. A read of the
pair that is being written in the same cycle is not issued, and it goes out in
the first cycle without a write to that pair. A read of one pair and a write
of the other are served in the same cycle. The delays lose and repeat no
record.

Releases 1.2 to 2.0 kept the spare by reading its slot again in every cycle
that could keep it, since every edge reached the macros. On the workload run
that made 370,802 Gram pair reads. Release 2.1 stops the pair instead, and the
workload makes 1,273 pair reads and 768 pair writes (``make sram-reads``,
section 12). The SRAM enables are combinational as before, so the rate of one
record every two cycles is unchanged.

A group record has bit 255 at 0 and the fields below.

===========  ==============================================================
Bits         Field
===========  ==============================================================
11:0         a00 mantissa (unsigned)
23:12        a11
35:24        a22
47:36        a33
71:48        a01 {Q, I}
95:72        a02
119:96       a03
143:120      a12
167:144      a13
191:168      a23
196:192      Exponent e
198:197      Codebook captured by the sounding
208:199      SNR offset captured by the sounding (signed)
254:209      0
255          0 (group record)
===========  ==============================================================

An end record closes a sounding. It has bit 255 at 1 and the fields below.

===========  ==============================================================
Bits         Field
===========  ==============================================================
9:0          Group count, 0 to 512
10           Overflow
11           Partial
13:12        Codebook
23:14        SNR offset
254:24       0
255          1 (end record)
===========  ==============================================================

4.2 Tile buffer
---------------

The tile buffer is two ``fakeram7_64x256`` banks used as a ping-pong. A tile is
up to 16 groups of one sounding, and group g of a tile takes place g of its
bank. An end record closes the current tile when that tile holds a group, and
the next tile takes the other bank. An end record that finds the current tile
empty, after a full tile or in a sounding of no groups, closes no tile and is
called a lone end. The words of a bank are used as follows.

===========  ==============================================================
Words        Contents
===========  ==============================================================
0 to 31      One tile, group g in words 2g (word 0) and 2g + 1 (word 1)
32 to 63     Tone SNR codes of the tiles of a sounding that used this bank
===========  ==============================================================

Tile word 0 of a group holds the following fields, where V[r][c] is the 24-bit
word {Q, I}.

===========  ==============================================================
Bits         Field
===========  ==============================================================
191:0        V rows 0 and 1, V[r][c] at [24(4r + c) +: 24]
235:192      lambda_i at [192 + 11i +: 11], i = 0 to 3
240:236      Exponent e
242:241      Codebook
252:243      SNR offset
255:253      0
===========  ==============================================================

Tile word 1 holds V rows 2 and 3, with V[r][c] at [24(4(r - 2) + c) +: 24] in
bits 191:0, and 0 in bits 255:192.

Tile t of a sounding (t = 0 to 31) writes the tone codes of its group g into
the bank that carried it, in word ``32 + 2 (t >> 1) + (g >> 3)`` at bits
``[32 (g mod 8) +: 32]``, with the code of stream k at ``[8k +: 8]`` of that
field. Tiles alternate between the banks, so a 512-group sounding fills words
32 to 63 of both. The delta readout at the end of the sounding reads them back
in tile and group order.

Places are reserved and released one group at a time. The sequencer reserves
a group's place when it takes the group's record, and the reservation waits
while the place still holds a group that the feedback unit has not read. The
feedback unit starts on a group as soon as its second word is written, and it
releases the place when it has read that word. No sounding boundary therefore
waits for a whole tile to be processed.

End records take no place. They wait in a queue of K + 2 entries beside the
banks, each with the number of its tile (two bits, counted over all tiles) and
the number of groups before it in that tile. The feedback unit takes the end at
the head of the queue when its current tile and group count match it, before it
looks for the next group, so every end is reported after the last group of its
sounding. A reservation of an end waits while the queue is full. With the
sequencer's own queue of K + 2 ends, up to K + 1 soundings without groups can
follow a data sounding without a lost step period.

The feedback unit must release a place before the group that takes it next is
loaded. With soundings of 16 groups or more, a tile and the next one together
hold at least 17 groups, so that group is loaded at least 17 groups later. At
the engine's full rate the deadline for releasing a place, counted from the
group's result, is therefore 17 x 972 / K - 972 cycles less one slot interval,
the lead of the reservation before the load. The table below gives the
deadline and the longest release time measured in the top-level testbench
runs at commit d0f5fd7, with report backpressure absent. Soundings of fewer
than 16 groups can come back to the same place sooner, and they may then cost
step periods. Report backpressure delays the releases in the same way.

===  =================  ===========================================
K    Deadline (cycles)  Longest release measured (cycles, run)
===  =================  ===========================================
2    7,263              503 (``+test=full_tiles``)
3    4,518              1,367 (``+test=full_tiles``)
4    3,146              1,411 (``+test=workload``)
===  =================  ===========================================

Each bank has one port, shared by the tile writer and the feedback unit (tile
reads, SNR writes and delta reads). The tile writer has priority. A feedback
access to the same bank in the same cycle is not granted and retries in the next
cycle. This case arises when the deltas of one sounding are read from a bank in
which the next sounding's first tile is being written.

4.3 SRAM models and writes
--------------------------

Neither macro has a write mask, so every write replaces a whole word. The
design relies only on the behaviour below, which the project's own simulation
models of both macros give. The kit's behavioural model of
``fakeram_256x128`` ORs a write into the old word, which the project's model
does not, and is not used. The kit gives no behaviour for
``fakeram7_64x256``, so its model follows the same rules.

- A write replaces the addressed word.
- Read data appear one cycle after an enabled clock edge and stay valid until
  the next clock edge. Every clock edge with the macro not enabled makes them
  unknown, as in the kit's model. In functional operation no such edge reaches
  a macro, whose clock gate opens only with ``ce_in`` (section 8.3), so read
  data hold until the next access. With ``test_mode`` at 1 every edge reaches
  the macros.
- A read of the address being written returns the old word.
- Contents start unknown and are never read before they are written.

The Gram buffer keeps its spare at the outputs of a stopped pair (section
4.1). The feedback unit takes tile words in the cycle after their read.

5 Jacobi schedule
=================

5.1 Step schedule
-----------------

Every step of every slot follows one schedule, counted in step cycles from the
read of its pivot words (t = 0). A register-file read address presented in
cycle t gives its data in t + 1. The schedule is not written into the RTL as
numbers. The package ``cbf_schedule_pkg`` derives it at elaboration from the
slot grid and from the CORDIC latencies in ``cbf_pkg``, which are listed below.
The search can also be given another latency set, such as that of the fallback
CORDIC (section 9), so that a bench can evaluate it without building it.

==========================================  ======
Latency                                     Cycles
==========================================  ======
Angle unit, input to phase and skip bits    6
Angle unit, input to theta                  14
Angle unit, input to new diagonals          16
Lane, issue to result                       14
Lane, issue to theta input                  6
==========================================  ======

The order of the work in a step is fixed, and a search places it in time. The
cross block and V are read four words a cycle, starting one cycle before the
first lane pass. The cross-block pairs issue first and the four V rows in the
four cycles after them. V is written as its rows leave the lanes, and the next
group's ten Gram words take the first free write ports after the cross-block
write and the result.

The search tries the first-pass issue cycle, then the second-pass issue cycle,
then the pivot write cycle, and takes the first candidate that fits. Each
starts from its earliest value. The first pass needs the phase bits and must
find theta ready 6 cycles after its issue, so it issues at 9 at the earliest.
The second pass needs the cross words of the first, 14 cycles later, and the
pivot write needs the new diagonals at 17. A candidate fits when its demands,
folded onto one slot interval, need no more than 6 read ports, 6 write ports
and one issue per lane in any cycle, when every write and the load land within
the period, and when the result of a final step is collected within I cycles,
because one result register serves every slot.

The register-file interface has eight read ports of 24 bits, but only six are
built, and the search is capped at that count (``BUILT_READ_PORTS``). A latency
set that needs more read ports finds no schedule, and elaboration stops with an
error instead of building the extra ports.

The schedule found for the latencies above is given below. Where K = 4 differs,
its step cycle is given in the second column.

============  ============  ==========================================================
Step cycle    At K = 4      Work
============  ============  ==========================================================
0                           Read the six pivot words a_pp, a_qq, a_pq, a_rr, a_ss and
                            a_rs on read ports 0 to 5
1                           Pivot words into the angle unit
7                           Phase bits and skip bits out of the angle unit
8 to 12                     Read the 20 other words, four a cycle on read ports 0 to
                            3, the cross block first and then V rows 0 to 3
9                           First pass, the two cross-block pairs of B J2
10 to 13                    First pass, the eight V pairs, one row a cycle with lane 0
                            on (p, q) and lane 1 on (r, s)
15                          theta out of the angle unit, taken by each lane 6 cycles
                            after the issue that uses it (15 to 19 in the first pass)
17                          Write the six pivot words at once, the two new diagonals
                            and the zero off-diagonal word of each pair
23            27            Second pass, the two cross-block pairs of J1^H (B J2) with
                            the conjugate phase
24 to 27                    Write V rows 0 to 3, four words a cycle
28                          Result of the final step to the tile buffer
37            41            Write the four cross-block words
38 and 39     42 and 44     Write the next group's ten Gram words, six and then four
============  ============  ==========================================================

The cross words of the first pass leave the lanes at step cycle 23. At K = 4
they wait four cycles in a hold register for the second pass.

The angle unit's outputs are not reserved in the schedule, because the
sequencer copies the phase bits, the skip bits and theta of each slot into
registers of that slot as they leave the angle unit. A lane takes them from
there until the slot's last lane issue. At K = 4 this is needed, since the next
slot's theta leaves the angle unit at step cycle 28, before the second pass
takes its theta at 33.

Slots start their steps on a fixed grid I cycles apart, so each slot starts a
step every K x I cycles. The step latency is counted from the first read to the
cycle after the last write, the load included. It must not exceed the period,
because the slot's next step reads the result. The figures for each K are given
below.

===  ===  =============  ==========  ============  ======
K    I    Period K x I   Last write  Step latency  Margin
===  ===  =============  ==========  ============  ======
2    27   54             39          40            14
3    18   54             39          40            14
4    13   52             44          45            7
===  ===  =============  ==========  ============  ======

The load writes fall in the same step cycles of the slot's final step, or of a
period in which the slot is idle. The group record stays at the head of the Gram
buffer until its last word is written. V is not written at load. A per-slot flag
makes V read as the identity until the group's first step writes it.

Read ports 0 to 5 are used, and ports 4 and 5 carry pivot words only. The
register file builds a read port only if the schedule gives it words, so read
ports 6 and 7 are never built. A slot reads at step cycles 0 and 8 to 12 and
writes from step cycle 17 on, and slots own disjoint words, so no word is read
and written in the same cycle.

5.2 Reservation tables
----------------------

Every slot runs the same schedule, shifted by I cycles for each slot, so one
period shows every demand. The tables below are printed by the schedule table
bench (``make unit-engine-table``) from the package that the RTL elaborates.
Cycles count from the pivot read of slot 0, and cycles in which every resource
is free are left out. Each character is one resource: read ports 0 to 7, write
ports 0 to 5, the angle unit input, the issue of lanes 0 and 1, and the theta
inputs of lanes 0 and 1. A digit gives the slot that uses the resource, a
letter a to d the load of the next group of slot 0 to 3, and a dot a free
resource. No resource is claimed twice in any of the three tables.

The reservation table for K = 2 (I = 27, period 54) is as follows.

.. code-block:: text

   Cycle  Read      Write   Angle  Lanes  Theta
       0  000000..  1111..  .      ..     ..
       1  ........  ......  0      ..     ..
       2  ........  ......  .      ..     11
       8  0000....  ......  .      ..     ..
       9  0000....  ......  .      00     ..
      10  0000....  1111..  .      00     ..
      11  0000....  bbbbbb  .      00     ..
      12  0000....  bbbb..  .      00     ..
      13  ........  ......  .      00     ..
      15  ........  ......  .      ..     00
      16  ........  ......  .      ..     00
      17  ........  000000  .      ..     00
      18  ........  ......  .      ..     00
      19  ........  ......  .      ..     00
      23  ........  ......  .      00     ..
      24  ........  0000..  .      ..     ..
      25  ........  0000..  .      ..     ..
      26  ........  0000..  .      ..     ..
      27  111111..  0000..  .      ..     ..
      28  ........  ......  1      ..     ..
      29  ........  ......  .      ..     00
      35  1111....  ......  .      ..     ..
      36  1111....  ......  .      11     ..
      37  1111....  0000..  .      11     ..
      38  1111....  aaaaaa  .      11     ..
      39  1111....  aaaa..  .      11     ..
      40  ........  ......  .      11     ..
      42  ........  ......  .      ..     11
      43  ........  ......  .      ..     11
      44  ........  111111  .      ..     11
      45  ........  ......  .      ..     11
      46  ........  ......  .      ..     11
      50  ........  ......  .      11     ..
      51  ........  1111..  .      ..     ..
      52  ........  1111..  .      ..     ..
      53  ........  1111..  .      ..     ..

The reservation table for K = 3 (I = 18, period 54) is as follows.

.. code-block:: text

   Cycle  Read      Write   Angle  Lanes  Theta
       0  000000..  ......  .      ..     22
       1  ........  1111..  0      ..     22
       2  ........  bbbbbb  .      ..     ..
       3  ........  bbbb..  .      ..     ..
       5  ........  ......  .      22     ..
       6  ........  2222..  .      ..     ..
       7  ........  2222..  .      ..     ..
       8  0000....  2222..  .      ..     ..
       9  0000....  2222..  .      00     ..
      10  0000....  ......  .      00     ..
      11  0000....  ......  .      00     22
      12  0000....  ......  .      00     ..
      13  ........  ......  .      00     ..
      15  ........  ......  .      ..     00
      16  ........  ......  .      ..     00
      17  ........  000000  .      ..     00
      18  111111..  ......  .      ..     00
      19  ........  2222..  1      ..     00
      20  ........  cccccc  .      ..     ..
      21  ........  cccc..  .      ..     ..
      23  ........  ......  .      00     ..
      24  ........  0000..  .      ..     ..
      25  ........  0000..  .      ..     ..
      26  1111....  0000..  .      ..     ..
      27  1111....  0000..  .      11     ..
      28  1111....  ......  .      11     ..
      29  1111....  ......  .      11     00
      30  1111....  ......  .      11     ..
      31  ........  ......  .      11     ..
      33  ........  ......  .      ..     11
      34  ........  ......  .      ..     11
      35  ........  111111  .      ..     11
      36  222222..  ......  .      ..     11
      37  ........  0000..  2      ..     11
      38  ........  aaaaaa  .      ..     ..
      39  ........  aaaa..  .      ..     ..
      41  ........  ......  .      11     ..
      42  ........  1111..  .      ..     ..
      43  ........  1111..  .      ..     ..
      44  2222....  1111..  .      ..     ..
      45  2222....  1111..  .      22     ..
      46  2222....  ......  .      22     ..
      47  2222....  ......  .      22     11
      48  2222....  ......  .      22     ..
      49  ........  ......  .      22     ..
      51  ........  ......  .      ..     22
      52  ........  ......  .      ..     22
      53  ........  222222  .      ..     22

The reservation table for K = 4 (I = 13, period 52) is as follows.

.. code-block:: text

   Cycle  Read      Write   Angle  Lanes  Theta
       0  000000..  2222..  .      33     ..
       1  ........  2222..  0      22     ..
       2  ........  1111..  .      ..     33
       3  ........  bbbbbb  .      ..     33
       4  ........  333333  .      ..     33
       5  ........  bbbb..  .      ..     33
       6  ........  ......  .      ..     33
       7  ........  ......  .      ..     22
       8  0000....  ......  .      ..     ..
       9  0000....  ......  .      00     ..
      10  0000....  ......  .      00     ..
      11  0000....  3333..  .      00     ..
      12  0000....  3333..  .      00     ..
      13  111111..  3333..  .      00     ..
      14  ........  3333..  1      33     ..
      15  ........  2222..  .      ..     00
      16  ........  cccccc  .      ..     00
      17  ........  000000  .      ..     00
      18  ........  cccc..  .      ..     00
      19  ........  ......  .      ..     00
      20  ........  ......  .      ..     33
      21  1111....  ......  .      ..     ..
      22  1111....  ......  .      11     ..
      23  1111....  ......  .      11     ..
      24  1111....  0000..  .      11     ..
      25  1111....  0000..  .      11     ..
      26  222222..  0000..  .      11     ..
      27  ........  0000..  2      00     ..
      28  ........  3333..  .      ..     11
      29  ........  dddddd  .      ..     11
      30  ........  111111  .      ..     11
      31  ........  dddd..  .      ..     11
      32  ........  ......  .      ..     11
      33  ........  ......  .      ..     00
      34  2222....  ......  .      ..     ..
      35  2222....  ......  .      22     ..
      36  2222....  ......  .      22     ..
      37  2222....  1111..  .      22     ..
      38  2222....  1111..  .      22     ..
      39  333333..  1111..  .      22     ..
      40  ........  1111..  3      11     ..
      41  ........  0000..  .      ..     22
      42  ........  aaaaaa  .      ..     22
      43  ........  222222  .      ..     22
      44  ........  aaaa..  .      ..     22
      45  ........  ......  .      ..     22
      46  ........  ......  .      ..     11
      47  3333....  ......  .      ..     ..
      48  3333....  ......  .      33     ..
      49  3333....  ......  .      33     ..
      50  3333....  2222..  .      33     ..
      51  3333....  2222..  .      33     ..

A fixed schedule does not serve every K. At K = 4 a second pass at step cycle
25 would double-book the lanes, because cycle 25 falls on the same cycle of the
13-cycle grid as step cycle 12 of another slot's first pass. This is why the
schedule is derived from the latencies for the K in use.

The same bench prints the tables of the fallback latencies (section 9) and
runs searches that must fail. With five read ports the six pivot words cannot
be read in one cycle. With the fallback's V rows read two at a time, eight words
in one cycle, six ports do not suffice. The bench fails if either search finds a
schedule, and it is seen to fail on a copy of the search without the port cap.
The crowded reads do find a schedule on eight ports, with ports 6 and 7 in use.

The sweep sequencer asserts in every simulation that no read port, write port,
lane issue or lane theta input is claimed twice in a cycle, that the angle unit
and the lanes deliver their results in the cycles that the schedule assumes,
and that a step's writes and a new group's load have landed when the slot's
next step starts.

6 Throughput
============

The engine finishes K groups every 18 periods, which is one group every
18 x I cycles. The throughput goal bounds the measured cycles per group times K
at 972, which is 18 steps of 54 cycles, so the limit is 972 / K cycles per
group. The engine unit bench (``make unit-engine``) measures the engine alone
at each K, from the first to the last group result, on record streams that
include sounding boundaries. Its figures are given below.

===  ======  =============  ==========================
K    18 I    Limit 972 / K  Engine unit bench, measured
===  ======  =============  ==========================
2    486     486            482.9
3    324     324            319.9
4    234     243            232.5
===  ======  =============  ==========================

The bench fails a run above 18 I cycles per group, or one in which any K
consecutive results span more than K times that. At K = 4 this is stricter than
the limit.

At K = 2 a 250-group sounding takes 250 x 486 = 121,500 cycles, or 126.5 us at
1.041 ns (84.3 us at K = 3). The other units are faster than the engine. The Gram unit takes at
most one beat every 4 cycles (16 cycles per group, while the PHY delivers a
group in 24 cycles at 160 Mbeat/s), and the feedback unit stays within its
limit of 150 cycles per group (section 2.5).

At K = 2 and 3 the goal has no margin, so no step slot may be lost at a
sounding boundary. The design makes boundaries free in five ways:

- A Gram slot is freed when the sequencer loads it, so the next sounding's
  records enter the ring while the previous report is still being built.
- End records pass through the ring, the sequencer and the tile path without
  taking a step slot or a tile place, and the Gram buffer's spare record lets
  several of them pass in one slot interval (section 4.1).
- Tile places are released group by group as the feedback unit reads them, so
  the next sounding's first groups never wait for the last tile of the one
  before (section 4.2).
- A slot changes group without a lost period. The final step's results are
  copied to the tile writer as they are written, the next group's Gram words
  are written in free write ports of the final step (section 5.1), and V
  starts from the identity by the per-slot flag.
- The tone codes wait in words 32 to 63 of the tile banks, so the delta readout
  of one sounding runs beside the next sounding's first tiles, with the tile
  writer keeping priority at the bank.

The throughput goal itself is measured by the top-level testbench over the
whole workload run, a 250-group and a 512-group sounding back to back, so a
boundary lies inside it. The figure is taken at the report stream. For each
tile of a timed sounding the testbench notes the cycle of the tile's last angle
record. The figure is the span from the last angle record of the first tile of
the first timed sounding to the last angle record of the last full tile of the
last timed sounding, divided by the number of groups whose results lie in that
span, which are the groups after the first tile up to and including that last
full tile. Both ends then lie the same feedback-unit time after their tile
closed in the engine, so the fill and drain of the tile path cancel and the
figure is the engine's own rate. Timed from the first to the last angle record,
the figure would read about 7.6 cycles per group low, and a loss of 100 step
periods at a boundary would still pass.

Every timed run also times each full tile. The K slots finish their groups at
offsets within the 18 step periods that are whole slot intervals apart, and a
lost period can change these offsets. The last angle record of a full tile is
therefore timed against that of the last full tile in the same slot position,
whose group index is the same modulo K. The drift is the number of cycles
between the two records less 972 / K for each group between them. It is
exactly 0 without a loss. A lost step period costs the slots 54 cycles
together, spread over the slot positions in steps of the slot interval I, so a
drift of I cycles or more fails the run. The testbench prints the drift of each
sounding with the group counts of the soundings that it spans.

The span figure is free of the slot offsets only when both its ends lie in the
same slot position, that is, when the number of groups in the span is a
multiple of K. The span therefore ends on the latest full tile of the last
timed sounding that makes it so, and on the last full tile where none does.
The workload's span is 746 groups at K = 2 (486.00) and 714 groups at K = 3
(324.00, ``make SLOTS=3 bench-runs`` at commit d0f5fd7). A tile is 16 groups,
so at K = 2 and 4 a span of the wrong length cannot be mended this way, and at
K = 3 a short last sounding may leave too few tiles (the ``empty_sounding``
case reads 315.96). The tile check does not depend on the span, and the cases
below make their spans a multiple of 12 groups.

The runs ``+test=full_tiles`` (three 512-group soundings) and
``+test=tile_boundaries`` apply both checks to the boundaries of section 4.2.
The timed cases of ``+test=tile_boundaries`` are listed below. After the first
two it runs six lone ends behind a stalled MAC, untimed. A data sounding in the
last two cases holds 24 to 47 groups with at least 8 in its last tile. Each of
these cases starts with soundings of 57 and 16 groups, which give every slot
position a full tile to time against.

===================  ===========================================  ================================
Case                 Soundings                                    Boundaries
===================  ===========================================  ================================
``tile_256``         256 groups, then 100                         A lone end after a full tile
``empty_sounding``   40 groups, an empty sounding, 40 groups      One lone end after a short tile
``short_soundings``  Runs of two and of three empty soundings,    Lone ends while the Gram ring is
                     each after a data sounding that ends on 0,   full, as in steady operation.
                     1 and 2 modulo 6. Then 16 + r groups for     Last tiles of 1 to 15 groups,
                     r = 1 to 15, and twice more for r = 1 to 7,  in every slot position at K = 2
                     each pass one group further on               and 3 for r up to 7
``empty_runs``       Runs of two and of three empty soundings in  Lone ends while the Gram ring
                     the same three positions                     drains
===================  ===========================================  ================================

Up to K + 1 empty soundings in a row cost no step period (section 4.2). Longer
runs wait for the end queues. ``make bench-empty-report`` runs a case with runs
of four and five empty soundings in the same three positions and one run of
eight. The case is checked bit-exact, and its figure and drifts are printed but
not held to the limit. With the RTL of commit d0f5fd7 the runs of four to
eight lose up to 1,620 cycles at K = 2, and at K = 3 the runs of four lose
nothing while those of five and eight lose up to 2,376 cycles.

``make bench-stall-test`` builds the testbench with a stall that refuses tile
places for 20 step periods at the workload's sounding boundary, and passes only
if both throughput checks then fail and nothing else does. ``make bench-runs``
runs every entry of the testbench in the simulator, at the K that ``SLOTS``
selects, and prints the result, the time and the figures of each.

7 Clocks and resets
===================

7.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods are listed below.

======  =============  ==============  ==========================================
Clock   Functional     Scan shift      Use
======  =============  ==============  ==========================================
clk     1.041 ns       10 ns           Datapath, both streams
hclk    2.5 ns         10 ns           AHB-Lite registers and interrupt
======  =============  ==============  ==========================================

The clk period of 1.041 ns (960.6 MHz) is six times the 160 MHz baseband
sample rate, rounded so that the constraint is never looser than 960 MHz. In
scan shift ``scan_en`` and ``test_mode`` are 1.

Signals cross between the clocks only through two-stage synchronizers
(``cbf_sync``). The configuration moves from hclk to clk and the interrupt
events from clk to hclk by four-phase request and acknowledge, with the data
held stable while the request is up and captured only after the synchronized
request. Each reset is also synchronized into the other domain. Either reset
clears both ends of both crossings, their synchronizer stages included, so that
a reset of one domain alone raises no event in the other.

7.2 Compute reset
-----------------

``rst_n`` is synchronized to clk for both assertion and release by a two-stage
synchronizer followed by a register, whose output ``rst`` is the synchronous,
active-high reset of every clk-domain register. No register uses an
asynchronous set or reset. ``rst`` also holds ``s_axis_tready`` and
``m_axis_tvalid`` low. Both are driven from registers, so they change only
after a clk edge and within their port budgets, never in the partners' setup
window.

A compute reset alone has the following effect:

- The Gram unit, the ring pointers (records in the ring are lost), the
  sequencer, the register-file slots, the tile buffer, the feedback unit and
  the report stream return to their reset state.
- The clk copy of the configuration is marked invalid and ``s_axis_tready``
  stays low until the configuration, re-sent automatically once both ends of
  the crossing are out of reset, has arrived. A CONFIG write accepted while
  ``rst_n`` is low is part of the copy that is sent.
- Interrupt events not yet delivered to hclk are dropped, and the hclk ends of
  both crossings are cleared through the synchronized view of ``rst``.
- The sounding-in-progress flag of the Gram unit is kept. If it is set, the
  beats that follow the reset are accepted and dropped up to and including the
  next ``s_axis_tlast``, without records. Otherwise the first beat after the
  reset starts a sounding normally.
- The first beat on the MAC stream after the reset is the reset summary beat,
  with ``m_axis_tlast``. The MAC discards the packet that ends with it.
  IRQ_STATUS bit 3 is set when that beat is accepted. From release 2.2 on, a
  report cut by the reset raises no done, overflow or partial event, because
  these are raised at a report's last beat (*Torrevieja-CBF Interface*,
  section 4.2); in releases 1.0 to 2.1 they come at the summary beat, and a
  report cut in its delta beats has already raised them.
- The registers in hclk (CONFIG, IRQ_ENABLE, IRQ_STATUS) keep their values.

7.3 Fabric reset
----------------

``hresetn`` is the AHB reset. It is sampled by hclk as a synchronous reset and
must be asserted and released synchronously to hclk. The first hclk edge at
which it is low resets the hclk domain, and an address phase in the first cycle
after its release is accepted. ``ahb_hreadyout`` stays 1 throughout.

A fabric reset alone has the following effect:

- CONFIG, IRQ_ENABLE, IRQ_STATUS and ``irq`` return to 0.
- Both ends of both crossings are cleared, the clk ends through the
  synchronized view of the fabric reset.
- The clk copy of the configuration is marked invalid as well, so
  ``s_axis_tready`` is low from at most 5 clk cycles after ``hresetn`` falls
  until the staging copy re-sent after the reset (the reset value 0) has
  arrived. The configuration in use is then the one that CONFIG reads.
- The compute domain keeps running and drops nothing. A sounding in progress
  keeps the configuration that it captured and continues when the stream
  opens again.
- The fabric reset reaches the clk ends of the crossings at most 4 clk cycles
  after ``hresetn`` falls (section 7.5). The event transfer in flight at that
  edge is lost. Events collected in clk and not yet sent at that edge, and
  events raised after it, are kept and delivered after the reset.

7.4 Both resets
---------------

``both_reset`` is a clk register that is high while ``rst`` and the
synchronized fabric reset are both high. It is the only condition that clears
the sounding-in-progress flag. The first complete sounding after a reset of the
whole block is therefore accepted and reported, while after a compute reset
alone only the remainder of an interrupted sounding is dropped. The two count
as a reset of both domains when they are low together at the pins for at least
4 clk cycles. With a shorter overlap the flag may be kept. When both resets are
asserted, the PHY must be reset too, or must resume at a sounding boundary.

7.5 Minimum reset lengths
-------------------------

A reset must last until everything that it clears in both domains has been
cleared, so that neither end of a crossing runs while the other still holds old
state. The
delays of the synchronizers in this chain are listed below. An asynchronous
edge is sampled one cycle late in the worst case.

========================================  ===========================  ==================
Path                                      Stages                       Worst-case delay
========================================  ===========================  ==================
``rst_n`` to ``rst``                      2 synchronizer + 1 register  4 clk
``rst`` to its view in hclk               2 synchronizer               3 hclk
``hresetn`` to the hclk registers         none (synchronous)           1 hclk
Fabric reset to its view in clk           2 synchronizer               3 clk
``both_reset``                            1 register                   1 clk
Request or acknowledge into clk           2 synchronizer               3 clk
Request or acknowledge into hclk          2 synchronizer               3 hclk
========================================  ===========================  ==================

For ``rst_n`` the steps run one after the other. ``rst`` is high after at most
4 clk cycles and the clk ends are cleared at the next clk edge. The view of
``rst`` in hclk follows after at most 3 hclk cycles, and the hclk ends are
cleared at the next hclk edge. The hclk ends are therefore clear at most
4 clk + 4 hclk cycles after ``rst_n`` falls. That is 14.2 ns, or 13.6 clk
cycles, at the functional clocks, and 80 ns, or 8 clk cycles, in scan shift.

For ``hresetn`` the two domains act in parallel. The hclk side is cleared at
the first hclk edge. The view in clk follows after at most 3 clk cycles. The clk
ends of the crossings and the valid flag of the configuration are cleared at the
next clk edge, and ``s_axis_tready`` falls at the edge after that. When the
compute reset is active too,
``both_reset`` is set at that edge and the sounding-in-progress flag is cleared
at the edge after it. The clk side is done at most 5 clk cycles after
``hresetn`` falls.

The minimum lengths below cover these chains with margin.

========  =======================  ======================  ======================
Reset     Minimum low time         Needed                  Margin
========  =======================  ======================  ======================
rst_n     16 clk and 4 hclk        4 clk + 4 hclk          2.4 clk (functional)
hresetn   4 hclk and 8 clk         1 hclk and 5 clk        3 cycles of each clock
========  =======================  ======================  ======================

The rule for ``rst_n`` holds while the hclk period is at most three times the
clk period, which is true in both modes. For other clock ratios ``rst_n`` must
be low for at least 4 clk + 4 hclk cycles. The rule for ``hresetn`` holds for
any ratio.

A whole transfer across the crossings takes at most the times below, counted
from the stages of section 7.1 and the synchronizer delays at the start of
this section. An event waits one clk
cycle in the collected events and one more for the request, then 3 hclk
cycles for the synchronized request, one for the capture and one for
IRQ_STATUS. Behind a transfer in progress it waits for that transfer's whole
handshake: up to 4 hclk cycles for the acknowledge to follow each edge of the
request and 4 clk cycles for the request to follow each edge of the
acknowledge. A CONFIG write starts a request at the next hclk edge and is
captured 4 clk cycles later, and STATUS bit 0 falls once the acknowledge has
returned to 0 in hclk. ``irq`` follows IRQ_STATUS one hclk cycle later.

======================================  ========================================  ===============  ===========
Transfer                                Counted from                              Worst case       Functional
======================================  ========================================  ===============  ===========
Event set in IRQ_STATUS, no event       The clk edge at which the MAC takes the   2 clk + 5 hclk   14.6 ns
transfer in progress                    beat that raises it
Event set in IRQ_STATUS, behind an      The same edge                             9 clk + 13 hclk  41.9 ns
event transfer in progress
CONFIG write in the compute domain      The hclk edge that ends the write's data  1 hclk + 4 clk   6.7 ns
                                        phase
STATUS bit 0 falls after a CONFIG       The same edge                             8 clk + 8 hclk   28.3 ns
write, no transfer in progress
======================================  ========================================  ===============  ===========

8 Physical plan
===============

8.1 Floorplan
-------------

The core is a 3:2 rectangle at a starting utilization of 56%, measured as
standard-cell area (scan flops and taps included, fill excluded) over the core
area outside the macros. The first-cut size is derived below from the cell-area
estimate made before synthesis. The outline is recomputed from the first synthesis and
fixed at RTL freeze, and the figures of each run are in the README's results
table.

==============================  ========================================  ==================
Item                            Derivation                                Value
==============================  ========================================  ==================
Standard-cell area              estimate before synthesis                 7,400 um2
Core area outside the macros    7,400 / 0.56                              13,214 um2
``fakeram_256x128``, 4          4 x 16.72 x 84                            5,617.9 um2
``fakeram7_64x256``, 2          2 x 33.25 x 46.8                          3,112.2 um2
Macro area                      5,617.9 + 3,112.2                         8,730.1 um2
Core area                       13,214 + 8,730                            21,944 um2
Core at 3:2                     sqrt(1.5 x 21,944) by sqrt(21,944 / 1.5)  181.4 x 121.0 um
First-cut core                  rounded up                                181.5 x 121 um
Utilization of the first cut    7,400 / (21,961.5 - 8,730.1)              55.9%
==============================  ========================================  ==================

The regions follow the data flow from west to east, in core coordinates in um.

=====================================  ===========================================================
Region                                 Contents
=====================================  ===========================================================
x 0 to 12                              PHY pins, input registers, Gram unit
Gram pair A, x 12 to 45.44,            SRAM 0 (R0, pins west, facing the Gram unit) and SRAM 1
y 37 to 121                            (MY, pins east), back to back
Below pair A                           Rest of the Gram unit
Channel, x 45.44 to 57.44              Gram-buffer interface of SRAMs 1 and 2, sweep sequencer
Gram pair B, x 57.44 to 90.88,         SRAM 2 (R0, pins west) and SRAM 3 (MY, pins east), back to
y 0 to 84                              back
Above pair B                           Angle unit, beside the register file's west side
Center, x 90.88 to 130                 Register file, one rotation lane north and one south of it
x 130 to 148.25                        Feedback unit, AHB register block in its north part
Tile SRAMs, x 148.25 to 181.5          T0 at y 74.2 to 121 and T1 at y 0 to 46.8, both R0, pins west
East channel, y 46.8 to 74.2           MAC pins and report output registers
=====================================  ===========================================================

The macros keep R0 or MY, so that their M4 pins stay on a vertical edge in the
preferred direction. Every pin face has a channel of at least 12 um for its
interface registers and hold buffers. The register file and its lanes are the
center of congestion, and their region is held below 65% local density.
Utilization is measured overall and per region by the project's own script.
Signals route on M1 to M7.

The pins are placed by interface as follows. From release 1.1 on, every pin
is fixed at its position in the released LEF by a pin plan generated from
that LEF, so that a new netlist moves no port under the top level. Release
2.1 takes the plan from the LEF of release 2.0, whose pins are those of
release 1.0, and sets each pin's rectangle exactly as released.

======  ================================================================
Edge    Pins
======  ================================================================
West    ``s_axis_*`` on M4 and M6
East    ``m_axis_*``
North   ``ahb_*``, ``irq``, ``hclk``, ``hresetn``
South   ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``clk``,
        ``rst_n``
======  ================================================================

8.2 Power grid
--------------

The grid uses M1 and M2 rails under the standard cells, M5 straps over the
macros (whose own supply is on M4 stripes) and M8 and M9 straps that carry the
supply to the block pins on M9. The static IR drop must stay within 3% of the
supply on each rail, which is 18.9 mV at 0.63 V for VDD and for VSS. The macros
are counted at 3 mW for each ``fakeram_256x128`` and 4 mW for each
``fakeram7_64x256``, 20 mW together or 31.7 mA at 0.63 V. The standard-cell
power comes from the activity of the workload run and is reported by the
sign-off run.

8.3 Clock plan
--------------

clk and hclk have separate trees. The clk tree is built on M5 wire estimates
from LVT clock buffers. At the SS corner each tree must have an insertion
delay of at most 300 ps and a skew of at most 40 ps, measured by the project's
own script.

Each SRAM is clocked through its own ``ICGx4_ASAP7_75t_R``, enabled by the
macro's ``ce_in``, which drives the 25 fF clock pin alone. The gate is placed
beside the SRAM's clock pin, on the macro face that holds it, because the two
SRAMs of a pair have their pins on opposite faces 33 um apart. The gate's
clock pin hangs on the register tree, and the tree is asked to reach the SRAM
pin 60 ps before the registers, counted through the gate, so that the macros'
50 ps hold is met by skew rather than by buffers on the SRAM inputs. The gate
adds about 80 ps at SS between the tree and the SRAM, so a larger lead would
push the registers past the insertion limit. The SRAM enables set up at the
gates against this early clock. ``make sram-clock`` reports the gate and SRAM
arrivals, the lead at SS and FF and the hold buffers on the SRAM inputs.

The register file is clocked through one ``ICGx2_ASAP7_75t_R`` per 12-bit half
word, enabled by a write to that half word. That is 2 x 26 x K gates (156 at
K = 3), each driving 12 flops, sized to keep the clock-pin slew within 60 ps.
The output register of each built read port is gated the same way, one gate per
half word enabled by a read, which adds 12 gates. The units' own clock gates
are listed in section 12. Every clock gate is behind the ``cbf_clock_gate``
wrapper and has its test enable (SE) on ``test_mode``.

8.4 Scan
--------

The design is full scan with eight chains. They are stitched at the hook after
the first global placement, which the flow skips because every pin is already
placed, so the stitch meets unplaced cells and takes the flops in netlist order.
The global placement that follows then pulls chain neighbours together: on the
cbf base of release 2.2, 9,301 direct flop-to-flop links have a median length
of 1.4 um and a total of 23.4 mm at placement. Chain 0 holds the hclk registers
and chains 1 to 7 the clk registers, balanced in length, so no chain crosses a
clock domain and no lockup latch is needed. The reset synchronizer flops are left out of the chains. Shift runs at
10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. ``test_mode`` at
1 opens every clock gate, the SRAM gates included, so every chain flop and
every macro is clocked in each shift and capture cycle. The scan outputs are
tied low in the RTL and connected by the stitching.

8.5 Threshold voltages
----------------------

SLVT cells are used on at most 25% of the cell instances. LVT and RVT are used
freely.

8.6 Spare cells
---------------

From release 2.2 on, both configurations carry clusters of spare cells, so that
a functional change after the base layers are fixed can be made in metal alone.
The clusters stand on a square grid of 25 um centred on the core. A grid point
on a macro or its halo moves to the nearest pair of rows with room for a
cluster, and a moved point that then lies within half a pitch (12.5 um,
Manhattan) of another cluster is dropped. The pitch is set by the rule that
every free site of the core lies within 25 um of a cluster in a straight line,
and not by any change. The clusters are placed and fixed before the first global
placement, so that placement, the clock tree, repair and fill work around them.

Each cluster takes two rows of 6.4 um and holds the cells below. The flops and
the logic gates cover an ECO's next-state and decode terms: the kit has no 2:1
multiplexer, so AO22 and AOI22 stand in for one. Every cell is RVT.

=====================  ==============================  ===============================================
Cells                  Kit cells                       Connection in the base
=====================  ==============================  ===============================================
Spare clock gate       ``ICGx1``                       CLK on ``clk``, ENA on a low tie, SE on
                                                       ``test_mode``
Four scan flops        ``SDFHx1``                      CLK on the cluster's gate, D on a low tie, SE on
                                                       ``scan_en``, SI and QN in a scan chain
Inverters              ``INVx1``, ``INVx2``            input tied low, output open
Buffers                ``BUFx2``, ``BUFx4``            input tied low, output open
Gates                  2 ``NAND2x1``, 2 ``NOR2x1``,    inputs tied low, outputs open
                       ``AND2x2``, ``OR2x2``,
                       ``XOR2x2``, ``AOI21x1``,
                       ``OAI21x1``, ``AO22x1``,
                       ``AOI22x1``
Ties                   3 ``TIELOx1``, ``TIEHIx1``      two low ties for the gates, one for the flops
                                                       and the gate enable, the high tie open
=====================  ==============================  ===============================================

The spare flops are stitched into the chains with the design's flops, so they
shift and are tested in scan, and their gate, closed in functional mode, keeps
them from drawing clock power. An ECO clocks a used flop by moving its gate's
enable to the cluster's high tie. The gates and ties are ``dont_touch``, so
that repair and buffer removal leave them alone. The flops and their gate are
not, because the tree builder does not accept a ``dont_touch`` sink.

The counts and areas of the release 2.2 bases, from the project's spare report
on the final layouts, are as follows.

==============================================  ===========  ===========
Figure                                          ``cbf``      ``cbf_k3``
==============================================  ===========  ===========
Clusters (on grid points, moved, dropped)       32 (26, 6,   32 (26, 6,
                                                8)           8)
Spare cells                                     768          768
Spare flops                                     128          128
Spare area                                      107.8 um2    107.8 um2
Share of the other standard-cell area           1.27%        1.19%
Farthest cell from a cluster, straight line     17.8 um      20.0 um
Farthest cell from a cluster, Manhattan         25.1 um      28.3 um
==============================================  ===========  ===========

The spare area is reported apart from the design's own cells. The outline and
the floorplan check's starting utilization are taken from the synthesized
netlist, which holds no spares.

9 Fallback CORDIC
=================

The CORDICs as built do two iterations per stage. The lanes and the feedback
unit have six pipeline stages for the 12 iterations, and the angle unit uses one
stage six times for each vectoring. If a CORDIC path cannot close, the fallback
does one iteration per stage, twelve pipeline stages in the lanes. The fallback is not built. This section is the rule that it must follow
if it is ever needed.

With one iteration per stage the cross block no longer fits two lane passes.
The phases must be removed before the real rotations: b_ps by phi2, b_qr by
phi1 and b_qs by both, while b_pr needs none. A lane has one phase CORDIC, on
its second word, so one pass can take only two of these three rotations, and two
full passes would end near cycle 69, far beyond the 54-cycle period. The
fallback therefore splits the cross block as follows:

1. An early phase-only pass issues as soon as the phase bits leave the angle
   unit. Lane 0 takes (b_pr, b_qr) and lane 1 takes (b_ps, b_qs). Each rotates
   its second word by +phi1 and scales its first by Kc, and returns both words
   from a tap after the phase CORDIC, before the real CORDIC.
2. The main pass takes the rows of that result. Lane 0 takes (b_pr', b_ps') and
   lane 1 takes (b_qr', b_qs'), and both rotate the second word by -phi2 with
   the first scaled by Kc. The lanes then exchange words to form the
   sum-and-difference pairs of the 2x2 block, rotate them by theta2 - theta1
   and theta1 + theta2 in the real CORDICs, and correct the gain once by
   1/Kc^3.
3. Both passes are reserved in the reservation table, next to the first-pass V
   pairs.
4. The reference model gets this arithmetic, including the rounding of the sum
   and difference, before any RTL is written, and the RTL is bit-exact to it.

The cost follows from the stage counts. The fallback latencies below are
estimates, since nothing of the fallback has been built. They are counted like
those of section 5.1.

==========================================  ======
Latency                                     Cycles
==========================================  ======
Angle unit, input to phase and skip bits    12
Angle unit, input to theta                  26
Angle unit, input to new diagonals          28
Lane, issue to result                       26
Lane, issue to theta input                  12
Lane, issue to the words of the tap         12
==========================================  ======

The search of section 5.1, given these latencies, places the step as shown
below. The figures are printed by the schedule table bench
(``make unit-engine-table``) and are the same at K = 2 and 3.

============  ==========================================================
Step cycle    Work
============  ==========================================================
0             Read the six pivot words on read ports 0 to 5
1             Pivot words into the angle unit
12            Read the cross block on read ports 0 to 3
13            Phase bits out of the angle unit, early phase-only pass
14 to 17      Read V rows 0 to 3, four words a cycle on read ports 0 to 3
15 to 18      First pass, the eight V pairs
25            Main cross pass, as the tapped words return
27            theta out of the angle unit
29            Write the six pivot words at once
41 to 44      Write V rows 0 to 3
51            Write the four cross-block words
52 and 53     Write the next group's ten Gram words, six and then four
============  ==========================================================

The early pass takes no theta, so the V rows wait for theta and issue from
step cycle 15. They are read four words a cycle, one cycle before each issue,
like the cross block. Reading them eight words a cycle at 14 and 16 would need read
ports 6 and 7, which are never built (section 5.1). The lanes are busy for 6
cycles per step as in the baseline.

The step latency follows from the load at 52 and 53, as in section 5.1. The
figures for each K are given below.

===  ===  =============  ==========  ============  ======
K    I    Period K x I   Last write  Step latency  Margin
===  ===  =============  ==========  ============  ======
2    27   54             53          54            0
3    18   54             53          54            0
4    13   52             none        none          none
===  ===  =============  ==========  ============  ======

At K = 2 and 3 the fallback fits with no margin. At K = 4 the search finds no
schedule. The cross-block write at 51 falls in the last cycle of the 52-cycle
period, so the load has no cycle left, and the slot's next step would read its
pivot words before the load had landed. A fallback at K = 4 needs the
cross-block write at step cycle 49 at the latest, so that the ten load words can
land in cycles 50 and 51.

Area grows with the doubled pipeline registers of every CORDIC, the tap and the
exchange between the lanes. The first synthesis of a fallback lane would give
that figure.

The iterative angle unit would use each stage twelve times for an input. By the
count of section 2.3 its inputs would then have to be about 15 cycles apart,
more than the 13-cycle grid at K = 4 gives, so the fallback at K = 4 also needs
a second stage for each vectoring of the angle unit.

10 Deviations from the requirements
===================================

The built design differs from the requirements in the five places listed
below. Each was chosen for the reason given, and none relaxes a sign-off limit.
The figures are those of the runs named in the README's results table,
release-2.2-cbf-eco-record for ``cbf`` and release-2.2-k3-eco-record for
``cbf_k3``.

=====================  ==========================  =============================  ==========================================
Item                   Requirements                Built design                   Reason
=====================  ==========================  =============================  ==========================================
Register-file read     Eight read ports of 24      Six read ports (0 to 5)        The schedule derived from the CORDIC
ports                  bits                                                       latencies uses only ports 0 to 5
                                                                                  (section 5.1). Ports 6 and 7 would add
                                                                                  two 24-bit read multiplexers over every
                                                                                  word of every slot to the congested
                                                                                  centre and carry no word. The schedule
                                                                                  search is capped at the six built
                                                                                  ports.
Groups in flight K     Planned at 3, with a        ``cbf``: K = 2, one group      The placed design comes nearest 48,000
                       250-group sounding in       every 486 cycles at most. A    cells at K = 2 (section 1). The
                       about 85 us                 250-group sounding takes       throughput goal follows K, so it is
                                                   126.5 us at 1.041 ns.          972 / 2 cycles per group.
                                                   ``cbf_k3``: K = 3, 84.3 us
                                                   (section 11)
Placed cells           About 48,000                55,692 in ``cbf`` and 58,714   The plan's estimates were low for the
                                                   in ``cbf_k3``, 768 spares      rotation lanes (about 8,300 cells each
                                                   each among them                against 5,400) and the feedback unit
                                                                                  (10,200 against 6,000). The size is
                                                                                  corrected to the measured one. Nothing
                                                                                  was added or removed to reach a size.
Static IR drop basis   3% per rail                 ``cbf``: 10.2 mV, 1.46% of     The sign-off command computes the drop
                                                   the TT supply (0.70 V), 1.6%   at the typical corner with the workload's
                                                   of the SS supply (0.63 V).     power at TT. Both drops are below the
                                                   ``cbf_k3``: 12.0 mV, 1.71%     18.9 mV of section 8.2 on either basis.
                                                   of 0.70 V, 1.9% of 0.63 V      The drop at SS with the SS currents was
                                                                                  not computed.
Starting utilization   56%, outline fixed at RTL   ``cbf``: 54.9% of the frozen   The unit clock gates of release 2.1
                       freeze                      core (188.028 x 125.010 um)    replaced the hold multiplexers and
                                                   on the synthesized netlist     shrank the netlist, and release 2.1
                                                   without spares, below the      keeps the outline of release 2.0, so
                                                   55 to 57% band of the          the outline was not resized. The
                                                   floorplan check. ``cbf_k3``:   floorplan check's failure on ``cbf``
                                                   55.0%                          is a listed miss.
=====================  ==========================  =============================  ==========================================

11 Derivative at K = 3
======================

11.1 Configuration
------------------

``cbf_k3`` is the same RTL with three groups in flight, kept beside ``cbf``
in the same tree. K is set only by the define ``CBF_SLOTS`` = 3 in the
design description ``design_k3.json``, which is written from ``design.json``
with that define in the design and in its testbench, so both configurations
run the same sources and the same twelve testbench runs. ``make
CONFIG=cbf_k3`` builds every target from that description, the flow
settings ``flow/cbf_k3.mk`` and the sign-off configuration
``signoff/cbf_k3.toml`` in ``build/cbf_k3``. The flow refuses any K other
than 2 for ``cbf`` and 3 for ``cbf_k3``, and ``cbf`` stays the default of
every target. Top module, clocks, resets, modes, ports and macros are those
of sections 1 and 7.

11.2 Throughput
---------------

The slots start steps 18 cycles apart, each slot's step period is 54 cycles
and the engine finishes one group every 324 cycles (section 6). A 250-group
sounding then takes 81,000 cycles, or 84.3 us at 1.041 ns, against 126.5 us
for ``cbf``. The goal bounds the measured cycles per group times K at 972,
and the derivative's limits also hold the groups in flight at exactly 3.

11.3 Outline and floorplan
--------------------------

The outline was sized by the rule of section 8.1 from the derivative's own
synthesis and frozen at its first layout. Its figures are given below.

==============================  ====================  ====================
Item                            ``cbf``               ``cbf_k3``
==============================  ====================  ====================
Synthesized cell area           8,230.7 um2           8,745.8 um2
(scan flops counted as such)
Starting utilization            56.6%                 56.0%
Core                            188.028 x 125.010 um  191.700 x 128.250 um
Die (2.16 um margin)            192.348 x 129.330 um  196.020 x 132.570 um
Die area                        24,876 um2            25,986 um2
==============================  ====================  ====================

The die is 4.5% larger than that of ``cbf``. The macros, grid and clock
trees follow sections 6 and 8 from the new outline by query, and the
supply points of the static-drop analysis are written from the grid's M9
straps by ``make CONFIG=cbf_k3 supply-points``.

The centre region, between Gram pair B and the feedback unit, was at 59.6%
on the first global placement and 61.1% routed, below the 63% that finding
R24 asks of the outline. The placer keeps the register file in the centre,
with rotation lane 0 and the angle unit beside it, and puts rotation lane 1
south-west of it under Gram pair A. The plan's centre, the register file
and both lanes, would need 3,915 um2, a band of 48.5 um at 63% against the
44.7 um built (finding R30). The floorplan check fails when more than 1% of
the register file's cells lie west of Gram pair B.

The pins took the spans of section 8.1 in release 2.0, the derivative's
first view. From release 2.1 every pin is fixed where the LEF of release 2.0
has it, by a pin plan generated from that LEF (``flow/pin_plan_k3.tcl``,
finding R31).

11.4 Cells by unit
------------------

The cells of the placed designs are given below by unit, before the clock
trees and the hold repair, taps included. Only registers, clock gates and
SRAMs keep a unit's name after the flat synthesis, so every other cell is
counted with the unit that most of its neighbours belong to
(``scripts/wire_growth.py``). The register file includes its read
multiplexers. The trial placement of K = 3 had 60,713 cells (run record
*Groups in flight choice*).

=======================  ==========  ==========  ==========
Unit                     ``cbf``     ``cbf_k3``  Change
=======================  ==========  ==========  ==========
Register file            5,767       7,468       +1,701
Sweep sequencer          3,013       3,828       +815
Rotation lanes (2)       17,855      17,668      -187
Angle unit               5,067       5,034       -33
Rest of the design       24,152      24,087      -65
Taps                     3,010       3,076       +66
Total                    58,864      61,161      +2,297
=======================  ==========  ==========  ==========

The routed derivative has 59,654 cells without taps, 2,809 more than
``cbf`` (56,845).

12 Power
========

12.1 Workload power
-------------------

Power is judged on the sustained workload run (``+test=workload``) at TT,
with the activity of the final netlist and the extracted parasitics. The
SRAM views charge 1.345 pJ at each clock edge, enabled or not, and the locked
limits add a fixed 3 mW for each ``fakeram_256x128`` and 4 mW for each
``fakeram7_64x256`` (20 mW together) for the static drop. The goal of release
2.1 is 15% below release 2.0: at most 46.4 mW for ``cbf`` and 48.5 mW for
``cbf_k3``. ``make power-report`` splits a sign-off run's power by group and
by unit.

The table below gives the power by group in releases 2.0 and 2.1, in mW.

==================================  ==========  ==========  ==========  ==========
Group                               ``cbf``     ``cbf``     ``cbf_k3``  ``cbf_k3``
                                    2.0         2.1         2.0         2.1
==================================  ==========  ==========  ==========  ==========
Clock (tree and gates)              5.389       4.747       6.091       4.954
Sequential                          10.631      7.942       11.077      8.457
Combinational                       2.262       2.228       3.616       3.454
SRAM views' own power               16.284      0.833       16.288      0.862
Fixed macro power of the limits     20.000      20.000      20.000      20.000
Total                               54.566      35.750      57.071      37.727
Leakage, included above             0.852       0.844       0.889       0.839
==================================  ==========  ==========  ==========  ==========

Release 2.1 lowers the power by 34.5% in ``cbf`` and by 33.9% in
``cbf_k3`` (runs power-cbf-1 and power-k3-1, against release-2.0-cbf and
release-2.0-k3). The static drop falls with it, to 1.45% on VSS in ``cbf``
and 1.63% in ``cbf_k3``.

The table below gives the power by unit, in mW, with the SRAM views' own
power in the unit that holds them and the fixed macro power apart.

==============================  ==========  ==========  ==========  ==========
Unit                            ``cbf``     ``cbf``     ``cbf_k3``  ``cbf_k3``
                                2.0         2.1         2.0         2.1
==============================  ==========  ==========  ==========  ==========
Register file                   0.324       0.264       0.512       0.461
Sweep sequencer                 0.993       0.989       1.175       1.183
Rotation lanes                  5.697       5.651       6.627       6.570
Angle unit                      0.873       0.860       1.166       1.089
Gram unit                       1.822       0.974       1.883       1.033
Gram buffer with its SRAMs      11.132      0.588       11.136      0.605
Tile buffer with its SRAMs      5.798       0.443       5.820       0.474
Feedback unit                   2.208       1.225       2.353       1.371
Report stream                   0.308       0.019       0.308       0.020
AHB registers and crossings     0.071       0.072       0.071       0.074
Clock tree                      5.341       4.663       6.021       4.847
Fixed macro power               20.000      20.000      20.000      20.000
==============================  ==========  ==========  ==========  ==========

Cells without a unit's name after the flat synthesis are counted with the
unit whose registers they feed, and clock gates with the registers they
clock.

Three causes of power that served no function were removed. Every SRAM clock
pin toggled in every cycle, although the workload accesses a macro in under
1% of the cycles. The Gram buffer read its spare again in nearly every cycle
(section 4.1). Registers that hold between bursts (the Gram unit between
groups, the feedback unit and the tile writer between tiles, the report
stream between reports) were clocked in every cycle, and each kept its value
through a hold multiplexer. The rotation lanes, the angle unit and the sweep
sequencer work in nearly every cycle and keep their free-running clocks. The
fixed macro power of the limits is unchanged.

12.2 Clock gates
----------------

Besides the register file's gates (section 8.3), the design has the clock
gates below. Every gate is a ``cbf_clock_gate`` with its test enable on
``test_mode``, and every unit gate's enable includes ``rst``.

==============  ===================================  ==========  =====  ==============================================
Unit            Registers                            Bits        Gates  Enable besides ``rst``
==============  ===================================  ==========  =====  ==============================================
Gram buffer     SRAM clocks                          (macros)    4      the SRAM's ``ce_in``, no ``rst``
Tile buffer     SRAM clocks                          (macros)    2      the SRAM's ``ce_in``, no ``rst``
Gram unit       Input beat and its last flag         97          1      a beat accepted
Gram unit       Accumulators of each lane            4 x 108     4      a term accumulated or a sum drained
Gram unit       Trace                                28          1      the last row's diagonal terms
Gram unit       Record, by write phase               66, 3 x 48  4      an end record or that phase's write
Gram buffer     Head record                          256         1      a pop, or read data into an empty head
Tile buffer     Second word of a group               197         1      a group result
Feedback unit   Group head (eigenvalues, exponent)   61          1      state HEAD_DATA
Feedback unit   Stream order                         8           1      state SORT
Feedback unit   Working set                          24 x 16     24     its row's tile load or a write-back to it
Feedback unit   Angle codes                          12 x 9      12     its angle's result
Feedback unit   Code sums                            4 x 17      4      state FINISH or its stream's code
Feedback unit   SNR bytes                            32 x 8      32     its code, or state DELTA_DATA
Feedback unit   Averages                             4 x 8       4      state TILE_DONE or its stream's quotient
Feedback unit   Delta field                          16          1      state DELTA_FIELD
Report stream   Queue entries                        2 x 65      2      a write to that entry
Report stream   Output beat (data and last)          65          1      the reset beat or a queue read
Report stream   Second half of a wide angle item     36          1      a wide angle item accepted
Report stream   Delta bits                           32          1      a delta item accepted
==============  ===================================  ==========  =====  ==============================================

Each gated group had a hold condition before, and its enable is that
condition, so every register takes the same value in every cycle out of
reset as before. A gate is its registers' only enable. Behind it each
register takes its next value at every gated edge, with no hold multiplexer,
so a wrong enable changes what the testbench compares.

A register behind a gate sees the synchronous reset only through its gate,
so every unit gate also opens while ``rst`` is asserted, and an assertion per
gate (``*_opens_in_reset``) states that ``rst`` implies the enable. Groups
without a reset value then load their next value in reset, which is written
again before it is read. No gate is placed on a ``cbf_sync`` stage, on the
reset synchronizers, on the request and acknowledge registers of the two
crossings or on their held data, and the hclk domain has no unit gate.

Nothing in the gating costs a cycle. The workload keeps 486.00 cycles per
group at K = 2 and 324.00 at K = 3 (section 6).
