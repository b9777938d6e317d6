# ----------------------------------------------------------------
# cbf_model.py  Bit-exact reference model of Torrevieja-CBF
# ----------------------------------------------------------------
"""Bit-exact reference model.

Every function works on Python integers and reproduces the RTL's
arithmetic, rounding and wrap-around exactly.
"""

import math

# ----------------------------------------------------------------
# Constants
# ----------------------------------------------------------------

ITERATIONS = 12
ANGLE_PI = 1 << 15
TRACE_LIMIT = 2040
DIAGONAL_MAX = 2047
GROUPS_MAX = 512
TILE_GROUPS = 16

ATAN = [round(math.atan(2.0 ** -i) * ANGLE_PI / math.pi) for i in range(ITERATIONS)]
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))

# Kc, 1/Kc and 1/Kc^2 in Q2.14
KC = round(CORDIC_GAIN * (1 << 14))
KC_INVERSE = round((1 << 14) / CORDIC_GAIN)
KC_INVERSE_SQUARED = round((1 << 14) / CORDIC_GAIN ** 2)

# Lane and angle-unit values carry two fraction bits
LANE_FRACTION = 2
# The feedback unit carries three
FEEDBACK_FRACTION = 3

# Codebooks: (psi bits, phi bits)
CODEBOOKS = [(2, 4), (4, 6), (5, 7), (7, 9)]

# Angle order in a record: (kind, row, column), 1-based as in the standard
ANGLE_ORDER = [("phi", 1, 1), ("phi", 2, 1), ("phi", 3, 1),
               ("psi", 2, 1), ("psi", 3, 1), ("psi", 4, 1),
               ("phi", 2, 2), ("phi", 3, 2),
               ("psi", 3, 2), ("psi", 4, 2),
               ("phi", 3, 3), ("psi", 4, 3)]

# SNR conversion: 40*log10(2) quarter-dB per octave in Q6, and the mantissa table
SNR_OCTAVE = 771
SNR_TABLE = [round(64 * 40 * math.log10(1 + m / 32.0)) for m in range(32)]

BEAT_ANGLE = 0xA
BEAT_SUMMARY = 0xB
BEAT_DELTA = 0xC


# ----------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------

def wrap(value, bits):
    """Two's complement wrap to the given width."""
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def w16(value):
    return wrap(value, 16)


def clamp(value, low, high):
    return max(low, min(high, value))


def scale(value, constant):
    """Multiply by a Q2.14 constant, round half up."""
    return (value * constant + (1 << 13)) >> 14


