import numpy as np

from . import consts as C
from . import fixed as F
from .blanker import Blanker, Schedule
from .events import TICK_WRAP, WINDOW_WRAP, Arbiter, Detection, ZeroCrossings, window_difference

FLOOR_RESET = (1 << 44) - 1
NEVER = -(1 << 40)
MANT_BITS = 13

SETTINGS = ("thresh0", "thresh1", "thresh2", "thresh3", "mask_ratio", "alpha", "epoch_hops",
            "hold_hops")
SETTING_WIDTHS = (32, 32, 32, 32, 12, 3, 8, 12)


class WindowSettings(tuple):
    __slots__ = ()

    thresh = property(lambda self: self[0:4])
    mask_ratio = property(lambda self: self[4])
    alpha = property(lambda self: self[5])
    epoch_hops = property(lambda self: self[6])
    hold_hops = property(lambda self: self[7])

    @classmethod
    def of(cls, regs):
        return cls(list(regs.thresh) + [regs.mask_ratio, regs.alpha, regs.epoch_hops,
                                        regs.hold_hops])

    def changed(self, fields):
        values = list(self)
        for name, value in fields.items():
            if name not in SETTINGS:
                raise KeyError("%s is not a setting taken with the window" % name)
            width = SETTING_WIDTHS[SETTINGS.index(name)]
            if not 0 <= int(value) < 1 << width:
                raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
            values[SETTINGS.index(name)] = int(value)
        return WindowSettings(values)


# settings_writes is [(window index, channel, {field: value}), ...], each taken by that
# channel's window and by every window that enters the transform after it
class SettingsSchedule:
    def __init__(self, regs, settings_writes=None):
        self.base = WindowSettings.of(regs)
        self.writes = sorted(settings_writes or [], key=lambda w: (w[0], w[1]))
        for _, channel, fields in self.writes:
            if not 0 <= channel < C.CHANNELS:
                raise ValueError("channel %d of a settings write" % channel)
            self.base.changed(fields)

    def at(self, window, channel):
        current = self.base
        for start, first, fields in self.writes:
            if (start, first) > (window, channel):
                break
            current = current.changed(fields)
        return current


def bitlength(v):
    v = np.asarray(v, dtype=np.int64)
    return np.frexp(v.astype(np.float64))[1].astype(np.int64)


def pack(v):
    v = np.maximum(np.asarray(v, dtype=np.int64), 0)
    e = np.maximum(bitlength(v) - MANT_BITS, 0)
    m = v >> e
    over = e > 31
    e = np.where(over, 31, e)
    m = np.where(over, 8191, m)
    return (e << MANT_BITS) | m


def value(word):
    word = np.asarray(word, dtype=np.int64)
    return (word & 8191) << (word >> MANT_BITS)


def condition(samples, valid, acc=None):
    samples = np.asarray(samples, dtype=np.int64)
    valid = np.asarray(valid, dtype=bool)
    acc = np.zeros(samples.shape[1], dtype=np.int64) if acc is None else acc.copy()
    out = np.zeros_like(samples)
    for n in range(samples.shape[0]):
        x = samples[n]
        v = valid[n]
        y = F.sat(x - (acc >> 16), 16)
        out[n] = np.where(v, y, 0)
        acc = np.where(v, acc + (((x << 16) - acc) >> C.HP_SHIFT), acc)
    return out, acc


def invalid_span(valid_window):
    bad = np.flatnonzero(~valid_window)
    if bad.size == 0:
        return C.N, 0
    return int(bad[0]), int(bad[-1]) + 1


def window_samples(y):
    roms = C.roms()
    return F.sat(F.rnd(y * roms.win, 17), 16)


