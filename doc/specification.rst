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
Register file       K slots of 26 words, 8 read and 6 write ports  ``cbf_register_file``
Angle unit          Rotation angles and new pivot diagonals        ``cbf_angle_unit``
Rotation lanes (2)  One complex pair per cycle each                ``cbf_rotation_lane``
Tile buffer         Two SRAM banks, ping-pong, SNR words           ``cbf_tile_buffer``
Feedback unit       Sorting, SNR codes, Givens angles              ``cbf_feedback_unit``
Report stream       64-bit report beats to the MAC                 ``cbf_report_stream``
Registers and CDC   AHB-Lite slave, configuration, interrupts      ``cbf_ahb_regs``, ``cbf_config_crossing``,
                                                                   ``cbf_event_crossing``, ``cbf_reset_sync``
==================  =============================================  ==========================================

K, the number of groups in flight, is the package parameter ``SLOTS``. It is
planned at 3 and may be set to 2 or 4. It is chosen after the first synthesis so
that the placed design comes nearest 48,000 cells, and the throughput goal
follows it (section 6).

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

**Averages and deltas.** At the end of a sounding of n groups the average of
stream k is ``avg[k] = (sum of code[g][k] + n div 2) div n``, or 0 when n is 0.
Each group's delta is ``clamp((code[g][k] - avg[k] + 2) >> 2, -8, 7)``, a 4-bit
two's complement value in 1 dB steps.

**Givens decomposition.** V is taken with its columns in stream order and every
component shifted left by 3, giving X. Every vectoring below uses the primitive
of section 2.3. A zero element gives angle 0, magnitude 0 and no rotation of the
others. Every rotated component, magnitude and radius is scaled by 1/Kc with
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
leaves. When all 512 slots are in use the Gram unit holds ``s_axis_tready``
low. Each pair has one port. When a write and a read of the same pair fall in
one cycle, the write is served first and the read waits one cycle. Reads are
prefetches of the ring head, so the delay loses and repeats no record.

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
up to 16 groups of one sounding. An end record closes the current tile whether
it is full or not, so a tile may hold no group and only the end. The words of a
bank are used as follows.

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

Each bank has one port, shared by the tile writer and the feedback unit (tile
reads, SNR writes and delta reads). The tile writer has priority. A feedback
access to the same bank in the same cycle is not granted and retries in the next
cycle. This case arises when the deltas of one sounding are read from a bank in
which the next sounding's first tile is being written.

4.3 SRAM models and writes
--------------------------

Neither macro has a write mask, so every write replaces a whole word. The
design relies only on the behaviour below, which the project's own simulation
models of both macros give. The kit's behavioural model, which ORs a write into
the old word, is not used.

- A write replaces the addressed word.
- Read data appear one cycle after the address and hold while the macro is not
  enabled.
- A read of the address being written returns the old word.
- Contents start unknown and are never read before they are written.

5 Jacobi schedule
=================

5.1 Step schedule
-----------------

One step takes the cycles below, counted from its read of the pivot words
(step cycle t = 0). A register-file read address presented in cycle t gives its
data in t + 1. The angle unit takes the pivot words in cycle 1, and a lane
returns a pair 14 cycles after it was issued and samples theta 6 cycles after
issue.

====================  =========================================================
Step cycle            Work
====================  =========================================================
0                     Read the six pivot words a_pp, a_qq, a_pq, a_rr, a_ss,
                      a_rs (6 read ports)
1 to 6                Phase vectoring of a_pq and a_rs
7                     Phase bits and skip bits out
7 to 8                Gain correction and pre-scaling, fold into the right
                      half-plane
9 to 14               Real vectoring, 2 theta for both pairs
10, 11, 12            Read the 20 other words (8, 8 and 4 read ports)
11                    First lane pass, the 2 cross-block pairs of B J2
12 to 15              First lane pass, the 8 V pairs
15 to 17              Write the six pivot words, 2 per cycle
25                    Second lane pass, the 2 cross-block pairs of J1^H (B J2),
                      issued as the first pass's cross words leave the lanes
26 to 29              Write the 16 V words, 4 per cycle, as they leave the lanes
39                    Write the 4 cross-block words as they leave the lanes
====================  =========================================================

At K = 4 the second pass moves to cycle 29 and the cross-block writes to cycle
43 (section 5.3). The cross words then wait four cycles in the lanes' output
registers.

Slots start their steps on a fixed grid I cycles apart, so each slot starts a
step every K x I cycles. The grid and the step latency are given below. The
step latency is counted from the first read to the cycle after the last write
and must not exceed the period, because the slot's next step reads the result.

===  ===  =============  ============  ===========
K    I    Period K x I   Last write    Step latency
===  ===  =============  ============  ===========
2    27   54             39            40
3    18   54             39            40
4    13   52             43            44
===  ===  =============  ============  ===========

The ten Gram words of a slot's next group are written through write ports that
are free in the slot's load window. The window runs from the cycle after the
last write of the group's 18th step to the slot's next read (step cycles 40 to
53 at K = 2 and 3, 44 to 51 at K = 4). It has 74, 62 and 48 free port-cycles at
K = 2, 3 and 4 for the 10 writes. V is not written at load. A per-slot flag
makes V read as the identity until the group's first step writes it.

