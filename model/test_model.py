# ----------------------------------------------------------------
# test_model.py  Self-tests of the reference model
# ----------------------------------------------------------------
"""Runs with plain python3 from the repository root; exit status 0 on pass."""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cbf_model as model  # noqa: E402

UNITARY_BOUND = 0.015
RECONSTRUCTION_BOUND = 0.012
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# ----------------------------------------------------------------
# Complex helpers (no NumPy needed)
# ----------------------------------------------------------------

def to_complex(matrix, scale):
    return [[complex(real, imaginary) / scale for real, imaginary in row] for row in matrix]


def unitary_error(v):
    """Largest element of |V^H V - I| for V in Q1.10."""
    matrix = to_complex(v, 1024.0)
    worst = 0.0
    for i in range(4):
        for j in range(4):
            total = sum(matrix[k][i].conjugate() * matrix[k][j] for k in range(4))
            worst = max(worst, abs(total - (1.0 if i == j else 0.0)))
    return worst


def random_rows(generator, amplitude):
    return [[(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
             for _ in range(4)] for _ in range(4)]


# ----------------------------------------------------------------
# R2: V stays unitary after 18 steps
# ----------------------------------------------------------------

def worst_unitary(trials, seed):
    generator = random.Random(seed)
    worst = 0.0
    for _ in range(trials):
        rows = random_rows(generator, generator.choice([2047, 700, 60]))
        exponent, diagonal, upper = model.gram(rows)
        _, v = model.Group(diagonal, upper).run()
        worst = max(worst, unitary_error(v))
    return worst


def test_unitary():
    worst = worst_unitary(300, 1)
    print("unitary: worst |V^H V - I| = %.4f (bound %.3f)" % (worst, UNITARY_BOUND))
    check(worst <= UNITARY_BOUND, "V not unitary within bound: %.4f" % worst)


def test_unitary_catches_unequal_gain():
    """The R2 fault (first word not scaled by Kc) must break the unitary check."""
    saved = model.KC
    model.KC = 1 << 14
    try:
        worst = worst_unitary(20, 2)
    finally:
        model.KC = saved
    print("unitary with the R2 fault: worst %.4f" % worst)
    check(worst > UNITARY_BOUND, "the unitary check missed the unequal-gain fault")


# ----------------------------------------------------------------
# Eigen decomposition against a reference
# ----------------------------------------------------------------

def test_reconstruction():
    generator = random.Random(3)
    worst = 0.0
    for _ in range(100):
        rows = random_rows(generator, generator.choice([2047, 300]))
        exponent, diagonal, upper = model.gram(rows)
        eigenvalues, v = model.Group(diagonal, upper).run()
        matrix = to_complex(v, 1024.0)
        original = [[0j] * 4 for _ in range(4)]
        for i in range(4):
            for j in range(4):
                original[i][j] = sum(complex(*rows[r][i]).conjugate() * complex(*rows[r][j])
                                     for r in range(4)) / (1 << exponent)
        trace = sum(original[i][i].real for i in range(4)) or 1.0
        for i in range(4):
            for j in range(4):
                rebuilt = sum(matrix[i][k] * eigenvalues[k] * matrix[j][k].conjugate() for k in range(4))
                worst = max(worst, abs(rebuilt - original[i][j]) / trace)
    print("reconstruction: worst |V L V^H - G| / trace = %.4f (bound %.3f)" % (worst, RECONSTRUCTION_BOUND))
    check(worst <= RECONSTRUCTION_BOUND, "eigen decomposition error %.4f" % worst)


# ----------------------------------------------------------------
# R6: exponent margin and clamp
# ----------------------------------------------------------------

def test_exponent_case():
    rows = [[(45, 3), (45, 3), (0, 0), (0, 0)],
            [(3, 2), (3, 2), (0, 0), (0, 0)],
            [(0, 0)] * 4,
            [(0, 0)] * 4]
    exponent, diagonal, upper = model.gram(rows)
    print("R6 case: exponent %d, diagonal %s" % (exponent, diagonal))
    check(exponent == 2, "R6 case: exponent %d, expected 2" % exponent)
    eigenvalues, _ = model.Group(diagonal, upper).run()
    check(max(eigenvalues) <= model.DIAGONAL_MAX, "R6 case: eigenvalue above 2047")
    check(model.sort_streams(eigenvalues)[0] == eigenvalues.index(max(eigenvalues)),
          "R6 case: strongest stream not sorted first")
    # the trace bound leaves every scaled trace at or below 2040
    generator = random.Random(4)
    for _ in range(500):
        rows = random_rows(generator, generator.choice([2047, 90, 3]))
        exponent, diagonal, _ = model.gram(rows)
        exact = sum(i * i + q * q for row in rows for i, q in row)
        check(exact <= model.TRACE_LIMIT << exponent, "trace above 2040 * 2^e")
        check(exponent == 0 or exact > model.TRACE_LIMIT << (exponent - 1), "exponent not minimal")


def test_rounding():
    cases = [(5, 1, 2), (7, 1, 4), (6, 2, 2), (10, 2, 2), (-5, 1, -2), (-7, 1, -4), (3, 0, 3)]
    for value, shift, expected in cases:
        got = model.round_half_even(value, shift)
        check(got == expected, "round_half_even(%d, %d) = %d, expected %d" % (value, shift, got, expected))


# ----------------------------------------------------------------
# R5: zero and diagonal channels
# ----------------------------------------------------------------

def test_zero_pivots():
    diagonal_channel = [[(1000 if r == c else 0, 0) for c in range(4)] for r in range(4)]
    exponent, diagonal, upper = model.gram(diagonal_channel)
    eigenvalues, v = model.Group(diagonal, upper).run()
    identity = [[(1024 if r == c else 0, 0) for c in range(4)] for r in range(4)]
    check(v == identity, "diagonal channel: V moved away from identity")
    zero = [[(0, 0)] * 4 for _ in range(4)]
    exponent, diagonal, upper = model.gram(zero)
    eigenvalues, v = model.Group(diagonal, upper).run()
    check(exponent == 0 and eigenvalues == [0, 0, 0, 0], "zero channel: wrong exponent or eigenvalues")
    check(v == identity, "zero channel: V moved away from identity")
    check(model.tone_code(0, 5, 100) == 0, "zero eigenvalue must give SNR code 0")
    # a_01 = -500 needs the quadrant pre-rotation
    rotation = model.Rotation(600, 400, (-500, 0))
    check(rotation.pre_rotation == 1, "negative real pivot without pre-rotation")
    x, y = model.rotate_phase(-500 << 2, 0, rotation.pre_rotation, rotation.phase_directions, False)
    check(abs(y) <= 8 and x > 0, "negative real pivot not rotated onto the real axis")


# ----------------------------------------------------------------
# Stream rules and report format
# ----------------------------------------------------------------

def test_stream_rules():
    row = [(1, 0)] * 4
    beats = [(row, False)] * 8 + [(row, True)]
    ((groups, overflow, partial),) = model.split_soundings(beats)
    check(len(groups) == 2 and partial and not overflow, "tlast inside a group")
    beats = [(row, False)] * (4 * 513) + [(row, True)]
    ((groups, overflow, partial),) = model.split_soundings(beats)
    check(len(groups) == 512 and overflow and not partial, "513 groups")
    beats = [(row, True)]
    ((groups, overflow, partial),) = model.split_soundings(beats)
    check(groups == [] and partial, "empty sounding")
    beats = model.report([], 2, 0, False, True)
    check(len(beats) == 1 and beats[0] >> 60 == model.BEAT_SUMMARY, "empty sounding: summary alone")


def test_record_widths():
    for codebook, width in enumerate((36, 60, 72, 96)):
        _, bits = model.record_bits([0] * 12, codebook)
        check(bits == width, "codebook %d: record of %d bits" % (codebook, bits))


def main():
    test_unitary()
    test_unitary_catches_unequal_gain()
    test_reconstruction()
    test_exponent_case()
    test_rounding()
    test_zero_pivots()
    test_stream_rules()
    test_record_widths()
    for failure in failures:
        print("FAIL:", failure)
    print("MODEL PASS" if not failures else "MODEL FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
