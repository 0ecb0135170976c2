import argparse
import copy
import sys

import numpy as np

from . import consts as C
from . import stats
from .bitexact import FLOOR_RESET, BitExactModel, condition, value
from .blanker import magnitude
from .floatref import HANN, FloatDetection, FloatModel, condition as float_condition, correlate

# stages of the fixed-point path, in signal order, that the reference can take over
STAGES = ("conditioner", "blanker", "transform", "noise average", "weights")
CAUSES = {"conditioner": "conditioner rounding", "blanker": "blanker decision",
          "transform": "forward transform rounding", "noise average": "noise-average bin",
          "weights": "weight rounding"}
NOISE_STATE = ("nl", "ns", "floor", "gain", "hold_end", "holding", "held_index", "released",
               "updates", "flood_run")


def natural(x):
    out = np.empty_like(x)
    out[..., C.BITREV] = x
    return out


class Recorder:
    def __init__(self):
        self.masks = {}
        self.spectra = {}

    def __getattr__(self, name):
        return lambda *args: None

    def blank(self, window, settings, counted, blanked):
        self.masks[window] = (blanked.copy(), counted.copy())

    def window(self, window, xw, inv_first, inv_end, xre, xim, yre, yim, norms, dets):
        self.spectra[window] = (natural(xre) + 1j * natural(xim),
                                natural(yre) + 1j * natural(yim), np.array(norms, dtype=float))


class FixedRecord(BitExactModel):
    def __init__(self, regs):
        self.record = Recorder()
        super().__init__(regs, trace=self.record)
        self.noise_before = {}
        self.blanker_before = {}

    def hop(self, index, cond, valid, adc_live):
        self.noise_before[index] = {k: copy.deepcopy(getattr(self.noise, k)) for k in NOISE_STATE}
        self.blanker_before[index] = (self.blanker.mean.copy(), self.blanker.armed.copy())
        return super().hop(index, cond, valid, adc_live)


def template_scale(mode):
    spectrum = C.template_float(mode)
    return (2 ** 17 - 1) / max(np.abs(spectrum.real).max(), np.abs(spectrum.imag).max())


# the reference with the fixed-point results of the given stages put in its place
class Hybrid(FloatModel):
    def __init__(self, regs, fixed, stages, windows=None):
        super().__init__(regs)
        self.fixed = fixed
        self.stages = stages
        self.windows = windows
        self.masks = {}

    def takes(self, stage, window):
        return stage in self.stages and (self.windows is None or window in self.windows)

    def hop_window(self, window, y, v, adc_live=None):
        start = window * C.HOP
        bad = ~v
        any_bad = bad.any(axis=1)
        inv_first = np.where(any_bad, np.argmax(bad, axis=1), C.N)
        inv_end = np.where(any_bad, C.N - np.argmax(bad[:, ::-1], axis=1), 0)
        blanked, counted = self.blanker.window(window, y, v, self.blank_schedule.at(window),
                                               window == 0)
        if self.takes("blanker", window):
            blanked, counted = self.fixed.record.masks[window]
        self.masks[window] = blanked
        self.blank_counted.append(counted)
        spectrum = np.fft.fft(np.where(blanked, 0.0, y) * HANN, axis=1) / 2.0 ** sum(C.S_F)
        if self.takes("transform", window):
            spectrum = self.fixed.record.spectra[window][0].copy()
        if self.takes("noise average", window):
            self.load_noise(self.fixed.noise_before[window])
        weighted, norm = self.noise.process(window, spectrum, ~any_bad)
        if self.takes("weights", window):
            weighted, norm = self.fixed_weights(window)
        results = correlate(weighted, norm, inv_first, inv_end, self.regs.thresh, self.templates)
        dets = []
        for c in range(self.channels):
            for m in range(C.MODES):
                lag, frac, metric, hit = (results[m][i][c] for i in range(4))
                dets.append(FloatDetection(m, bool(hit), c, start, int(lag), float(frac),
                                           float(metric)))
        for det in dets:
            if det.hit:
                self.noise.hold(det.channel, det.mode, window)
                self.arbiter.detect(det)
        self.arbiter.close(window, start + C.N - 1, self.zc, 7)
        return dets

    def load_noise(self, state):
        noise = self.noise
        noise.nl = value(state["nl"]).astype(float)
        noise.ns = value(state["ns"]).astype(float)
        noise.floor = np.where(state["floor"] == FLOOR_RESET, np.inf, state["floor"])
        for name in NOISE_STATE[4:]:
            setattr(noise, name, state[name].copy())

    # the fixed output is the reference's times 2^(Y_GAIN + g), its norm carries the square
    # of that and the template ROM's scale
    def fixed_weights(self, window):
        _, y, norms = self.fixed.record.spectra[window]
        gain = self.fixed.noise_before[window]["gain"]
        weighted = np.zeros_like(y)
        norm = np.zeros((self.channels, C.MODES))
        for m in range(C.MODES):
            k = self.noise.bins[m]
            scale = 2.0 ** (C.Y_GAIN + gain[:, m])
            weighted[:, k] = y[:, k] / scale[:, None]
            norm[:, m] = norms[:, m] * 2.0 ** C.PQ_SHIFT / template_scale(m) ** 2 / scale ** 2
        return weighted, norm


