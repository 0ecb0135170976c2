import numpy as np

from plcmodel import consts as C
from plcmodel import fixed as F
from plcmodel.bitexact import window_samples
from plcmodel.floatref import HANN


def test_forward_matches_numpy():
    rng = np.random.default_rng(1)
    levels = [300, 3000, 12000]
    x = np.concatenate([np.round(s * rng.standard_normal((200, C.N))) for s in levels])
    x = np.clip(x, -32768, 32767).astype(np.int64)
    xw = window_samples(x)
    re, im = F.fft_fwd(xw, np.zeros_like(xw))
    exact = np.fft.fft(x * HANN, axis=1)[:, C.BITREV] / 2.0 ** sum(C.S_F)
    err = np.abs(re + 1j * im - exact)
    assert np.sqrt(np.mean(err ** 2)) < 1.0
    assert err.max() < 5.0
    assert abs(np.mean(err * np.sign(exact.real))) < 0.05


def test_forward_sine_amplitude():
    n = np.arange(C.N)
    x = np.round(20000 * np.cos(2 * np.pi * 100 * n / C.N)).astype(np.int64)
    re, im = F.fft_fwd(window_samples(x), np.zeros_like(x))
    position = int(np.flatnonzero(C.BITREV == 100)[0])
    assert abs(np.hypot(re[position], im[position]) - 20000) < 4


def test_inverse_matches_numpy():
    rng = np.random.default_rng(2)
    z = np.zeros((300, C.N), dtype=complex)
    k = np.arange(18, 251)
    z[:, k] = (rng.standard_normal((300, k.size)) + 1j * rng.standard_normal((300, k.size))) * 400
    z = np.round(z.real) + 1j * np.round(z.imag)
    position = z[:, C.BITREV]
    re, im = F.fft_inv(position.real.astype(np.int64), position.imag.astype(np.int64))
    exact = np.fft.ifft(z, axis=1) * C.N / 2.0 ** sum(C.S_I)
    err = np.abs(re + 1j * im - exact)
    assert np.sqrt(np.mean(err ** 2)) < 1.0
    assert err.max() < 5.0


def test_rounding_is_unbiased():
    v = np.arange(-64, 64)
    assert np.sum(F.rnd(v, 1) * 2 - v) == 0
    assert list(F.rnd(np.array([1, 3, -1, -3, 5]), 1)) == [0, 2, 0, -2, 2]