def round_half_even(value, shift):
    """value / 2^shift, rounded half to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1)):
        quotient += 1
    return quotient


def word(real, imaginary):
    """Pack a 24-bit register-file word {Q[11:0], I[11:0]}."""
    return ((imaginary & 0xFFF) << 12) | (real & 0xFFF)


def unword(value):
    return wrap(value & 0xFFF, 12), wrap((value >> 12) & 0xFFF, 12)


# ----------------------------------------------------------------
# CORDIC primitives
# ----------------------------------------------------------------

def vector(x, y):
    """Vectoring with quadrant pre-rotation.

    Returns (magnitude with gain, angle, pre-rotation bit, direction bits).
    A direction of +1 rotates clockwise by atan(2^-i).
    """
    pre_rotation = 1 if x < 0 else 0
    if pre_rotation:
        x, y = -x, -y
    z = 0
    directions = []
    for i in range(ITERATIONS):
        d = 1 if y >= 0 else -1
        x, y = w16(x + d * (y >> i)), w16(y - d * (x >> i))
        z = w16(z + d * ATAN[i])
        directions.append(d)
    angle = (z + pre_rotation * ANGLE_PI) & 0xFFFF
    return x, angle, pre_rotation, directions, z


def rotate_phase(x, y, pre_rotation, directions, conjugate):
    """Rotate (x + jy) by -angle of a vectoring result, or +angle if conjugate."""
    if pre_rotation:
        x, y = -x, -y
    sign = -1 if conjugate else 1
    for i, d in enumerate(directions):
        d *= sign
        x, y = w16(x + d * (y >> i)), w16(y - d * (x >> i))
    return x, y


def rotation_directions(theta):
    """Direction bits that rotate by theta, from the angle accumulator alone."""
    z = theta
    directions = []
    for i in range(ITERATIONS):
        e = 1 if z >= 0 else -1
        z = w16(z - e * ATAN[i])
        directions.append(e)
    return directions


def rotate_real(x, y, directions):
    """Rotate the real pair (x, y) by -theta: (c x + s y, -s x + c y) with gain."""
    for i, e in enumerate(directions):
        x, y = w16(x + e * (y >> i)), w16(y - e * (x >> i))
    return x, y


# ----------------------------------------------------------------
# Gram unit
# ----------------------------------------------------------------

def gram(rows):
    """Block floating-point Gram matrix of one group.

    rows: 4 rows of 4 complex (I, Q) 12-bit values.
    Returns (exponent, diagonal[4], upper{(i, j): (I, Q)}).
    """
    exact = {}
    for i in range(4):
        for j in range(i, 4):
            real = 0
            imaginary = 0
            for row in rows:
                ai, aq = row[i]
                bi, bq = row[j]
                real += ai * bi + aq * bq
                imaginary += ai * bq - aq * bi
            exact[(i, j)] = (real, imaginary)
    trace = sum(exact[(i, i)][0] for i in range(4))
    exponent = 0
    while trace > TRACE_LIMIT << exponent:
        exponent += 1
    diagonal = [round_half_even(exact[(i, i)][0], exponent) for i in range(4)]
    upper = {}
    for i in range(4):
        for j in range(i + 1, 4):
            real, imaginary = exact[(i, j)]
            upper[(i, j)] = (round_half_even(real, exponent), round_half_even(imaginary, exponent))
    return exponent, diagonal, upper


# ----------------------------------------------------------------
# Jacobi step
# ----------------------------------------------------------------

STEP_PAIRS = [((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))]
SWEEPS = 6
STEPS = SWEEPS * len(STEP_PAIRS)


class Rotation:
    """Angle-unit result for one pivot pair."""

    def __init__(self, a_pp, a_qq, a_pq):
        pq_real, pq_imaginary = a_pq
        self.skip = pq_real == 0 and pq_imaginary == 0
        self.a_pp = a_pp
        self.a_qq = a_qq
        if self.skip:
            self.new_pp = a_pp
            self.new_qq = a_qq
            return
        magnitude, _, self.pre_rotation, self.phase_directions, _ = vector(
            pq_real << LANE_FRACTION, pq_imaginary << LANE_FRACTION)
        modulus = scale(magnitude, KC_INVERSE)
        x = (a_pp - a_qq) << LANE_FRACTION
        y = 2 * modulus
        self.fold = x < 0
        if self.fold:
            x, y = -x, -y
        radius, _, _, _, double_theta = vector(x, y)
        self.double_theta = double_theta
        self.theta = double_theta >> 1
        self.theta_directions = rotation_directions(self.theta)
        corrected = scale(radius, KC_INVERSE)
        if self.fold:
            corrected = -corrected
        total = (a_pp + a_qq) << LANE_FRACTION
        self.new_pp = clamp((total + corrected) >> 3, 0, DIAGONAL_MAX)
        self.new_qq = clamp((total - corrected) >> 3, 0, DIAGONAL_MAX)


def lane(first, second, rotation, conjugate=False):
    """One rotation-lane operation on a complex pair of 12-bit words.

    second is rotated by -phi (or +phi if conjugate) while first is scaled by Kc;
    then the pair is rotated by the real angle and corrected once by 1/Kc^2.
    """
    if rotation.skip:
        return first, second
    u_real = scale(first[0] << LANE_FRACTION, KC)
    u_imaginary = scale(first[1] << LANE_FRACTION, KC)
    w_real, w_imaginary = rotate_phase(second[0] << LANE_FRACTION, second[1] << LANE_FRACTION,
                                       rotation.pre_rotation, rotation.phase_directions, conjugate)
    u_real, w_real = rotate_real(w16(u_real), w_real, rotation.theta_directions)
    u_imaginary, w_imaginary = rotate_real(w16(u_imaginary), w_imaginary, rotation.theta_directions)
    outputs = []
    for value in (u_real, u_imaginary, w_real, w_imaginary):
        outputs.append(clamp((value * KC_INVERSE_SQUARED + (1 << 15)) >> 16, -2048, 2047))
    return (outputs[0], outputs[1]), (outputs[2], outputs[3])


class Group:
    """Working matrices of one tone group: upper triangle of A and V."""

    def __init__(self, diagonal, upper):
        self.a = [[(0, 0)] * 4 for _ in range(4)]
        for i in range(4):
            self.a[i][i] = (diagonal[i], 0)
        for (i, j), value in upper.items():
            self.a[i][j] = value
        self.v = [[(1024 if r == c else 0, 0) for c in range(4)] for r in range(4)]

    def get(self, i, j):
        """A[i][j] from the upper triangle, conjugated below the diagonal."""
        if i <= j:
            return self.a[i][j]
        real, imaginary = self.a[j][i]
        return real, -imaginary

    def put(self, i, j, value):
        if i <= j:
            self.a[i][j] = value
        else:
            self.a[j][i] = (value[0], -value[1])

    def step(self, step_type):
        (p, q), (r, s) = STEP_PAIRS[step_type]
        first = Rotation(self.a[p][p][0], self.a[q][q][0], self.a[p][q])
        second = Rotation(self.a[r][r][0], self.a[s][s][0], self.a[r][s])

        # cross block B J2, row by row
        cross = {}
        for x in (p, q):
            cross[(x, r)], cross[(x, s)] = lane(self.get(x, r), self.get(x, s), second)
        # then J1^H (B J2), column by column
        for y in (r, s):
            cross[(p, y)], cross[(q, y)] = lane(cross[(p, y)], cross[(q, y)], first, conjugate=True)

        # V J, row by row
        for k in range(4):
            self.v[k][p], self.v[k][q] = lane(self.v[k][p], self.v[k][q], first)
            self.v[k][r], self.v[k][s] = lane(self.v[k][r], self.v[k][s], second)

        for (i, j), value in cross.items():
            self.put(i, j, value)
        if not first.skip:
            self.a[p][p] = (first.new_pp, 0)
            self.a[q][q] = (first.new_qq, 0)
            self.a[p][q] = (0, 0)
        if not second.skip:
            self.a[r][r] = (second.new_pp, 0)
            self.a[s][s] = (second.new_qq, 0)
            self.a[r][s] = (0, 0)
        return first, second

    def run(self):
        for step in range(STEPS):
            self.step(step % 3)
        return [self.a[i][i][0] for i in range(4)], [row[:] for row in self.v]


# ----------------------------------------------------------------
# Feedback unit
# ----------------------------------------------------------------

def sort_streams(eigenvalues):
    """Stream order: eigenvalue descending, lower index first on a tie."""
    return sorted(range(4), key=lambda k: (-eigenvalues[k], k))


def tone_code(eigenvalue, exponent, offset):
    """Per-tone SNR code, 0.25 dB steps; a zero eigenvalue gives code 0."""
    if eigenvalue == 0:
        return 0
    octave = eigenvalue.bit_length() - 1
    if octave >= 5:
        mantissa = (eigenvalue >> (octave - 5)) & 31
    else:
        mantissa = (eigenvalue << (5 - octave)) & 31
    quarter_db = ((octave + exponent) * SNR_OCTAVE + SNR_TABLE[mantissa]) >> 6
    return clamp(quarter_db + offset, 0, 255)


def feedback_vector(x, y):
    """Feedback-unit vectoring: a zero vector gives angle 0 and is not rotated."""
    if x == 0 and y == 0:
        return 0, 0, None
    magnitude, angle, pre_rotation, directions, z = vector(x, y)
    return scale(magnitude, KC_INVERSE), angle, (pre_rotation, directions, z)


def feedback_rotate(value, rotation):
    if rotation is None:
        return value
    pre_rotation, directions, _ = rotation
    x, y = rotate_phase(value[0], value[1], pre_rotation, directions, False)
    return scale(x, KC_INVERSE), scale(y, KC_INVERSE)


def feedback_pair(first, second, rotation):
    """Real Givens rotation of a complex pair by -psi, gain corrected."""
    if rotation is None:
        return first, second
    _, directions, _ = rotation
    u_real, w_real = rotate_real(first[0], second[0], directions)
    u_imaginary, w_imaginary = rotate_real(first[1], second[1], directions)
    return ((scale(u_real, KC_INVERSE), scale(u_imaginary, KC_INVERSE)),
            (scale(w_real, KC_INVERSE), scale(w_imaginary, KC_INVERSE)))


def givens_angles(v, order):
    """phi and psi angles (16-bit, pi = 2^15) of V with sorted columns."""
    x = [[(v[r][order[c]][0] << FEEDBACK_FRACTION, v[r][order[c]][1] << FEEDBACK_FRACTION)
          for c in range(4)] for r in range(4)]

    # last row real
    for c in range(4):
        magnitude, _, rotation = feedback_vector(*x[3][c])
        for r in range(3):
            x[r][c] = feedback_rotate(x[r][c], rotation)
        x[3][c] = (magnitude, 0)

    angles = {}
    for i in range(3):
        for l in range(i, 3):
            magnitude, angle, rotation = feedback_vector(*x[l][i])
            angles[("phi", l + 1, i + 1)] = angle
            x[l][i] = (magnitude, 0)
            for j in range(i + 1, 4):
                x[l][j] = feedback_rotate(x[l][j], rotation)
        for l in range(i + 1, 4):
            radius, angle, rotation = feedback_vector(x[i][i][0], x[l][i][0])
            psi = wrap(angle, 16)
            angles[("psi", l + 1, i + 1)] = clamp(psi, 0, ANGLE_PI >> 1)
            x[i][i] = (radius, 0)
            x[l][i] = (0, 0)
            for j in range(i + 1, 4):
                x[i][j], x[l][j] = feedback_pair(x[i][j], x[l][j], rotation)
    return [angles[key] for key in ANGLE_ORDER]


def quantize(angles, codebook):
    psi_bits, phi_bits = CODEBOOKS[codebook]
    codes = []
    for (kind, _, _), angle in zip(ANGLE_ORDER, angles):
        if kind == "phi":
            codes.append(angle >> (16 - phi_bits))
        else:
            codes.append(min(angle >> (14 - psi_bits), (1 << psi_bits) - 1))
    return codes


def record_bits(codes, codebook):
    psi_bits, phi_bits = CODEBOOKS[codebook]
    value = 0
    position = 0
    for (kind, _, _), code in zip(ANGLE_ORDER, codes):
        width = phi_bits if kind == "phi" else psi_bits
        value |= code << position
        position += width
    return value, position


# ----------------------------------------------------------------
# Report stream
# ----------------------------------------------------------------

def beat(kind, payload):
    return (kind << 60) | payload


def angle_beats(codes, codebook):
    value, width = record_bits(codes, codebook)
    beats = []
    for start in range(0, width, 60):
        beats.append(beat(BEAT_ANGLE, (value >> start) & ((1 << 60) - 1)))
    return beats


def summary_beat(averages, groups, overflow, partial, codebook, reset=False):
    payload = 0
    for k, average in enumerate(averages):
        payload |= average << (8 * k)
    payload |= groups << 32
    payload |= int(overflow) << 42
    payload |= int(partial) << 43
    payload |= int(reset) << 44
    payload |= codebook << 45
    return beat(BEAT_SUMMARY, payload)


RESET_BEAT = summary_beat([0, 0, 0, 0], 0, False, False, 0, reset=True)


def delta_beats(tone_codes, averages):
    beats = []
    for start in range(0, len(tone_codes), 3):
        payload = 0
        for j, codes in enumerate(tone_codes[start:start + 3]):
            field = 0
            for k in range(4):
                delta = clamp((codes[k] - averages[k] + 2) >> 2, -8, 7)
                field |= (delta & 0xF) << (4 * k)
            payload |= field << (16 * j)
        beats.append(beat(BEAT_DELTA, payload))
    return beats


# ----------------------------------------------------------------
# Whole path
# ----------------------------------------------------------------

class GroupResult:
    def __init__(self, rows, codebook, offset):
        self.exponent, diagonal, upper = gram(rows)
        self.eigenvalues, self.v = Group(diagonal, upper).run()
        order = sort_streams(self.eigenvalues)
        self.order = order
        self.tone_codes = [tone_code(self.eigenvalues[k], self.exponent, offset) for k in order]
        self.angles = givens_angles(self.v, order)
        self.codes = quantize(self.angles, codebook)
        self.beats = angle_beats(self.codes, codebook)


def report(groups, codebook, offset, overflow=False, partial=False):
    """Report beats of one sounding; groups is a list of row lists."""
    results = [GroupResult(rows, codebook, offset) for rows in groups]
    beats = []
    for result in results:
        beats.extend(result.beats)
    count = len(results)
    averages = []
    for k in range(4):
        total = sum(result.tone_codes[k] for result in results)
        averages.append((total + count // 2) // count if count else 0)
    beats.append(summary_beat(averages, count, overflow, partial, codebook))
    beats.extend(delta_beats([result.tone_codes for result in results], averages))
    return beats


def split_soundings(beats):
    """Apply the Gram unit's stream rules to a list of (row, tlast) beats.

    row is 4 (I, Q) pairs. Returns a list of soundings: (groups, overflow, partial).
    """
    soundings = []
    groups = []
    current = []
    overflow = False
    dropping = False
    for row, last in beats:
        if dropping:
            if last:
                soundings.append((groups, overflow, False))
                groups, current, overflow, dropping = [], [], False, False
            continue
        current.append(row)
        if len(current) == 4:
            groups.append(current)
            current = []
            if last:
                soundings.append((groups, False, False))
                groups = []
            elif len(groups) == GROUPS_MAX:
                overflow = True
                dropping = True
        elif last:
            soundings.append((groups, False, True))
            groups, current = [], []
    return soundings


# ----------------------------------------------------------------
# Beat packing
# ----------------------------------------------------------------

def pack_row(row):
    value = 0
    for c, (real, imaginary) in enumerate(row):
        value |= word(real, imaginary) << (24 * c)
    return value


def unpack_row(value):
    return [unword(value >> (24 * c)) for c in range(4)]
