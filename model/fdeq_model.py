"""Bit-accurate model of the Drywall-FDEQ datapath.

Every function follows the Arithmetic section of the specification. Complex values are
(I, Q) tuples of Python integers, so no width is lost by accident; the saturation and
shifts named in the specification are applied explicitly.
"""

import math

BLOCK_BINS = 64
LANES = 8
ARMS = 4
TAP_ONE = 1 << 14
IDENTITY = [(TAP_ONE, 0), (0, 0), (0, 0), (TAP_ONE, 0)]


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


COS = [round_half_away(TAP_ONE * math.cos(2 * math.pi * e / 64)) for e in range(32)]
SIN = [round_half_away(TAP_ONE * math.sin(2 * math.pi * e / 64)) for e in range(32)]


def bit_reverse6(value):
    return int(format(value, "06b")[::-1], 2)


# Butterfly

def equalize_bin(taps, x_pol, y_pol):
    """taps: four (I, Q) arms Wxx, Wxy, Wyx, Wyy; x_pol, y_pol: (I, Q) samples."""
    inputs = (x_pol, y_pol)
    out = []
    for p in range(2):
        sum_i = 0
        sum_q = 0
        for q in range(2):
            w_i, w_q = taps[2 * p + q]
            s_i, s_q = inputs[q]
            sum_i += w_i * s_i - w_q * s_q
            sum_q += w_i * s_q + w_q * s_i
        out.append((sat((sum_i + (1 << 13)) >> 14, 10), sat((sum_q + (1 << 13)) >> 14, 10)))
    return tuple(out)


# Correlator

def correlate_bin(x_pol, y_pol, ex_pol, ey_pol):
    """Products conj(X_q) * E_p for the four arms of one bin."""
    inputs = (x_pol, y_pol)
    errors = (ex_pol, ey_pol)
    products = []
    for arm in range(ARMS):
        p, q = arm // 2, arm % 2
        x_i, x_q = inputs[q]
        e_i, e_q = errors[p]
        products.append((x_i * e_i + x_q * e_q, x_i * e_q - x_q * e_i))
    return products


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def window_gradient(blocks):
    """blocks: list of (input_block, error_block), each 64 bins of ((Xi, Xq), (Yi, Yq)).
    Returns gradient[arm][bin] as 32-bit wrapped (I, Q)."""
    grad = [[(0, 0)] * BLOCK_BINS for _ in range(ARMS)]
    for input_block, error_block in blocks:
        for k in range(BLOCK_BINS):
            products = correlate_bin(*input_block[k], *error_block[k])
            for arm in range(ARMS):
                g_i, g_q = grad[arm][k]
                p_i, p_q = products[arm]
                grad[arm][k] = (wrap(g_i + p_i, 32), wrap(g_q + p_q, 32))
    return grad


# Read-out scaling

def readout_scale(value, grad_shift):
    return tuple(sat(v >> grad_shift, 16) for v in value)


# Gradient constraint

def constrain(gradient):
    """gradient: 64 (I, Q) values at 16 bits, natural order. Returns G' at 22 bits."""
    d = [tuple(v) for v in gradient]
    for stage in range(6):
        half = 32 >> stage
        for base in range(0, 64, 2 * half):
            for i in range(half):
                u = d[base + i]
                v = d[base + i + half]
                e = i << stage
                t_i = u[0] - v[0]
                t_q = u[1] - v[1]
                m_i = t_i * COS[e] - t_q * SIN[e]
                m_q = t_i * SIN[e] + t_q * COS[e]
                d[base + i] = (sat((u[0] + v[0] + 1) >> 1, 16), sat((u[1] + v[1] + 1) >> 1, 16))
                d[base + i + half] = (sat((m_i + (1 << 14)) >> 15, 16), sat((m_q + (1 << 14)) >> 15, 16))

    for r in range(64):
        if bit_reverse6(r) >= 32:
            d[r] = (0, 0)

    for stage in range(6):
        half = 1 << stage
        bits = 17 + stage
        for base in range(0, 64, 2 * half):
            for i in range(half):
                u = d[base + i]
                v = d[base + i + half]
                e = i << (5 - stage)
                m_i = v[0] * COS[e] + v[1] * SIN[e]
                m_q = v[1] * COS[e] - v[0] * SIN[e]
                r_i = (m_i + (1 << 13)) >> 14
                r_q = (m_q + (1 << 13)) >> 14
                d[base + i] = (sat(u[0] + r_i, bits), sat(u[1] + r_q, bits))
                d[base + i + half] = (sat(u[0] - r_i, bits), sat(u[1] - r_q, bits))
    return d


# Tap update

def update_tap(tap, constrained, step_shift):
    return tuple(sat(w + (g >> step_shift), 16) for w, g in zip(tap, constrained))


def update_taps(taps, gradient, grad_shift, step_shift):
    """taps[arm][bin], gradient[arm][bin] (32-bit window sums). Returns the new taps."""
    new_taps = []
    for arm in range(ARMS):
        scaled = [readout_scale(g, grad_shift) for g in gradient[arm]]
        constrained = constrain(scaled)
        new_taps.append([update_tap(taps[arm][k], constrained[k], step_shift) for k in range(BLOCK_BINS)])
    return new_taps


# Tap RAM layout

def tap_words(taps):
    """64 words of 128 bits: word a*16+j holds bins 4j..4j+3 of arm a, bin 4j+i at [32i +: 32] = {Q, I}."""
    words = []
    for arm in range(ARMS):
        for j in range(BLOCK_BINS // 4):
            word = 0
            for i in range(4):
                t_i, t_q = taps[arm][4 * j + i]
                word |= ((t_q & 0xFFFF) << 16 | (t_i & 0xFFFF)) << (32 * i)
            words.append(word)
    return words


# Lane mapping

def lane_of_bin(k):
    return (k % 16) // 2


def local_bin(k):
    return 2 * (k // 16) + (k % 2)
