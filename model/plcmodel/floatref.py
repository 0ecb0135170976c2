import numpy as np

from . import consts as C
from .blanker import Blanker, Schedule
from .events import Arbiter, Detection, ZeroCrossings

METRIC_SCALE = 2.0 ** (C.M_SHIFT + C.PQ_SHIFT - 2 * C.Z_SHIFT - 2 * sum(C.S_I))
HANN = 0.5 - 0.5 * np.cos(2 * np.pi * np.arange(C.N) / C.N)


def condition(samples, valid):
    samples = np.asarray(samples, dtype=np.float64)
    acc = np.zeros(samples.shape[1])
    out = np.zeros_like(samples)
    gain = 2.0 ** -C.HP_SHIFT
    for n in range(samples.shape[0]):
        x = samples[n]
        v = valid[n]
        out[n] = np.where(v, x - acc, 0.0)
        acc = np.where(v, acc + (x - acc) * gain, acc)
    return out


class FloatDetection(Detection):
    def __init__(self, mode, hit, channel, start, lag, frac, metric):
        super().__init__(mode, hit, channel, start, lag, 0, metric)
        self.frac = frac
        self.time = 50.0 * (start + lag) + frac


class FloatNoise:
    def __init__(self, regs, channels):
        self.regs = regs
        self.channels = channels
        self.nl = np.zeros((channels, C.N))
        self.ns = np.zeros((2, channels, C.N))
        self.floor = np.full((channels, C.MODES), np.inf)
        self.hold_end = np.full((channels, C.MODES), -1, dtype=np.int64)
        self.holding = np.zeros((channels, C.MODES), dtype=bool)
        self.held_index = np.zeros((channels, C.MODES), dtype=np.int64)
        self.ref_index = np.zeros((channels, C.MODES), dtype=np.int64)
        self.released = np.full((channels, C.MODES), -(1 << 40), dtype=np.int64)
        self.updates = np.zeros(channels, dtype=np.int64)
        self.flood_run = np.zeros((channels, C.MODES), dtype=np.int64)
        self.bins = [np.flatnonzero(C.band_mask(m)) for m in range(C.MODES)]
        self.templates = [C.template_float(m)[self.bins[m]] for m in range(C.MODES)]

    def hold(self, channel, mode, window):
        if self.regs.hold_hops == 0 or self.holding[channel, mode]:
            return
        if window <= self.released[channel, mode] + C.GUARD_HOPS:
            return
        self.held_index[channel, mode] = self.ref_index[channel, mode]
        self.holding[channel, mode] = True
        self.hold_end[channel, mode] = window + self.regs.hold_hops

    def process(self, window, spectrum, all_valid):
        regs = self.regs
        epoch = window // regs.epoch_hops if regs.epoch_hops else 0
        older = (epoch + 1) % 2
        younger = epoch % 2
        snapshot_now = regs.epoch_hops != 0 and window % regs.epoch_hops == 0
        rows = np.arange(self.channels)
        starting = self.updates < C.WARMUP_HOPS
        lengths = np.array([int(n).bit_length() for n in self.updates])
        rate = 2.0 ** -np.where(starting, np.minimum(lengths, regs.alpha), regs.alpha)
        y = np.zeros_like(spectrum)
        norm = np.zeros((self.channels, C.MODES))
        for m in range(C.MODES):
            k = self.bins[m]
            holding = self.holding[:, m]
            held = holding & (window <= self.hold_end[:, m])
            releasing = holding & ~held & all_valid
            index = np.where(holding, self.held_index[:, m], older)
            self.ref_index[:, m] = index
            ref = self.ns[index, rows][:, k]
            floor = self.floor[:, m:m + 1]
            power = np.abs(spectrum[:, k]) ** 2
            flooded = held & (self.flood_run[:, m] >= C.FLOOD_HOPS)
            excess = np.sum(np.frexp(power)[1] - np.frexp(ref)[1], axis=1)
            self.flood_run[:, m] = np.where(excess >= C.FLOOD_EXCESS * len(k),
                                            np.minimum(self.flood_run[:, m] + 1, C.FLOOD_HOPS), 0)
            masked = (ref >= floor * regs.mask_ratio / 16.0) | (ref == 0) | \
                starting[:, None] | flooded[:, None]
            safe = np.where(masked, 1.0, ref)
            weight = np.where(masked, 0.0, 1.0 / safe)
            y[:, k] = spectrum[:, k] * weight
            norm[:, m] = np.sum(weight * np.abs(self.templates[m]) ** 2, axis=1)
            self.floor[:, m] = ref.min(axis=1)

            update = all_valid & ~held & ~releasing
            restore = releasing
            if restore.any():
                r = rows[restore]
                self.nl[r[:, None], k] = ref[restore]
                self.ns[0][r[:, None], k] = ref[restore]
                self.ns[1][r[:, None], k] = ref[restore]
                self.holding[r, m] = False
                self.released[r, m] = window
            if update.any():
                u = rows[update]
                nl = self.nl[u[:, None], k]
                average = nl + (power[u] - nl) * rate[u, None]
                start = starting[u]
                if snapshot_now:
                    self.ns[younger][u[~start][:, None], k] = nl[~start]
                self.ns[0][u[start][:, None], k] = average[start]
                self.ns[1][u[start][:, None], k] = average[start]
                self.nl[u[:, None], k] = average
        self.updates = np.minimum(self.updates + all_valid, C.WARMUP_HOPS)
        return y, norm