def train_input(index, seed, level):
    rng = np.random.default_rng([seed, 5000 + index])
    channels = [stats.draw_train_channel(rng, level) for _ in range(C.CHANNELS)]
    return stats.synthesize(rng, channels), channels


class Tracer:
    def __init__(self, samples, channels, blanker, on):
        self.samples = samples
        self.channels = channels
        self.blanker = blanker
        self.valid = np.ones(samples.shape, dtype=bool)
        self.live = np.full(samples.shape[0], 7)
        self.regs = stats.registers(blanker, on)
        self.fixed_cond = condition(samples, self.valid)[0]
        self.float_cond = float_condition(samples, self.valid)
        self.fixed = FixedRecord(self.regs)
        dets = self.fixed.run_conditioned(self.fixed_cond, self.valid, self.live)
        self.fixed_entry = (dets, self.fixed.arbiter.reports, np.array(self.fixed.blank_counted))

    def reference(self, stages, windows=None):
        model = Hybrid(self.regs, self.fixed, stages, windows)
        cond = self.fixed_cond.astype(float) if "conditioner" in stages else self.float_cond
        dets = model.run_conditioned(cond, self.valid, self.live)
        return model, dets

    def record(self, channel, model, dets):
        entry = (dets, model.arbiter.reports, np.array(model.blank_counted))
        results = {self.blanker: {"fixed": self.fixed_entry, "float": entry}}
        return stats.channel_record(0, channel, self.channels[channel], results)

    def quantity(self, kind, window, channel, dets):
        mode = self.channels[channel]["mode"]
        det = dets[window][channel * C.MODES + mode]
        if kind == "timing":
            return float(det.time)
        return float(np.log(max(det.metric, 1e-9) / self.regs.thresh[mode]))

    def trace(self, channel):
        ladder = []
        models = []
        for k in range(len(STAGES) + 1):
            model, dets = self.reference(STAGES[:k])
            rec = self.record(channel, model, dets)
            models.append((model, dets))
            ladder.append((STAGES[k - 1] if k else "reference", rec))
        start = ladder[0][1]
        agree, kind = stats.compare(start, self.blanker)
        if agree:
            return {"kind": "", "cause": "none", "ladder": [], "detail": ""}

        # the decisive window and the quantity that decides there
        fixed_windows = start[self.blanker]["fixed"]["windows"]
        float_windows = start[self.blanker]["float"]["windows"]
        if kind == "timing":
            common = [w for w in float_windows if w in fixed_windows]
            window = max(common, key=lambda w: float_windows[w][1])
        else:
            side = fixed_windows or float_windows
            window = max(side, key=lambda w: side[w][1])
        target = self.quantity(kind, window, channel, self.fixed_entry[0])
        gaps = [target - self.quantity(kind, window, channel, dets) for _, dets in models]

        # the largest step of the gap, the correlator's part being what is left at the end
        steps = [abs(gaps[k]) - abs(gaps[k + 1]) for k in range(len(STAGES))] + [abs(gaps[-1])]
        which = int(np.argmax(steps))
        if which < len(STAGES):
            cause = CAUSES[STAGES[which]]
        else:
            cause = "peak interpolation" if kind == "timing" else "metric near the threshold"
        detail = ""
        if cause == "blanker decision":
            detail = self.blanker_detail(channel, window, models[1][0], kind)
        elif cause == "conditioner rounding":
            span = slice(0, (window + 2) * C.HOP)
            apart = np.abs(self.float_cond[span, channel] - self.fixed_cond[span, channel])
            if apart.max() > 1:
                cause = "conditioner saturation"
                tick = int(np.argmax(apart))
                detail = "%d samples clipped to 16 bits, up to %.0f LSB at tick %d" % (
                    int(np.sum(apart > 1)), apart[tick], tick)
            else:
                detail = self.conditioner_detail(channel, window, models[0][0], models[1][0])
        ladder_text = ["%s %s" % (name, "agrees" if stats.compare(rec, self.blanker)[0] else
                                  "differs") for name, rec in ladder]
        return {"kind": kind, "window": window, "cause": cause, "gaps": gaps,
                "ladder": ladder_text, "detail": detail}

    # the first sample that the two blankers decide differently, in the latest window up to
    # the decisive one where they differ
    def blanker_detail(self, channel, decisive, model, kind):
        differ = np.zeros(0, dtype=int)
        window = decisive
        while window >= 0 and differ.size == 0:
            fixed_mask = self.fixed.record.masks[window][0][channel]
            differ = np.flatnonzero(fixed_mask != model.masks[window][channel])
            window -= 1
        window += 1
        if differ.size == 0:
            return "no mask differs up to window %d" % decisive
        _, dets = self.reference(STAGES[:1] + ("blanker",), windows={window})
        only_here = stats.compare(self.record(channel, model, dets), self.blanker)[0]
        n = int(differ[0])
        y = int(self.fixed_cond[window * C.HOP + n, channel])
        half = 0 if n < C.HOP else 1
        settings = self.fixed.blank_schedule.at(window)
        mean, armed = self.fixed.blanker_before[window]
        if half:
            mean, armed = self.fixed.blanker_before[window + 1] if window + 1 in \
                self.fixed.blanker_before else (mean, armed)
        fixed_threshold = int(self.fixed.blanker.threshold(mean, armed, settings)[channel])
        float_threshold = self.float_threshold(model, channel, window, half)
        over_fixed = magnitude(y) > fixed_threshold
        over_float = abs(y) > float_threshold
        if over_fixed != over_float:
            step = "magnitude step" if abs(abs(y) - float_threshold) < 8 else "mean rounding"
            what = "sample %d of window %d, y %d against %d (fixed, %d LSB) and %.1f " \
                   "(reference), %s" % (n, window, y, fixed_threshold,
                                        8 * fixed_threshold + 8, float_threshold, step)
        else:
            what = "sample %d of window %d decided alike, held or over budget after an " \
                   "earlier difference" % (n, window)
        where = "" if only_here else ", the window alone does not decide"
        return "%s, %d samples of the window differ%s" % (what, differ.size, where)

    # the latest sample up to the decisive window that the reference blanks differently
    # on the fixed-point conditioner's output
    def conditioner_detail(self, channel, window, reference, conditioned):
        for w in range(window, -1, -1):
            differ = np.flatnonzero(reference.masks[w][channel] != conditioned.masks[w][channel])
            if differ.size:
                n = int(differ[0])
                tick = w * C.HOP + n
                return "window %d sample %d blanked on one side only, conditioned %.2f in the " \
                       "reference and %d in fixed point" % (w, n, self.float_cond[tick, channel],
                                                           self.fixed_cond[tick, channel])
        return "no blanker decision differs, the conditioned samples reach the transform"

    def float_threshold(self, model, channel, window, half):
        blanker = FloatModel(self.regs).blanker
        schedule = self.fixed.blank_schedule
        y = self.fixed_cond.astype(float)
        for w in range(window + half):
            span = slice(w * C.HOP, w * C.HOP + C.N)
            blanker.window(w, y[span].T, self.valid[span].T, schedule.at(w), w == 0)
        return float(blanker.threshold(blanker.mean, blanker.armed, schedule.at(window))[channel])


def describe(result):
    if not result["kind"]:
        return "agrees"
    text = "%s in window %d: %s" % (result["kind"], result["window"], result["cause"])
    if result["detail"]:
        text += " (%s)" % result["detail"]
    return text


def trace_train(index, channel, level, blanker="on", seed=2026, on=None):
    samples, channels = train_input(index, seed, level)
    return Tracer(samples, channels, blanker, on or {}).trace(channel)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=int)
    parser.add_argument("channel", type=int)
    parser.add_argument("--level", type=float, default=10.0)
    parser.add_argument("--blanker", choices=stats.BLANKER, default="on")
    parser.add_argument("--seed", type=int, default=2026)
    args = parser.parse_args()
    result = trace_train(args.run, args.channel, args.level, args.blanker, args.seed)
    print(describe(result))
    for line in result["ladder"]:
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
