from math import erfc

import numpy as np
import pytest

import blanker_reference as reference
from plcmodel import cases, consts as C
from plcmodel.bitexact import BitExactModel, condition
from plcmodel.blanker import Blanker, Schedule
from plcmodel.events import Registers

HOP = C.HOP
erfc_vector = np.vectorize(erfc)


def random_stream(rng, ticks, channels):
    sigma = rng.uniform(5, 3000, channels)
    y = np.round(rng.standard_normal((ticks, channels)) * sigma).astype(np.int64)
    for _ in range(12 * channels):
        c = rng.integers(channels)
        t = rng.integers(ticks)
        y[t:t + rng.integers(1, 60), c] = rng.choice([-32768, 32767, -20000, 9000, 1500])
    y = np.clip(y, -32768, 32767)
    valid = np.ones(y.shape, dtype=bool)
    for _ in range(channels // 2):
        c = rng.integers(channels)
        t = rng.integers(ticks)
        valid[t:t + rng.integers(1, 800), c] = False
    y[~valid] = 0
    return y, valid


def random_writes(rng, windows):
    writes = []
    for _ in range(4):
        fields = {"blank_hold": int(rng.integers(0, 64)),
                  "blank_budget": int(rng.integers(0, 1024)),
                  "blank_k": int(rng.integers(4)), "blank_t_min": int(rng.integers(0, 400)),
                  "blank_enable": int(rng.integers(4096))}
        keep = rng.choice(list(fields), size=rng.integers(1, 6), replace=False)
        writes.append((int(rng.integers(windows)), {k: fields[k] for k in keep}))
    return writes


def fast(y, valid, regs, writes):
    windows = (y.shape[0] - C.N) // HOP + 1
    schedule = Schedule(regs, writes)
    blanker = Blanker(y.shape[1])
    masks = []
    counted = []
    for w in range(windows):
        span = slice(w * HOP, w * HOP + C.N)
        mask, count = blanker.window(w, y[span].T, valid[span].T, schedule.at(w), w == 0)
        masks.append(mask)
        counted.append(count)
    return np.array(masks), np.array(counted)


def slow(y, valid, regs, writes):
    windows = (y.shape[0] - C.N) // HOP + 1
    schedule = Schedule(regs, writes)
    return reference.run(y, valid, [tuple(schedule.at(w)) for w in range(windows)])


@pytest.mark.parametrize("seed", range(6))
def test_fast_rule_equals_sample_by_sample(seed):
    rng = np.random.default_rng(seed)
    y, valid = random_stream(rng, 24 * HOP, 12)
    regs = Registers(blank_k=int(rng.integers(4)), blank_t_min=int(rng.integers(0, 64)),
                     blank_hold=int(rng.integers(0, 8)), blank_budget=int(rng.integers(0, 48)))
    writes = random_writes(rng, 23)
    masks, counted = fast(y, valid, regs, writes)
    want_masks, want_counted = slow(y, valid, regs, writes)
    assert masks.sum() > 0
    assert np.array_equal(masks, want_masks)
    assert np.array_equal(counted, want_counted)


# keeps the blanked masks and ignores the other vector files
class MaskTrace:
    def __init__(self):
        self.masks = []

    def __getattr__(self, name):
        return lambda *args: None

    def blank(self, window, settings, counted, blanked):
        self.masks.append(blanked.copy())


def test_model_blanks_as_the_rule():
    case = {"hops": 30, "seed": 5, "noise": {"sigma": 700, "corner_hz": 100000},
            "impulses": [{"channels": "all", "tick": t, "amplitude": 25000, "hz": 300000,
                          "decay": 12} for t in (6000, 9100, 12345)],
            "trains": [{"channels": [2, 3], "hz": 125000, "width": 2, "amplitude": 5600,
                        "start": 8000, "stop": 14000}],
            "zeros": [{"channels": [7], "start": 0, "stop": 7000}],
            "loss": [{"adc": 1, "start": 10100, "stop": 10400}],
            "registers": {"blank_k": 1},
            "blank_writes": [{"tick": 11000, "registers": {"blank_hold": 5, "blank_budget": 30}}]}
    samples, valid, adc_live, regs, _ = cases.build(case)
    writes = cases.blank_writes(case)

    trace = MaskTrace()
    model = BitExactModel(regs, trace=trace, blank_writes=writes)
    model.run(samples, valid, adc_live)
    cond, _ = condition(samples, valid)
    want_masks, want_counted = slow(cond, valid, regs, writes)
    assert np.array_equal(np.array(trace.masks), want_masks)
    assert np.array_equal(np.array(model.blank_counted), want_counted)
    assert model.blank_count == want_counted.sum() > 0


def single_impulse_stream(position):
    rng = np.random.default_rng(11)
    y = np.round(rng.standard_normal((8 * HOP, 1)) * 300).astype(np.int64)
    y[position, 0] = 20000
    return y, np.ones(y.shape, dtype=bool)


def test_count_takes_each_sample_once():
    # positions 612 to 632 of window 4 and 100 to 120 of window 5
    y, valid = single_impulse_stream(4 * HOP + 612)
    regs = Registers(blank_hold=20, blank_budget=512)
    masks, counted = fast(y, valid, regs, [])
    assert np.flatnonzero(masks[4, 0]).tolist() == list(range(612, 633))
    assert np.flatnonzero(masks[5, 0]).tolist() == list(range(100, 121))
    assert masks.sum() == 42
    assert counted.sum() == 21
    assert counted[4, 0] == 21


def test_count_across_a_setting_change():
    y, valid = single_impulse_stream(4 * HOP + 612)
    regs = Registers(blank_hold=20, blank_budget=512)
    masks, counted = fast(y, valid, regs, [(5, {"blank_hold": 5})])
    assert np.flatnonzero(masks[5, 0]).tolist() == list(range(100, 106))
    assert counted.sum() == 21


def test_count_of_a_first_half_from_reset():
    rng = np.random.default_rng(3)
    y, valid = random_stream(rng, 6 * HOP, 12)
    masks, counted = fast(y, valid, Registers(blank_k=0, blank_hold=3), [])
    assert not masks[0, :, :HOP].any()
    assert np.array_equal(counted, masks[:, :, HOP:].sum(axis=2))
    assert counted.sum() > 0


def test_two_reads_of_a_half_decide_alike():
    rng = np.random.default_rng(7)
    y, valid = random_stream(rng, 40 * HOP, 12)
    masks, _ = fast(y, valid, Registers(blank_k=1, blank_hold=9, blank_budget=40), [])
    assert masks.sum() > 0
    assert np.array_equal(masks[1:, :, :HOP], masks[:-1, :, HOP:])


def train_case(budget):
    # the review's case, 125 kHz, 2 samples at 10 times the mean magnitude, K = 4, H = 16
    sigma = 1000
    return {"hops": 60, "seed": 9, "noise": {"sigma": sigma, "corner_hz": 0},
            "trains": [{"channels": "all", "hz": 125000, "width": 2,
                        "amplitude": 10 * sigma * np.sqrt(2 / np.pi), "start": 10240}],
            "registers": {"blank_k": 1, "blank_hold": 16, "blank_budget": budget}}


def blanked_per_hop(case):
    samples, valid, adc_live, regs, _ = cases.build(case)
    model = BitExactModel(regs)
    model.run(samples, valid, adc_live)
    return np.array(model.blank_counted)


def test_train_blanks_at_most_the_budget_per_hop():
    counted = blanked_per_hop(train_case(C.BLANK_BUDGET))
    assert counted.max() <= C.BLANK_BUDGET
    assert (counted[30:] == C.BLANK_BUDGET).all()


def test_train_without_budget_blanks_the_channel():
    counted = blanked_per_hop(train_case(1023))
    assert (counted[30:] > 0.9 * HOP).all()


# the recurrence of Following the background, for a Gaussian background of sigma LSB rms
def clipped_mean(sigma, threshold):
    j = np.arange(1, threshold + 1)
    return float(np.sum(0.5 * erfc_vector((8 * j - 0.5) / (sigma * np.sqrt(2))) +
                        0.5 * erfc_vector((8 * j + 0.5) / (sigma * np.sqrt(2)))))


def derived_thresholds(sigma, first, hops):
    out = [first]
    for _ in range(hops):
        mean = int(2 * clipped_mean(sigma, out[-1]) + 1.5)
        out.append(min(4095, max(mean << C.BLANK_K, C.BLANK_T_MIN)))
    return out


def steady(sigma):
    return derived_thresholds(sigma, C.BLANK_T_MIN, 30)[-1]


def follow_time(sequence, final):
    return next(n for n, t in enumerate(sequence) if abs(t - final) <= 0.1 * final)


# hops from the first hop at the new level to the first threshold within 10% of its
# steady value, from the table of Following the background
FOLLOW = {"up 20 dB": 2, "down 20 dB": 1, "up 40 dB from silence": 3}
STEP_HOP = 40
SILENCE_SIGMA = 100 * C.BLANK_T_MIN * 8 / (2 ** (C.BLANK_K + 1) * np.sqrt(2 / np.pi))
LEVELS = {"up 20 dB": (300.0, 3000.0), "down 20 dB": (3000.0, 300.0),
          "up 40 dB from silence": (0.0, SILENCE_SIGMA)}


def follow_case(name):
    before, after = LEVELS[name]
    step = STEP_HOP * HOP
    case = {"hops": 80, "seed": 21, "noise": {"corner_hz": 0, "sigma": after}}
    if before:
        case["noise"]["sigma"] = before
        case["steps"] = [{"channels": "all", "tick": step,
                          "gain_db": 20 * np.log10(after / before)}]
    else:
        case["zeros"] = [{"channels": "all", "start": 0, "stop": step}]
    return case


def thresholds_per_hop(case):
    samples, valid, _, regs, _ = cases.build(case)
    cond, _ = condition(samples, valid)
    settings = Schedule(regs).at(0)
    blanker = Blanker(C.CHANNELS)
    windows = (cond.shape[0] - C.N) // HOP + 1
    out = np.zeros((windows + 1, C.CHANNELS), dtype=np.int64)
    counted = np.zeros((windows + 1, C.CHANNELS), dtype=np.int64)
    for w in range(windows):
        span = slice(w * HOP, w * HOP + C.N)
        _, counted[w + 1] = blanker.window(w, cond[span].T, valid[span].T, settings, w == 0)
        out[w + 1] = blanker.threshold(blanker.mean, blanker.armed, settings)
    return out, counted


@pytest.mark.parametrize("name", list(FOLLOW))
def test_threshold_follows_a_step_in_the_derived_hops(name):
    before, after = LEVELS[name]
    first = steady(before) if before else C.BLANK_T_MIN
    derived = derived_thresholds(after, first, 6)
    final = steady(after)
    assert follow_time(derived, final) == FOLLOW[name], derived

    threshold, counted = thresholds_per_hop(follow_case(name))
    seen = threshold[STEP_HOP:STEP_HOP + 7]
    assert np.allclose(seen.mean(axis=1), derived, rtol=0.05), (seen.mean(axis=1), derived)
    for c in range(C.CHANNELS):
        assert follow_time(seen[:, c], final) == FOLLOW[name], (c, seen[:, c], final)
    assert counted.max() <= C.BLANK_BUDGET
    if not before:
        assert (threshold[1:STEP_HOP + 1] == C.BLANK_T_MIN).all()
        assert not counted[:STEP_HOP].any()


# every floor lets the threshold rise when a background returns after silence
@pytest.mark.parametrize("k", range(4))
@pytest.mark.parametrize("floor", range(5))
def test_threshold_leaves_every_low_floor(k, floor):
    rng = np.random.default_rng(40 + k)
    silent = 8
    hops = 20
    y = np.zeros(((hops + 1) * HOP, 4), dtype=np.int64)
    y[silent * HOP:] = np.round(rng.standard_normal(((hops + 1 - silent) * HOP, 4)) * 500)
    valid = np.ones(y.shape, dtype=bool)
    settings = Schedule(Registers(blank_k=k, blank_t_min=floor, blank_hold=32,
                                  blank_budget=64)).at(0)
    blanker = Blanker(4)
    thresholds = []
    for w in range(hops):
        span = slice(w * HOP, w * HOP + C.N)
        blanker.window(w, y[span].T, valid[span].T, settings, w == 0)
        thresholds.append(blanker.threshold(blanker.mean, blanker.armed, settings))
    # a channel held at the floor would stay at 4 or below
    assert (np.array(thresholds[-4:]) > 40).all(), thresholds[-4:]


@pytest.mark.parametrize("tick, window", [(20 * HOP + 1023, 20), (20 * HOP + 1024, 21),
                                          (0, 0), (1023, 0), (1024, 1)])
def test_write_tick_to_window(tick, window):
    case = {"blank_writes": [{"tick": tick, "registers": {"blank_enable": 0}}]}
    assert cases.blank_writes(case) == [(window, {"blank_enable": 0})]


def test_setting_change_acts_from_its_window():
    case = train_case(C.BLANK_BUDGET)
    write = 40 * HOP + 1023 - 40
    case["blank_writes"] = [{"tick": write, "registers": {"blank_enable": 0}}]
    samples, valid, adc_live, regs, _ = cases.build(case)
    trace = MaskTrace()
    model = BitExactModel(regs, trace=trace, blank_writes=cases.blank_writes(case))
    model.run(samples, valid, adc_live)
    counted = np.array(model.blank_counted)
    assert (counted[30:40] == C.BLANK_BUDGET).all()
    assert not counted[40:].any()
    assert trace.masks[39][:, HOP:].any() and not trace.masks[40].any()
