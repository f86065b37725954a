"""Checks of the model against floating-point references and the specification's rules."""

import filecmp
import os
import random
import subprocess
import sys

import numpy as np

import fdeq_model as m


def to_complex(values):
    return np.array([complex(i, q) for i, q in values])


def test_identity_taps_pass_input():
    x = (-128, 127)
    y = (5, -7)
    assert m.equalize_bin(m.IDENTITY, x, y) == ((-128, 127), (5, -7))


def test_butterfly_saturates_at_10_bits():
    taps = [(32767, -32768), (32767, -32768), (0, 0), (0, 0)]
    out = m.equalize_bin(taps, (127, 127), (127, 127))
    assert out[0][0] == 511


def test_butterfly_rounds_half_up():
    taps = [(1 << 13, 0), (0, 0), (0, 0), (0, 0)]
    assert m.equalize_bin(taps, (1, -1), (0, 0))[0] == (1, 0)


def test_correlator_is_conjugate_product():
    products = m.correlate_bin((3, 4), (1, -2), (5, 6), (-7, 8))
    xs = [complex(3, 4), complex(1, -2)]
    es = [complex(5, 6), complex(-7, 8)]
    for arm, (p_i, p_q) in enumerate(products):
        want = np.conj(xs[arm % 2]) * es[arm // 2]
        assert (p_i, p_q) == (int(want.real), int(want.imag))


def test_constraint_matches_float_projection():
    rng = random.Random(1)
    for amplitude in (200, 5000, 20000):
        g = [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)) for _ in range(64)]
        got = to_complex(m.constrain(g))
        time = np.fft.ifft(to_complex(g))
        time[32:] = 0
        want = np.fft.fft(time)
        assert np.max(np.abs(got - want)) < 40


def test_constraint_output_has_short_impulse_response():
    rng = random.Random(2)
    g = [(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(64)]
    time = np.fft.ifft(to_complex(m.constrain(g)))
    assert np.max(np.abs(time[32:])) < 2.0


def test_constraint_saturates_without_error():
    g = [(32767, -32768)] * 64
    out = m.constrain(g)
    assert all(-(1 << 21) <= v <= (1 << 21) - 1 for pair in out for v in pair)


def test_update_saturates_and_shifts():
    assert m.update_tap((32760, 0), (1 << 20, -(1 << 20)), 4) == (32767, -32768)
    assert m.update_tap((0, 0), (-1, 1), 1) == (-1, 0)


def test_tap_word_layout():
    taps = [[(k, -k) for k in range(64)] for _ in range(4)]
    words = m.tap_words(taps)
    assert words[1] & 0xFFFFFFFF == ((-4 & 0xFFFF) << 16) | 4
    assert len(words) == 64


def test_lane_mapping():
    assert m.lane_of_bin(16 * 2 + 2 * 5 + 1) == 5
    assert m.local_bin(16 * 2 + 2 * 5 + 1) == 5


def test_committed_cases_are_current(tmp_path):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    subprocess.run([sys.executable, os.path.join(root, "tests", "cases", "gen_cases.py"), str(tmp_path)], check=True)
    for name in ("constraint_in.hex", "constraint_out.hex"):
        assert filecmp.cmp(tmp_path / name, os.path.join(root, "tests", "cases", name), shallow=False)
