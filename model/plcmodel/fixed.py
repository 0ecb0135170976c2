import numpy as np

from . import consts as C


def rnd(v, s):
    if s <= 0:
        return v
    return (v + (1 << (s - 1)) - 1 + ((v >> s) & 1)) >> s


def rnd_var(v, s):
    s = np.asarray(s, dtype=np.int64)
    half = np.where(s > 0, np.left_shift(1, np.maximum(s - 1, 0)) - 1 + ((v >> s) & 1), 0)
    return (v + half) >> s


def sat(v, bits):
    lo = -(1 << (bits - 1))
    hi = (1 << (bits - 1)) - 1
    return np.clip(v, lo, hi)


def usat(v, bits):
    return np.clip(v, 0, (1 << bits) - 1)


def cmul(ar, ai, br, bi, shift, bits):
    return (sat(rnd(ar * br - ai * bi, shift), bits),
            sat(rnd(ar * bi + ai * br, shift), bits))


def _butterfly(ur, ui, vr, vi, s):
    return (sat(rnd(ur + vr, s), 18), sat(rnd(ui + vi, s), 18),
            sat(rnd(ur - vr, s), 18), sat(rnd(ui - vi, s), 18))


def _twiddle_index(M):
    i = np.arange(M)
    k1 = i // (M // 2)
    k2 = (i // (M // 4)) % 2
    n3 = i % (M // 4)
    return n3 * (k1 + 2 * k2) * (C.N // M)


def fft_fwd(re, im, shifts=C.S_F, trace=None):
    roms = C.roms()
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    lead = re.shape[:-1]
    for p in range(5):
        M = C.N >> (2 * p)
        r = re.reshape(lead + (C.N // M, 2, 2, M // 4))
        q = im.reshape(lead + (C.N // M, 2, 2, M // 4))

        # first butterfly
        ur, ui, vr, vi = _butterfly(r[..., 0, :, :], q[..., 0, :, :],
                                    r[..., 1, :, :], q[..., 1, :, :], shifts[2 * p])
        r = np.stack([ur, vr], axis=-3)
        q = np.stack([ui, vi], axis=-3)

        # multiply by -j
        tr = q[..., 1, 1, :].copy()
        ti = sat(-r[..., 1, 1, :], 18)
        r[..., 1, 1, :] = tr
        q[..., 1, 1, :] = ti

        # second butterfly
        ur, ui, vr, vi = _butterfly(r[..., :, 0, :], q[..., :, 0, :],
                                    r[..., :, 1, :], q[..., :, 1, :], shifts[2 * p + 1])
        r = np.stack([ur, vr], axis=-2)
        q = np.stack([ui, vi], axis=-2)
        re = r.reshape(lead + (C.N,))
        im = q.reshape(lead + (C.N,))

        if p < 4:
            e = np.tile(_twiddle_index(M), C.N // M)
            re, im = cmul(re, im, roms.tw_re[e], roms.tw_im[e], C.TW_SHIFT, 18)
        if trace is not None:
            trace.append((re.copy(), im.copy()))
    return re, im


def fft_inv(re, im, shifts=C.S_I, trace=None):
    roms = C.roms()
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    lead = re.shape[:-1]
    for p in range(4, -1, -1):
        M = C.N >> (2 * p)
        if p < 4:
            e = np.tile(_twiddle_index(M), C.N // M)
            re, im = cmul(re, im, roms.tw_re[e], -roms.tw_im[e], C.TW_SHIFT, 18)

        r = re.reshape(lead + (C.N // M, 2, 2, M // 4))
        q = im.reshape(lead + (C.N // M, 2, 2, M // 4))

        # second butterfly
        ur, ui, vr, vi = _butterfly(r[..., :, 0, :], q[..., :, 0, :],
                                    r[..., :, 1, :], q[..., :, 1, :], shifts[2 * p + 1])
        r = np.stack([ur, vr], axis=-2)
        q = np.stack([ui, vi], axis=-2)

        # multiply by +j
        tr = sat(-q[..., 1, 1, :], 18)
        ti = r[..., 1, 1, :].copy()
        r[..., 1, 1, :] = tr
        q[..., 1, 1, :] = ti

        # first butterfly
        ur, ui, vr, vi = _butterfly(r[..., 0, :, :], q[..., 0, :, :],
                                    r[..., 1, :, :], q[..., 1, :, :], shifts[2 * p])
        r = np.stack([ur, vr], axis=-3)
        q = np.stack([ui, vi], axis=-3)
        re = r.reshape(lead + (C.N,))
        im = q.reshape(lead + (C.N,))
        if trace is not None:
            trace.append((re.copy(), im.copy()))
    return re, im
