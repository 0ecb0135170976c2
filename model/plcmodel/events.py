import numpy as np

from . import consts as C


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
        self.time = 50 * (start + lag) + frac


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

    def __init__(self, stamps, regs):
        self.raw = []
        self.corrected = []
        for phase in range(3):
            pairs = sorted((int(t), int(f)) for t, f in stamps.get(phase, []))
            self.raw.append(np.array([50 * t + min(f, 49) for t, f in pairs], dtype=np.int64))
            self.corrected.append(self.raw[-1] + regs.zc_adc_latency - (regs.zc_glitch + 3))

    def snapshot(self, hop_tick):
        stamps = []
        missing = []
        for phase in range(3):
            count = int(np.searchsorted(self.raw[phase], 50 * hop_tick, side="left"))
            kept = self.corrected[phase][max(0, count - 2):count]
            stamps.append([int(v) for v in kept])
            last_tick = int(self.raw[phase][count - 1]) // 50 if count else 0
            missing.append(hop_tick - last_tick >= C.MAINS_MISSING_TICKS)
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

    def _match(self, det):
        L = C.MODE_L[det.mode]
        R = C.MODE_R[det.mode]
        for event in self.open:
            if event.mode != det.mode:
                continue
            offset = det.time - event.anchor
            j = int(np.floor(offset / (50.0 * L) + 0.5))
            best = None
            for cand in (j - 1, j, j + 1):
                err = abs(offset - 50 * cand * L)
                if err <= self.regs.merge_tol:
                    key = (abs(cand), cand)
                    if best is None or key < best[0]:
                        best = (key, cand)
            if best is None:
                continue
            j = best[1]
            if max(event.hi, j) - min(event.lo, j) <= R - 1:
                return event, j
        return None, None

    def detect(self, det):
        event, j = self._match(det)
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
        event.latest = max(event.latest, det.window)
        kept = event.kept.get(det.channel)
        if kept is None or det.metric > kept[2]:
            event.kept[det.channel] = (det.time, j, det.metric)

    def close(self, window, hop_tick, zc, adc_live):
        closing = [e for e in self.open if e.latest <= window - 1]
        if not closing:
            return []
        self.open = [e for e in self.open if e.latest > window - 1]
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
            referred[channel] = (time - 50 * (j - event.lo) * L, metric)
        winner = min(referred, key=lambda c: (-referred[c][1], c))
        phase = winner % 3
        first_on_winner = referred[winner][0]
        before = [s for s in stamps[phase] if s <= first_on_winner]
        no_mains = missing[phase] or not before
        relative = 0 if no_mains else first_on_winner - before[-1]
        flags = (1 if no_mains else 0) | (2 if adc_live == 0 else 0) | \
            (4 if self.dropped_since_report else 0)
        self.dropped_since_report = False
        mask = 0
        for channel in referred:
            mask |= 1 << channel
        report = Report(sequence=self.sequence & 0xFFFF, mode=event.mode, winner=winner,
                        mask=mask, flags=flags, phase=phase, metric=referred[winner][1],
                        first=event.anchor + 50 * event.lo * L,
                        last=event.anchor + 50 * event.hi * L,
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
    data += be(report.mask, 2) + [report.flags, report.phase] + [0, 0]
    data += be(report.metric, 4) + be(report.first, 8) + be(report.last, 8)
    data += be(report.relative, 4) + be(report.winner_time, 8)
    for time in report.times:
        data += be(time, 8)
    for metric in report.metrics:
        data += be(metric, 4)
    assert len(data) == 188
    return data
