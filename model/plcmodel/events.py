import numpy as np

from . import consts as C

TICK_WRAP = 1 << 48
WINDOW_WRAP = TICK_WRAP // C.HOP
TIME_WRAP = 50 * TICK_WRAP


def signed_difference(a, b, bits):
    half = 1 << (bits - 1)
    return (int(a) - int(b) + half) % (2 * half) - half


def tick_difference(a, b):
    return signed_difference(a, b, 48)


def window_difference(a, b):
    return signed_difference(a, b, 39)


# TIME_WRAP is a multiple of 2^49, so 49 bits of a difference hold across the wrap.
# The floating-point reference never wraps and keeps its fraction.
def time_difference(a, b):
    if isinstance(a, float) or isinstance(b, float):
        return a - b
    return signed_difference(a, b, 49)


def wrap_time(value):
    if isinstance(value, float):
        return value
    return int(value) % TIME_WRAP


class Registers:
    def __init__(self, **overrides):
        self.thresh = list(C.THRESH)
        self.mask_ratio = C.MASK_RATIO
        self.alpha = C.ALPHA
        self.epoch_hops = C.EPOCH_HOPS
        self.hold_hops = C.HOLD_HOPS
        self.merge_tol = C.MERGE_TOL
        self.zc_adc_latency = C.ZC_ADC_LATENCY
        self.zc_glitch = C.ZC_GLITCH
        self.blank_enable = C.BLANK_ENABLE
        self.blank_k = C.BLANK_K
        self.blank_t_min = C.BLANK_T_MIN
        self.blank_hold = C.BLANK_HOLD
        self.blank_budget = C.BLANK_BUDGET
        for key, value in overrides.items():
            if not hasattr(self, key):
                raise KeyError("unknown register %s" % key)
            setattr(self, key, list(value) if key == "thresh" else int(value))


class Detection:
    __slots__ = ("mode", "hit", "channel", "start", "lag", "frac", "metric", "window", "time")

    def __init__(self, mode, hit, channel, start, lag, frac, metric):
        self.mode = mode
        self.hit = hit
        self.channel = channel
        self.start = start
        self.lag = lag
        self.frac = frac
        self.metric = metric
        self.window = start // C.HOP
        self.time = wrap_time(50 * ((int(start) + int(lag)) % TICK_WRAP) + frac)


class Event:
    def __init__(self, det, order):
        self.mode = det.mode
        self.anchor = det.time
        self.lo = 0
        self.hi = 0
        self.order = order
        self.latest = det.window
        self.kept = {det.channel: (det.time, 0, det.metric)}


class Report:
    def __init__(self, **fields):
        self.__dict__.update(fields)


class ZeroCrossings:

    # stamps are ordered from the first tick after reset, which also stands for a crossing
    def __init__(self, stamps, regs, start=0):
        self.start = start
        self.raw = []
        self.corrected = []
        for phase in range(3):
            pairs = sorted(((int(t), int(f)) for t, f in stamps.get(phase, [])),
                           key=lambda p: ((p[0] - start) % TICK_WRAP, p[1]))
            self.raw.append([50 * t + min(f, 49) for t, f in pairs])
            self.corrected.append([v + regs.zc_adc_latency - (regs.zc_glitch + 3)
                                   for v in self.raw[-1]])

    def snapshot(self, hop_tick):
        stamps = []
        missing = []
        for phase in range(3):
            count = sum(1 for v in self.raw[phase] if time_difference(50 * hop_tick, v) > 0)
            stamps.append(self.corrected[phase][max(0, count - 2):count])
            last_tick = self.raw[phase][count - 1] // 50 if count else self.start
            missing.append(tick_difference(hop_tick, last_tick) >= C.MAINS_MISSING_TICKS)
        return stamps, missing