def correlate(y, norm, inv_first, inv_end, thresh, templates_full):
    channels = y.shape[0]
    lags = np.arange(C.N)
    out = []
    for m in range(C.MODES):
        r = np.fft.ifft(y * np.conj(templates_full[m]), axis=1) * C.N
        power = np.abs(r) ** 2
        L = C.MODE_L[m]
        ok = (lags[None, :] <= C.N - L) & ((lags[None, :] + L <= inv_first[:, None]) |
                                             (lags[None, :] >= inv_end[:, None]))
        cand = np.where(ok, power, -1.0)
        n = np.argmax(cand, axis=1)
        rows = np.arange(channels)
        d = C.INTERP_D[m]
        a = power[rows, (n - d) % C.N]
        b = power[rows, n]
        c = power[rows, (n + d) % C.N]
        den = 2 * b - a - c
        frac = np.where(den > 0, 50.0 * d * (c - a) / (2 * np.where(den > 0, den, 1.0)), 0.0)
        frac = np.clip(frac, -25.0 * d, 25.0 * d)
        metric = b / np.maximum(norm[:, m], 1e-300) * METRIC_SCALE
        none = ~ok.any(axis=1)
        n = np.where(none, 0, n)
        frac = np.where(none, 0.0, frac)
        metric = np.where(none, 0.0, metric)
        out.append((n, frac, metric, metric >= thresh[m]))
    return out


class FloatModel:
    def __init__(self, regs, zero_crossings=None, channels=C.CHANNELS, arbiter=True,
                 blank_writes=None):
        self.regs = regs
        self.blank_schedule = Schedule(regs, blank_writes)
        self.blanker = Blanker(channels, exact=False)
        self.blank_counted = []
        self.channels = channels
        self.noise = FloatNoise(regs, channels)
        self.arbiter = Arbiter(regs) if arbiter else None
        self.zc = ZeroCrossings(zero_crossings or {}, regs)
        self.templates = [C.template_float(m) for m in range(C.MODES)]

    def run(self, samples, valid, adc_live):
        valid = np.asarray(valid, dtype=bool)
        return self.run_conditioned(condition(samples, valid), valid, adc_live)

    def run_conditioned(self, cond, valid, adc_live):
        windows = (cond.shape[0] - C.N) // C.HOP + 1
        return [self.hop(h, cond, valid, adc_live) for h in range(max(windows, 0))]

    def hop(self, window, cond, valid, adc_live):
        start = window * C.HOP
        y = cond[start:start + C.N].T
        v = valid[start:start + C.N].T
        return self.hop_window(window, y, v, adc_live)

    def hop_window(self, window, y, v, adc_live=None):
        start = window * C.HOP
        bad = ~v
        any_bad = bad.any(axis=1)
        inv_first = np.where(any_bad, np.argmax(bad, axis=1), C.N)
        inv_end = np.where(any_bad, C.N - np.argmax(bad[:, ::-1], axis=1), 0)
        blanked, counted = self.blanker.window(window, y, v, self.blank_schedule.at(window),
                                               window == 0)
        self.blank_counted.append(counted)
        y = np.where(blanked, 0.0, y)
        spectrum = np.fft.fft(y * HANN, axis=1) / 2.0 ** sum(C.S_F)
        weighted, norm = self.noise.process(window, spectrum, ~any_bad)
        results = correlate(weighted, norm, inv_first, inv_end, self.regs.thresh, self.templates)
        dets = []
        for c in range(self.channels):
            for m in range(C.MODES):
                n, frac, metric, hit = (results[m][0][c], results[m][1][c],
                                        results[m][2][c], results[m][3][c])
                dets.append(FloatDetection(m, bool(hit), c, start, int(n), float(frac),
                                           float(metric)))
        if self.arbiter is None:
            return dets
        for det in dets:
            if det.hit:
                self.noise.hold(det.channel, det.mode, window)
                self.arbiter.detect(det)
        hop_tick = start + C.N - 1
        live = int(adc_live[hop_tick]) if adc_live is not None else 7
        self.arbiter.close(window, hop_tick, self.zc, live)
        return dets