5.2 Reservation tables
----------------------

Every slot uses the same resources at the same step cycles, shifted by I per
slot. All demands that meet in one cycle of the period are therefore those
whose step cycles agree modulo I, so one period is described by I rows. Each
row below covers the K cycles r, r + I, and so on, of the period. In each of
them one slot is at every step cycle listed in the row, and the sums show the
read ports (of 8), lanes (both lanes together, one pass at a time) and write
ports (of 6) in use. Rows with no demand are left out. The angle unit takes one
input per slot at step cycle 1 and is never shared within a cycle.

The reservation table for K = 2 (I = 27, period 54) shows no resource claimed
twice.

===========  ==============  ====================  ======================
Cycles       Read ports      Lanes                 Write ports
===========  ==============  ====================  ======================
0, 27        6 (t 0)         free                  4 (t 27)
1, 28        0               free                  4 (t 28)
2, 29        0               free                  4 (t 29)
10, 37       8 (t 10)        free                  0
11, 38       8 (t 11)        first pass (t 11)     0
12, 39       4 (t 12)        first pass (t 12)     4 (t 39)
13, 40       0               first pass (t 13)     0
14, 41       0               first pass (t 14)     0
15, 42       0               first pass (t 15)     2 (t 15)
16, 43       0               free                  2 (t 16)
17, 44       0               free                  2 (t 17)
25, 52       0               second pass (t 25)    0
26, 53       0               free                  4 (t 26)
===========  ==============  ====================  ======================

The reservation table for K = 3 (I = 18, period 54) shows no resource claimed
twice.

===========  ==============  ====================  ======================
Cycles       Read ports      Lanes                 Write ports
===========  ==============  ====================  ======================
0, 18, 36    6 (t 0)         free                  0
3, 21, 39    0               free                  4 (t 39)
7, 25, 43    0               second pass (t 25)    0
8, 26, 44    0               free                  4 (t 26)
9, 27, 45    0               free                  4 (t 27)
10, 28, 46   8 (t 10)        free                  4 (t 28)
11, 29, 47   8 (t 11)        first pass (t 11)     4 (t 29)
12, 30, 48   4 (t 12)        first pass (t 12)     0
13, 31, 49   0               first pass (t 13)     0
14, 32, 50   0               first pass (t 14)     0
15, 33, 51   0               first pass (t 15)     2 (t 15)
16, 34, 52   0               free                  2 (t 16)
17, 35, 53   0               free                  2 (t 17)
===========  ==============  ====================  ======================

5.3 Second pass at K = 4
------------------------

At K = 4 (I = 13, period 52) the second pass cannot issue at step cycle 25.
Cycle 25 is 12 modulo 13, where another slot is at step cycle 12 of its first
pass. In the period the slot that starts at cycle 26 issues its second pass at
cycle 51, while the slot that starts at cycle 39 issues its first-pass V pairs
there. The cross writes at step cycle 39 also meet the V writes of step cycle
26 on the write ports. The two rows that fail are shown below.

===============  ==============  ======================================  ================================
Cycles           Read ports      Lanes                                   Write ports
===============  ==============  ======================================  ================================
0, 13, 26, 39    6 (t 0)         first pass (t 13)                       8 (t 26 and t 39), over 6
12, 25, 38, 51   4 (t 12)        first pass (t 12) and second pass       0
                                 (t 25), double-booked
===============  ==============  ======================================  ================================

Residues 11, 12, 0, 1 and 2 of 13 hold the first pass, so the second pass needs
a step cycle of 25 or later whose residue is 3 to 10. Cycle 29 (residue 3) is
the first. Its cross writes fall at cycle 43 (residue 4), where the only other
demand is a pivot write. The reservation table for K = 4 with the second pass
at cycle 29 shows no resource claimed twice. Three residues use all six write
ports.

===============  ==============  ====================  ==============================
Cycles           Read ports      Lanes                 Write ports
===============  ==============  ====================  ==============================
0, 13, 26, 39    6 (t 0)         first pass (t 13)     4 (t 26)
1, 14, 27, 40    0               first pass (t 14)     4 (t 27)
2, 15, 28, 41    0               first pass (t 15)     6 (2 at t 15, 4 at t 28)
3, 16, 29, 42    0               second pass (t 29)    6 (2 at t 16, 4 at t 29)
4, 17, 30, 43    0               free                  6 (2 at t 17, 4 at t 43)
10, 23, 36, 49   8 (t 10)        free                  0
11, 24, 37, 50   8 (t 11)        first pass (t 11)     0
12, 25, 38, 51   4 (t 12)        first pass (t 12)     0
===============  ==============  ====================  ==============================

The sweep sequencer asserts in every simulation that no read port, write port or
lane is claimed twice in a cycle and that a step's last write lands before its
slot's next read. No word is read and written in the same cycle, because slots
own disjoint words and a slot's reads end at step cycle 12 while its writes
start at 15.