class Arbiter:
    def __init__(self, regs):
        self.regs = regs
        self.open = []
        self.opened = 0
        self.dropped = 0
        self.dropped_since_report = False
        self.sequence = 0
        self.reports = []

    def _match(self, det, tolerance):
        L = C.MODE_L[det.mode]
        R = C.MODE_R[det.mode]
        for event in self.open:
            if event.mode != det.mode:
                continue
            offset = time_difference(det.time, event.anchor)
            j = int(np.floor(offset / (50.0 * L) + 0.5))
            best = None
            for cand in (j - 1, j, j + 1):
                err = abs(offset - 50 * cand * L)
                if err <= tolerance:
                    key = (abs(cand), cand)
                    if best is None or key < best[0]:
                        best = (key, cand)
            if best is None:
                continue
            j = best[1]
            if max(event.hi, j) - min(event.lo, j) <= R - 1:
                return event, j
        return None, None

    # MERGE_TOL is read once per detection, like the arbiter's copy as it takes one
    def detect(self, det):
        event, j = self._match(det, self.regs.merge_tol)
        if event is None:
            if len(self.open) >= C.EVENT_SLOTS:
                self.dropped += 1
                self.dropped_since_report = True
                return
            self.open.append(Event(det, self.opened))
            self.opened += 1
            return
        event.lo = min(event.lo, j)
        event.hi = max(event.hi, j)
        if window_difference(det.window, event.latest) > 0:
            event.latest = det.window
        kept = event.kept.get(det.channel)
        if kept is None or det.metric > kept[2]:
            event.kept[det.channel] = (det.time, j, det.metric)

    def close(self, window, hop_tick, zc, adc_live):
        closing = [e for e in self.open if window_difference(window, e.latest) > 0]
        if not closing:
            return []
        self.open = [e for e in self.open if window_difference(window, e.latest) <= 0]
        stamps, missing = zc.snapshot(hop_tick)
        self.closing_tick = hop_tick
        out = []
        for event in closing:
            out.append(self._report(event, stamps, missing, adc_live))
        return out

    def _report(self, event, stamps, missing, adc_live):
        L = C.MODE_L[event.mode]
        referred = {}
        for channel, (time, j, metric) in event.kept.items():
            referred[channel] = (wrap_time(time - 50 * (j - event.lo) * L), metric)
        winner = min(referred, key=lambda c: (-referred[c][1], c))
        phase = winner % 3
        first_on_winner = referred[winner][0]
        before = [s for s in stamps[phase] if time_difference(first_on_winner, s) >= 0]
        no_mains = missing[phase] or not before
        relative = 0 if no_mains else time_difference(first_on_winner, before[-1])
        flags = (1 if no_mains else 0) | (2 if adc_live == 0 else 0) | \
            (4 if self.dropped_since_report else 0)
        self.dropped_since_report = False
        mask = 0
        for channel in referred:
            mask |= 1 << channel
        live = 0
        for adc in range(3):
            if adc_live >> adc & 1:
                live |= 0xF << (4 * adc)
        report = Report(sequence=self.sequence & 0xFFFF, mode=event.mode, winner=winner,
                        mask=mask, flags=flags, phase=phase, live=live,
                        metric=referred[winner][1],
                        first=wrap_time(event.anchor + 50 * event.lo * L),
                        last=wrap_time(event.anchor + 50 * event.hi * L),
                        relative=relative, winner_time=first_on_winner,
                        times=[referred[c][0] if c in referred else 0 for c in range(C.CHANNELS)],
                        metrics=[referred[c][1] if c in referred else 0 for c in range(C.CHANNELS)],
                        lo=event.lo, hi=event.hi, order=event.order, closed=self.closing_tick)
        self.sequence += 1
        self.reports.append(report)
        return report


def payload(report):
    def be(value, size):
        value = int(value) & ((1 << (8 * size)) - 1)
        return list(value.to_bytes(size, "big"))

    data = [0x01, 0x01] + be(report.sequence, 2) + [report.mode, report.winner]
    data += be(report.mask, 2) + [report.flags, report.phase] + be(report.live, 2)
    data += be(report.metric, 4) + be(report.first, 8) + be(report.last, 8)
    data += be(report.relative, 4) + be(report.winner_time, 8)
    for time in report.times:
        data += be(time, 8)
    for metric in report.metrics:
        data += be(metric, 4)
    assert len(data) == 188
    return data
