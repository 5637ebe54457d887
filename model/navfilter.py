"""Fixed-point navigation filter: time update, scalar updates and NCO words.

The arithmetic works on int64 arrays with any leading batch shape (x is
(..., 8), P is (..., 8, 8)), so the engine runs it with no batch axis and the
filter tests run many independent trials at once. Every product and sum stays
below 2^50, well inside int64.
"""

import numpy as np

from model.fixed import c24, clip, rnd, wrap32, MASK32

STATES = 8
DIAG_MAX = 1 << 28
INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
ONE = 1 << 22

# state index to the shift of K * nu, for a code and a carrier measurement
CODE_SHIFT = np.array([16, 28] * 4, dtype=np.int64)
CARR_SHIFT = np.array([4, 16] * 4, dtype=np.int64)


def rnd_array(value, shift):
    """rnd() with a shift of at least 1, which may be an array."""
    if isinstance(shift, int):
        return (value + (1 << (shift - 1))) >> shift
    return (value + np.left_shift(np.int64(1), shift - 1)) >> shift


def sat(value, bits):
    limit = 1 << (bits - 1)
    return np.minimum(np.maximum(value, -limit), limit - 1)


def write_matrix(P):
    """Saturate every word to 32 bits and clamp the diagonal."""
    P = sat(P, 32)
    index = np.arange(STATES)
    P[..., index, index] = np.minimum(np.maximum(P[..., index, index], 0), DIAG_MAX)
    return P


def initial_state(p_init_pos, p_init_vel, p_init_bias, p_init_drift, batch=()):
    x = np.zeros(batch + (STATES,), dtype=np.int64)
    P = np.zeros(batch + (STATES, STATES), dtype=np.int64)
    diagonal = [p_init_pos, p_init_vel] * 3 + [p_init_bias, p_init_drift]
    for i, value in enumerate(diagonal):
        P[..., i, i] = value << 8
    return x, write_matrix(P)


def time_update(x, P, q_pos, q_vel, q_bias, q_drift):
    x = x.copy()
    P = P.copy()
    for p in range(4):
        x[..., 2 * p] = sat(x[..., 2 * p] + x[..., 2 * p + 1], 32)

    # Columns first, then rows on the result. Neither pass writes a word that
    # it reads, so each pass can be done at once.
    P[..., :, 0::2] = P[..., :, 0::2] + rnd_array(P[..., :, 1::2], 12)
    P = write_matrix(P)
    P[..., 0::2, :] = P[..., 0::2, :] + rnd_array(P[..., 1::2, :], 12)
    P = write_matrix(P)

    noise = [q_pos, q_vel] * 3 + [q_bias, q_drift]
    for i, value in enumerate(noise):
        P[..., i, i] = P[..., i, i] + value
    return x, write_matrix(P)


def code_row(u):
    """h of a code measurement from the line of sight (ux, uy, uz)."""
    h = np.zeros(np.shape(u)[:-1] + (STATES,), dtype=np.int64)
    u = np.asarray(u, dtype=np.int64)
    h[..., 0], h[..., 2], h[..., 4] = -u[..., 0], -u[..., 1], -u[..., 2]
    h[..., 6] = ONE
    return h


def carr_row(u):
    h = np.zeros(np.shape(u)[:-1] + (STATES,), dtype=np.int64)
    u = np.asarray(u, dtype=np.int64)
    h[..., 1], h[..., 3], h[..., 5] = -u[..., 0], -u[..., 1], -u[..., 2]
    h[..., 7] = ONE
    return h


# position-like states enter the multipliers shifted down by 6, so that
# their 24-bit operand spans 128 chips rather than 2
DOT_SHIFT = np.array([6, 0] * 4, dtype=np.int64)


def dot(h, x):
    """h . x as the sum of rnd(h[j] * c24(x[j] >>> g[j]), 22 - g[j])."""
    return rnd_array(h * sat(x >> DOT_SHIFT, 24), 22 - DOT_SHIFT).sum(axis=-1)


def ph_terms(P, h):
    """Products op(P[i][j]) * h[j] and their sums, as the MAC lanes form them."""
    products = (P >> 8) * h[..., None, :]
    return products, products.sum(axis=-1)


def scalar_update(x, P, h, z, r, y, kind):
    """One measurement; kind is "code" or "carr". Returns x, P and the skip mask."""
    z = np.asarray(z, dtype=np.int64)
    r = np.asarray(r, dtype=np.int64)
    y = np.asarray(y, dtype=np.int64)

    d = dot(h, x) - y
    nu = sat(z - d, 24)

    _, sums = ph_terms(P, h)
    ph = sat(rnd_array(sums, 22), 24)
    s = rnd_array((h * ph).sum(axis=-1), 22) + r
    skip = s <= 0

    s_safe = np.where(skip, 1, s)
    e = np.frexp(s_safe.astype(np.float64))[1].astype(np.int64) - 1
    m = np.where(e >= 23, s_safe >> np.maximum(e - 23, 0), s_safe << np.maximum(23 - e, 0))
    recip = np.minimum((1 << 23) - 1, (np.int64(1) << 46) // m)
    gain = sat(rnd_array(ph * recip[..., None], (e + 7)[..., None]), 24)

    shift = CODE_SHIFT if kind == "code" else CARR_SHIFT
    x_new = sat(x + sat(rnd_array(gain * nu[..., None], shift), 32), 32)
    P_new = write_matrix(P - rnd_array(gain[..., :, None] * ph[..., None, :], 8))

    x_out = np.where(skip[..., None], x, x_new)
    P_out = np.where(skip[..., None, None], P, P_new)
    return x_out, P_out, skip


def nco_words(x, u, carr_base, code_base, code_offset, carr_gain):
    """New (carr_rate, code_rate, code_extra, rr) of one channel after an epoch."""
    rr = c24(int(dot(carr_row(u), x)))
    rg = int(dot(code_row(u), x))
    carr_rate = wrap32(carr_base + rnd(rr * carr_gain, 8))
    pull = clip(-rg - (code_offset << 2), -(1 << 22), 1 << 22)
    code_extra = wrap32(-rnd(rr, 2) + rnd(pull, 8))
    code_rate = (code_base + code_extra) & MASK32
    return carr_rate, code_rate, code_extra, rr


def state_covariance(P):
    """P words as a float covariance in state units (position-like words count 2^12 units)."""
    scale = np.array([4096.0, 1.0] * 4)
    return P.astype(np.float64) / 256.0 * scale[:, None] * scale[None, :]