6 Throughput
============

The engine finishes K groups every 18 periods, which is one group every
18 x I cycles. The throughput goal bounds the measured cycles per group times K
at 972, which is 18 steps of 54 cycles.

===  ===================  ==================  ===============
K    Cycles per group     Times K             Goal
===  ===================  ==================  ===============
2    486                  972                 972
3    324                  972                 972
4    234                  936                 972
===  ===================  ==================  ===============

At K = 3 a 250-group sounding takes 250 x 324 = 81,000 cycles, or 84.3 us at
1.041 ns. The other units are faster than the engine. The Gram unit takes at
most one beat every 4 cycles (16 cycles per group, while the PHY delivers a
group in 24 cycles at 160 Mbeat/s), and the feedback unit needs at most 150
cycles per group.

At K = 2 and 3 the goal has no margin, so no step slot may be lost at a
sounding boundary. The design makes boundaries free in four ways:

- A Gram slot is freed when the sequencer loads it, so the next sounding's
  records enter the ring while the previous report is still being built.
- End records pass through the ring, the sequencer and the tile path without
  taking a step slot.
- A slot changes group without a lost period. The final step's results are
  copied to the tile writer as they are written, the next group's Gram words
  are written in the load window (section 5.1), and V starts from the identity
  by the per-slot flag.
- The tone codes wait in words 32 to 63 of the tile banks, so the delta readout
  of one sounding runs beside the next sounding's first tiles, with the tile
  writer keeping priority at the bank.

The throughput figure is measured over the whole workload run, from the first
to the last group completion, with a 250-group and a 512-group sounding back to
back, so the boundaries are part of it.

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
  IRQ_STATUS bit 3 is set when that beat is accepted.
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
- The compute domain keeps running. Soundings keep the configuration that they
  captured, and the clk copy of the configuration stays in use until the
  re-sent staging copy (now 0) arrives after the reset.
- Events raised in clk during the fabric reset are kept and delivered after it.
  The event transfer in flight when the reset arrives is lost.

7.4 Both resets
---------------

``both_reset`` is a clk register that is high while ``rst`` and the
synchronized fabric reset are both high. It is the only condition that clears
the sounding-in-progress flag. The first complete sounding after a reset of the
whole block is therefore accepted and reported, while after a compute reset
alone only the remainder of an interrupted sounding is dropped. When both
resets are asserted, the PHY must be reset too, or must resume at a sounding
boundary.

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
the first hclk edge. The view in clk follows after at most 3 clk cycles and the
clk ends are cleared at the next clk edge. When the compute reset is active too,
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

The pins are placed by interface as follows.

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

clk and hclk have separate trees. The clk tree is built on M5 wire estimates.
The SRAM clock pins hang on the register tree and are clocked early enough to
meet the macros' 50 ps hold by skew rather than by buffers. At the SS corner
each tree must have an insertion delay of at most 300 ps and a skew of at most
40 ps, measured by the project's own script.

The register file is clocked through one ``ICGx2_ASAP7_75t_R`` per 12-bit half
word, enabled by a write to that half word. That is 2 x 26 x K gates (156 at
K = 3), each driving 12 flops, sized to keep the clock-pin slew within 60 ps.
Every clock gate is behind the ``cbf_clock_gate`` wrapper and has its test
enable (SE) on ``test_mode``.

8.4 Scan
--------

The design is full scan with eight chains, stitched by location after global
placement. Chain 0 holds the hclk registers and chains 1 to 7 the clk registers,
balanced in length, so no chain crosses a clock domain and no lockup latch is
needed. The reset synchronizer flops are left out of the chains. Shift runs at
10 ns on both clocks with ``scan_en`` and ``test_mode`` at 1. The scan outputs
are tied low in the RTL and connected by the stitching.

8.5 Threshold voltages
----------------------

SLVT cells are used on at most 25% of the cell instances. LVT and RVT are used
freely.

9 Fallback CORDIC
=================

The baseline CORDIC does two iterations per pipeline stage, six stages in all.
If a CORDIC path cannot close, the fallback does one iteration per stage, twelve
stages. The fallback is not built. This section is the rule that it must follow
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

The cost follows from the stage counts. The figures below are estimates, since
nothing of the fallback has been built. The angle unit gives phase bits at step
cycle 13, theta at 27 and the diagonals at 29. The lane latency grows from 14 to
26 cycles, with theta sampled 12 cycles after issue. The early pass issues at
13, the V pairs at 15 to 18 and the main cross pass at 25, when the tapped words
return. The writes fall at 29 to 31 (pivots), 41 to 44 (V) and 51 (cross
block), so the step latency grows from 40 to 52 cycles. That leaves 2 cycles at
K = 2 and 3 and none at K = 4. The lanes are busy for 6 cycles per step as in
the baseline, and the folded tables stay free of double booking at all three
values of K with reads at step cycles 0, 12, 14 and 16. Area grows with the
doubled pipeline registers of every CORDIC, the tap and the exchange between
the lanes. The first synthesis of a fallback lane would give that figure.
