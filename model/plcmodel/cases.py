import json
import os

import numpy as np

from . import consts as C
from . import siggen
from .events import Registers


def _channels(item):
    if "channels" in item:
        chans = item["channels"]
        return list(range(C.CHANNELS)) if chans == "all" else list(chans)
    return [item["channel"]]


def load(path):
    with open(path) as f:
        case = json.load(f)
    case.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return case


def build(case):
    rng = np.random.default_rng(case.get("seed", 1))
    ticks = C.HOP * case["hops"] + C.HOP
    x = np.zeros((ticks, C.CHANNELS))

    noise = case.get("noise", {})
    sigma = noise.get("sigma", 300.0)
    sigmas = sigma if isinstance(sigma, list) else [sigma] * C.CHANNELS
    corner = noise.get("corner_hz", 100e3)
    shared = siggen.coloured_noise(rng, ticks, 1.0, corner) if noise.get("same") else None
    for c in range(C.CHANNELS):
        if shared is not None:
            x[:, c] += sigmas[c] * shared
        else:
            x[:, c] += siggen.coloured_noise(rng, ticks, sigmas[c], corner)

    for item in case.get("steps", []):
        gain = 10.0 ** (item["gain_db"] / 20.0)
        for c in _channels(item):
            x[item["tick"]:, c] *= gain

    for item in case.get("preambles", []):
        mode = item["mode"]
        repeats = item.get("repeats", C.MODE_R[mode])
        for c in _channels(item):
            if "amplitude" in item:
                amplitude = item["amplitude"]
            else:
                amplitude = siggen.amplitude_for_snr(item["snr_db"], sigmas[c], corner, mode)
            x[:, c] += siggen.preamble(mode, item["tick"], repeats, ticks, amplitude)

    for item in case.get("tones", []):
        frequency = item.get("bin", 0) * C.BIN_HZ if "bin" in item else item["hz"]
        for c in _channels(item):
            x[:, c] += siggen.tone(ticks, frequency, item["amplitude"], item.get("phase", 0.0),
                                   item.get("start", 0), item.get("stop"))

    for item in case.get("bursts", []):
        for c in _channels(item):
            burst = siggen.band_noise(rng, ticks, item["mode"], item["amplitude"])
            on = (np.arange(ticks) >= item["start"]) & (np.arange(ticks) < item["stop"])
            x[:, c] += np.where(on, burst, 0.0)

    for item in case.get("impulses", []):
        for c in _channels(item):
            x[:, c] += siggen.impulse(ticks, item["tick"], item["amplitude"],
                                      item.get("hz", 400e3), item.get("decay", 20.0))

    for item in case.get("trains", []):
        pulses = siggen.train(ticks, item["hz"], item.get("width", 2), item["amplitude"],
                              item.get("start", 0), item.get("stop"))
        for c in _channels(item):
            x[:, c] += pulses

    samples = siggen.quantize(x)
    for item in case.get("zeros", []):
        for c in _channels(item):
            samples[item.get("start", 0):item.get("stop", ticks), c] = 0
    valid = np.ones((ticks, C.CHANNELS), dtype=bool)
    adc_live = np.full(ticks, 7, dtype=np.int64)
    for item in case.get("loss", []):
        a = item["adc"]
        lo, hi = item["start"], item.get("stop", ticks)
        valid[lo:hi, 4 * a:4 * a + 4] = False
        samples[lo:hi, 4 * a:4 * a + 4] = 0
        adc_live[lo:hi] &= ~(1 << a)

    regs = Registers(**case.get("registers", {}))
    stamps = {}
    mains = case.get("mains")
    if mains:
        period = mains.get("period_ticks", 40000)
        for phase in range(3):
            first = mains["first_tick"][phase] if "first_tick" in mains else \
                mains.get("offset", 0) + phase * period // 3
            stamps[phase] = [(t, mains.get("cycles", 0)) for t in range(first, ticks, period)]
    for key, pairs in case.get("zero_crossings", {}).items():
        stamps.setdefault(int(key), [])
        stamps[int(key)] = sorted(stamps[int(key)] + [tuple(p) for p in pairs])
    return samples, valid, adc_live, regs, stamps


# a write at tick t acts from the first window whose ready tick 512 w + 1023 is not before t
def blank_writes(case):
    writes = []
    for item in case.get("blank_writes", []):
        window = max(0, -(-(int(item["tick"]) - (C.N - 1)) // C.HOP))
        writes.append((window, dict(item["registers"])))
    return writes


# a write taken from the named window of the named channel on, channel 0 unless given
def settings_writes(case):
    return [(int(item["window"]), int(item.get("channel", 0)), dict(item["registers"]))
            for item in case.get("settings_writes", [])]