class NoiseEstimator:
    def __init__(self, regs):
        roms = C.roms()
        self.regs = regs
        self.nl = np.zeros((C.CHANNELS, C.N), dtype=np.int64)
        self.ns = np.zeros((2, C.CHANNELS, C.N), dtype=np.int64)
        self.floor = np.full((C.CHANNELS, C.MODES), FLOOR_RESET, dtype=np.int64)
        self.gain = np.zeros((C.CHANNELS, C.MODES), dtype=np.int64)
        self.hold_end = np.full((C.CHANNELS, C.MODES), -1, dtype=np.int64)
        self.holding = np.zeros((C.CHANNELS, C.MODES), dtype=bool)
        self.held_index = np.zeros((C.CHANNELS, C.MODES), dtype=np.int64)
        self.ref_index = np.zeros((C.CHANNELS, C.MODES), dtype=np.int64)
        self.released = np.full((C.CHANNELS, C.MODES), NEVER, dtype=np.int64)
        self.updates = np.zeros(C.CHANNELS, dtype=np.int64)
        self.flood_run = np.zeros((C.CHANNELS, C.MODES), dtype=np.int64)
        self.in_band = roms.in_band
        self.bin_mode = roms.bin_mode
        self.band_bins = [np.flatnonzero(C.band_mask(m)) for m in range(C.MODES)]

    # a hold never restarts, and none starts within GUARD_HOPS of a release
    def hold(self, channel, mode, window, hold_hops=None):
        hold_hops = self.regs.hold_hops if hold_hops is None else hold_hops
        if hold_hops == 0 or self.holding[channel, mode]:
            return
        released = self.released[channel, mode]
        if released != NEVER and window_difference(window, released) <= C.GUARD_HOPS:
            return
        self.held_index[channel, mode] = self.ref_index[channel, mode]
        self.holding[channel, mode] = True
        self.hold_end[channel, mode] = (window + hold_hops) % WINDOW_WRAP

    def process(self, channel, window, xre, xim, all_valid, settings=None):
        # spectrum and weighted output in bin order
        roms = C.roms()
        regs = WindowSettings.of(self.regs) if settings is None else settings
        c = channel
        epoch = window // regs.epoch_hops if regs.epoch_hops else 0
        older = (epoch + 1) % 2
        younger = epoch % 2
        snapshot_now = regs.epoch_hops != 0 and window % regs.epoch_hops == 0

        # running mean while the channel starts
        starting = self.updates[c] < C.WARMUP_HOPS
        step = min(int(self.updates[c]).bit_length(), regs.alpha) if starting else regs.alpha

        yre = np.zeros(C.N, dtype=np.int64)
        yim = np.zeros(C.N, dtype=np.int64)
        norm = [0] * C.MODES
        new_floor = np.zeros(C.MODES, dtype=np.int64)
        for m in range(C.MODES):
            k = self.band_bins[m]
            held = False
            releasing = False
            index = older
            if self.holding[c, m]:
                index = self.held_index[c, m]
                if window_difference(window, self.hold_end[c, m]) <= 0:
                    held = True
                else:
                    releasing = all_valid
            self.ref_index[c, m] = index
            ref = self.ns[index, c, k]
            r = value(ref)
            new_floor[m] = r.min()

            # flood count, which masks a held band only
            power = xre[k] * xre[k] + xim[k] * xim[k]
            flooded = held and self.flood_run[c, m] >= C.FLOOD_HOPS
            excess = int(np.sum(bitlength(power) - bitlength(r)))
            self.flood_run[c, m] = min(self.flood_run[c, m] + 1, C.FLOOD_HOPS) \
                if excess >= C.FLOOD_EXCESS * len(k) else 0

            # weight
            f = self.floor[c, m]
            g = self.gain[c, m]
            masked = (r >= ((f * regs.mask_ratio) >> 4)) | (r == 0) | starting | flooded
            e = ref >> MANT_BITS
            mant = ref & 8191
            denormal = mant < 4096
            z = np.where(denormal, MANT_BITS - bitlength(np.maximum(mant, 1)), 0)
            mant = mant << z
            e = e - z
            recip = roms.recip[mant >> 3]
            sh = np.clip(e + 27 - C.Y_GAIN - g, 0, 63)
            ky = F.sat(F.rnd_var(xre[k] * recip, sh), 18)
            kyi = F.sat(F.rnd_var(xim[k] * recip, sh), 18)
            amount = 27 + e - 2 * sh
            v = np.where(amount >= 0, recip << np.clip(amount, 0, 20),
                         recip >> np.clip(-amount, 0, 63))
            v = F.usat(v, 18)
            keep = ~masked
            yre[k] = np.where(keep, ky, 0)
            yim[k] = np.where(keep, kyi, 0)
            norm[m] = int(np.sum(v[keep] * roms.pq[k[keep]]))

            # update
            if not all_valid or held:
                continue
            if releasing:
                self.nl[c, k] = ref
                self.ns[0, c, k] = ref
                self.ns[1, c, k] = ref
                self.holding[c, m] = False
                self.released[c, m] = window
                continue
            nl = self.nl[c, k]
            level = value(nl)
            average = pack(np.maximum(level + F.rnd(power - level, step), 0))
            if starting:
                self.ns[0, c, k] = average
                self.ns[1, c, k] = average
            elif snapshot_now:
                self.ns[younger, c, k] = nl
            self.nl[c, k] = average

        self.floor[c] = new_floor
        if all_valid:
            self.updates[c] = min(self.updates[c] + 1, C.WARMUP_HOPS)
        self.gain[c] = np.maximum(0, (bitlength(new_floor) - 1) // 2)
        return yre, yim, norm


# thresh holds the four thresholds of every channel
def correlate(yre_pos, yim_pos, norms, inv_first, inv_end, thresh):
    roms = C.roms()
    channels = yre_pos.shape[0]
    zre = np.zeros((channels, C.MODES, C.N), dtype=np.int64)
    zim = np.zeros_like(zre)
    for m in range(C.MODES):
        pr = roms.pm_re[m][C.BITREV]
        pi = roms.pm_im[m][C.BITREV]
        zre[:, m], zim[:, m] = F.cmul(yre_pos, yim_pos, pr, -pi, C.Z_SHIFT, 18)
    rre, rim = F.fft_inv(zre, zim)
    power = rre * rre + rim * rim
    lags = np.arange(C.N)
    results = []
    for c in range(channels):
        row = []
        for m in range(C.MODES):
            L = C.MODE_L[m]
            ok = (lags <= C.N - L) & ((lags + L <= inv_first[c]) | (lags >= inv_end[c]))
            a_row = power[c, m]
            if not ok.any():
                row.append((0, 0, 0, False))
                continue
            cand = np.where(ok, a_row, -1)
            n = int(np.argmax(cand))
            d = C.INTERP_D[m]
            a = int(a_row[(n - d) % C.N])
            b = int(a_row[n])
            cc = int(a_row[(n + d) % C.N])
            den = 2 * b - a - cc
            q = 0 if den <= 0 else min(25 * d, (50 * d * abs(a - cc) + den) // (2 * den))
            offset = -q if a > cc else q
            lag = min(max(n + (offset + 25) // 50, 0), C.N - 1)
            frac = min(max(offset - 50 * (lag - n), -25), 25)
            metric = min((b << C.M_SHIFT) // max(norms[c][m], 1), (1 << 32) - 1)
            row.append((lag, frac, metric, metric >= thresh[c][m]))
        results.append(row)
    return results


class BitExactModel:
    # start_tick is the number of the first tick, a multiple of HOP
    def __init__(self, regs, zero_crossings=None, trace=None, start_tick=0, blank_writes=None,
                 settings_writes=None):
        if start_tick % C.HOP:
            raise ValueError("start tick %d is not a multiple of %d" % (start_tick, C.HOP))
        self.regs = regs
        self.start_tick = start_tick % TICK_WRAP
        self.noise = NoiseEstimator(regs)
        self.arbiter = Arbiter(regs)
        self.zc = ZeroCrossings(zero_crossings or {}, regs, self.start_tick)
        self.trace = trace
        self.blank_schedule = Schedule(regs, blank_writes)
        self.settings_schedule = SettingsSchedule(regs, settings_writes)
        self.blanker = Blanker(C.CHANNELS)
        self.blank_count = 0
        self.blank_counted = []

    def run(self, samples, valid, adc_live):
        samples = np.asarray(samples, dtype=np.int64)
        valid = np.asarray(valid, dtype=bool)
        cond, _ = condition(samples, valid)
        if self.trace is not None:
            self.trace.ticks(samples, valid, adc_live)
            self.trace.cond(cond, valid)
        return self.run_conditioned(cond, valid, adc_live)

    def run_conditioned(self, cond, valid, adc_live):
        windows = (cond.shape[0] - C.N) // C.HOP + 1
        detections = []
        for window in range(max(windows, 0)):
            detections.append(self.hop(window, cond, valid, adc_live))
        return detections

    def hop(self, index, cond, valid, adc_live):
        first = index * C.HOP
        span = slice(first, first + C.N)
        start = (self.start_tick + first) % TICK_WRAP
        window = start // C.HOP
        y = cond[span].T
        v = valid[span].T
        blank_settings = self.blank_schedule.at(index)
        blanked, counted = self.blanker.window(index, y, v, blank_settings, index == 0)
        self.blank_counted.append(counted)
        self.blank_count = (self.blank_count + int(counted.sum())) & 0xFFFFFFFF
        xw = window_samples(np.where(blanked, 0, y))
        heads = [invalid_span(v[c]) for c in range(C.CHANNELS)]
        inv_first = [h[0] for h in heads]
        inv_end = [h[1] for h in heads]
        xre, xim = F.fft_fwd(xw, np.zeros_like(xw))

        taken = [self.settings_schedule.at(index, c) for c in range(C.CHANNELS)]
        yre = np.zeros_like(xre)
        yim = np.zeros_like(xim)
        norms = []
        for c in range(C.CHANNELS):
            bre = np.empty(C.N, dtype=np.int64)
            bim = np.empty(C.N, dtype=np.int64)
            bre[C.BITREV] = xre[c]
            bim[C.BITREV] = xim[c]
            kre, kim, norm = self.noise.process(c, window, bre, bim, inv_first[c] == C.N,
                                                taken[c])
            yre[c] = kre[C.BITREV]
            yim[c] = kim[C.BITREV]
            norms.append(norm)

        results = correlate(yre, yim, norms, inv_first, inv_end, [s.thresh for s in taken])
        dets = []
        for c in range(C.CHANNELS):
            for m in range(C.MODES):
                lag, frac, metric, hit = results[c][m]
                dets.append(Detection(m, hit, c, start, lag, frac, metric))
        if self.trace is not None:
            self.trace.blank(window, blank_settings, counted, blanked)
            self.trace.window(window, xw, inv_first, inv_end, xre, xim, yre, yim, norms, dets)

        # a hold takes HOLD_HOPS from the channel's next window
        for det in dets:
            if det.hit:
                later = self.settings_schedule.at(index + 1, det.channel)
                self.noise.hold(det.channel, det.mode, window, later.hold_hops)
                self.arbiter.detect(det)
        hop_tick = (start + C.N - 1) % TICK_WRAP
        live = int(adc_live[first + C.N - 1]) if adc_live is not None else 7
        reports = self.arbiter.close(window, hop_tick, self.zc, live)
        if self.trace is not None:
            for report in reports:
                self.trace.report(report)
        return dets
