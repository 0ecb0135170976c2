import numpy as np

N = 1024
HOP = 512
FS = 2.0e6
BIN_HZ = FS / N
CHANNELS = 12
MODES = 4

MODE_KLO = (18, 50, 77, 154)
MODE_KHI = (46, 72, 153, 250)
MODE_L = (448, 384, 320, 256)
MODE_R = (4, 4, 6, 8)
RAMP = 16
INTERP_D = (8, 8, 3, 2)

HP_SHIFT = 10
S_F = (0, 0, 1, 1, 1, 1, 1, 1, 1, 1)
S_I = (1, 1, 1, 1, 0, 0, 0, 0, 0, 0)
TW_SHIFT = 16
Z_SHIFT = 17
Y_GAIN = 8
PQ_SHIFT = 17
M_SHIFT = 30
ALPHA = 4
EPOCH_HOPS = 8
MASK_RATIO = 160
HOLD_HOPS = 100
GUARD_HOPS = 48
WARMUP_HOPS = 16
FLOOD_HOPS = 6
FLOOD_EXCESS = 2
THRESH = (858, 877, 1000, 1084)

MERGE_TOL = 1000
ZC_ADC_LATENCY = 1088
ZC_GLITCH = 16
HOST_MAC = 0xFFFFFFFFFFFF
DEVICE_MAC = 0x020000000001
MAINS_MISSING_TICKS = 50000
EVENT_SLOTS = 8

BLANK_ENABLE = 0xFFF
BLANK_K = 2
BLANK_T_MIN = 4
BLANK_HOLD = 32
BLANK_BUDGET = 64


def floor_half(x):
    return np.floor(np.asarray(x, dtype=np.float64) + 0.5).astype(np.int64)


def bitrev(t, bits=10):
    t = np.asarray(t, dtype=np.int64)
    r = np.zeros_like(t)
    for b in range(bits):
        r |= ((t >> b) & 1) << (bits - 1 - b)
    return r


BITREV = bitrev(np.arange(N))


def window_rom():
    n = np.arange(N)
    w = 0.5 - 0.5 * np.cos(2 * np.pi * n / N)
    return np.minimum(floor_half(w * 2 ** 17), 2 ** 17 - 1)


def twiddle_rom():
    q = np.arange(768)
    re = floor_half(65536 * np.cos(2 * np.pi * q / N))
    im = -floor_half(65536 * np.sin(2 * np.pi * q / N))
    return re, im


def recip_rom():
    i = np.maximum(np.arange(N), 512)
    return floor_half(2.0 ** 27 / (8 * i + 4))


def ramp(length):
    r = np.ones(length)
    edge = 0.5 - 0.5 * np.cos(np.pi * (np.arange(RAMP) + 0.5) / RAMP)
    r[:RAMP] = edge
    r[length - RAMP:] = edge[::-1]
    return r


def symbol(mode):
    length = MODE_L[mode]
    f0 = (MODE_KLO[mode] - 0.5) * BIN_HZ
    f1 = (MODE_KHI[mode] + 0.5) * BIN_HZ
    n = np.arange(length, dtype=np.float64)
    phase = 2 * np.pi * (f0 * n + (f1 - f0) * n * n / (2 * length)) / FS
    return ramp(length) * np.cos(phase)


def band_mask(mode):
    k = np.arange(N)
    return (k >= MODE_KLO[mode]) & (k <= MODE_KHI[mode])


def template_float(mode):
    s = np.zeros(N)
    s[:MODE_L[mode]] = symbol(mode)
    spectrum = np.fft.fft(s)
    spectrum[~band_mask(mode)] = 0
    return spectrum


def template_rom(mode):
    spectrum = template_float(mode)
    peak = max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())
    scale = (2 ** 17 - 1) / peak
    re = floor_half(spectrum.real * scale)
    im = floor_half(spectrum.imag * scale)
    re[~band_mask(mode)] = 0
    im[~band_mask(mode)] = 0
    return re, im


def band_rom():
    band = np.zeros(N, dtype=np.int64)
    for m in range(MODES):
        band[band_mask(m)] = 4 | m
    return band


def pq_rom():
    pq = np.zeros(N, dtype=np.int64)
    for m in range(MODES):
        re, im = template_rom(m)
        sel = band_mask(m)
        pq[sel] = (re[sel] ** 2 + im[sel] ** 2) >> PQ_SHIFT
    return pq


class Roms:
    def __init__(self):
        self.win = window_rom()
        self.tw_re, self.tw_im = twiddle_rom()
        self.recip = recip_rom()
        self.pm_re = np.zeros((MODES, N), dtype=np.int64)
        self.pm_im = np.zeros((MODES, N), dtype=np.int64)
        for m in range(MODES):
            self.pm_re[m], self.pm_im[m] = template_rom(m)
        self.pq = pq_rom()
        self.band = band_rom()
        self.in_band = (self.band & 4) != 0
        self.bin_mode = self.band & 3


_roms = None


def roms():
    global _roms
    if _roms is None:
        _roms = Roms()
    return _roms
