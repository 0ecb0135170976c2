import numpy as np

from . import consts as C


def chirp(mode, u):
    L = C.MODE_L[mode]
    f0 = (C.MODE_KLO[mode] - 0.5) * C.BIN_HZ
    f1 = (C.MODE_KHI[mode] + 0.5) * C.BIN_HZ
    u = np.asarray(u, dtype=np.float64)
    inside = (u > -0.5) & (u < L - 0.5)
    phase = 2 * np.pi * (f0 * u + (f1 - f0) * u * u / (2 * L)) / C.FS
    edge = np.minimum(u, L - 1 - u)
    ramp = np.where(edge < C.RAMP - 0.5,
                    0.5 - 0.5 * np.cos(np.pi * (np.clip(edge, -0.5, C.RAMP) + 0.5) / C.RAMP), 1.0)
    return np.where(inside, ramp * np.cos(phase), 0.0)


def preamble(mode, start, repeats, ticks, amplitude, echo=None):
    L = C.MODE_L[mode]
    out = np.zeros(ticks)
    first = max(0, int(np.floor(start)) - 1)
    last = min(ticks, int(np.ceil(start + repeats * L)) + 1)
    if last <= first:
        return out
    n = np.arange(first, last, dtype=np.float64)
    taps = [(0.0, 1.0)] + list(echo or [])
    for delay, gain in taps:
        u = n - start - delay
        rel = np.mod(u, L)
        index = np.floor(u / L)
        body = chirp(mode, rel)
        body = np.where((index >= 0) & (index < repeats), body, 0.0)
        out[first:last] += amplitude * gain * body
    return out


def band_noise(rng, ticks, mode, rms):
    # stands in for the data symbols of a frame
    size = 1 << int(np.ceil(np.log2(max(ticks, 2))))
    f = np.arange(size // 2 + 1) * C.FS / size
    lo = (C.MODE_KLO[mode] - 0.5) * C.BIN_HZ
    hi = (C.MODE_KHI[mode] + 0.5) * C.BIN_HZ
    spec = rng.standard_normal(size // 2 + 1) + 1j * rng.standard_normal(size // 2 + 1)
    spec[(f < lo) | (f > hi)] = 0
    x = np.fft.irfft(spec, n=size)[:ticks]
    return rms * x / np.sqrt(np.mean(x * x))


def coloured_noise(rng, ticks, sigma, corner_hz):
    # first-order low-pass shape over a white floor 10 dB down
    size = 1 << int(np.ceil(np.log2(max(ticks, 2))))
    spec = rng.standard_normal(size // 2 + 1) + 1j * rng.standard_normal(size // 2 + 1)
    f = np.arange(size // 2 + 1) * C.FS / size
    shape = np.sqrt(noise_psd(f, corner_hz))
    x = np.fft.irfft(spec * shape, n=size)[:ticks]
    return sigma * x / np.sqrt(np.mean(x * x) if ticks > 0 else 1)


def noise_psd(f, corner_hz):
    if corner_hz is None or corner_hz <= 0:
        return np.ones_like(np.asarray(f, dtype=float))
    return 1.0 / (1.0 + (np.asarray(f) / corner_hz) ** 2) + 0.1


def band_noise_power(sigma, corner_hz, mode):
    f = np.arange(C.N // 2 + 1) * C.BIN_HZ
    psd = noise_psd(f, corner_hz)
    band = C.band_mask(mode)[:C.N // 2 + 1]
    return sigma * sigma * psd[band].sum() / psd.sum()


def amplitude_for_snr(snr_db, sigma, corner_hz, mode):
    return np.sqrt(2 * band_noise_power(sigma, corner_hz, mode) * 10 ** (snr_db / 10))


def tone(ticks, frequency, amplitude, phase=0.0, start=0, stop=None):
    n = np.arange(ticks)
    x = amplitude * np.cos(2 * np.pi * frequency * n / C.FS + phase)
    on = (n >= start) & (n < (ticks if stop is None else stop))
    return np.where(on, x, 0.0)


def impulse(ticks, at, amplitude, frequency, decay):
    n = np.arange(ticks) - at
    live = n >= 0
    x = amplitude * np.exp(-np.where(live, n, 0) / decay) * np.sin(2 * np.pi * frequency * n / C.FS)
    return np.where(live, x, 0.0)


# rectangular pulses of alternating sign, one every FS / frequency ticks
def train(ticks, frequency, width, amplitude, start=0, stop=None):
    stop = ticks if stop is None else min(stop, ticks)
    out = np.zeros(ticks)
    period = C.FS / frequency
    count = int(np.ceil((stop - start) / period)) if stop > start else 0
    for k in range(count):
        at = int(np.floor(start + k * period + 0.5))
        if at >= stop:
            break
        out[at:min(at + width, stop)] += amplitude if k % 2 == 0 else -amplitude
    return out


def quantize(x):
    return np.clip(np.floor(x + 0.5), -32768, 32767).astype(np.int64)
