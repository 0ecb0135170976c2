from plcmodel import cases
from plcmodel import consts as C
from plcmodel.bitexact import BitExactModel
from plcmodel.events import TICK_WRAP, TIME_WRAP

# Tick 0 falls inside the mode 3 preamble, whose holds end after it, and the mode 1
# symbol is seen only in the last window before it. The start is a whole number of
# snapshot epochs before tick 0, so the noise estimator sees the same epochs in both runs.
START = TICK_WRAP - 80 * C.HOP
CASE = {"name": "wrap", "hops": 90, "seed": 41, "noise": {"sigma": 1000, "corner_hz": 100000},
        "preambles": [{"channels": [0, 1, 2, 3, 4, 5], "mode": 3, "tick": 40200, "snr_db": 12},
                      {"channel": 7, "mode": 2, "tick": 41500, "snr_db": 14},
                      {"channel": 9, "mode": 1, "tick": 40700, "repeats": 1, "snr_db": 20}],
        "zero_crossings": {"0": [[3000, 0], [39800, 12]], "1": [[40500, 30]], "2": [[40100, 7]]},
        "registers": {"hold_hops": 8, "epoch_hops": 2}}


def run(start):
    samples, valid, adc_live, regs, stamps = cases.build(CASE)
    numbered = {p: [((t + start) % TICK_WRAP, f) for t, f in pairs] for p, pairs in stamps.items()}
    model = BitExactModel(regs, numbered, start_tick=start)
    model.detections = model.run(samples, valid, adc_live)
    return model


def test_wrap_changes_only_the_numbering():
    plain = run(0)
    wrapped = run(START)

    for window, (a, b) in enumerate(zip(plain.detections, wrapped.detections)):
        for x, y in zip(a, b):
            assert (x.hit, x.lag, x.frac, x.metric) == (y.hit, y.lag, y.frac, y.metric), window
            assert y.start == (x.start + START) % TICK_WRAP

    shift = 50 * START
    assert len(plain.arbiter.reports) == len(wrapped.arbiter.reports) >= 3
    spans = 0
    for x, y in zip(plain.arbiter.reports, wrapped.arbiter.reports):
        for field in ("mode", "winner", "mask", "flags", "phase", "live", "metric", "relative",
                      "metrics", "lo", "hi"):
            assert getattr(x, field) == getattr(y, field), field
        for field in ("first", "last", "winner_time"):
            assert getattr(y, field) == (getattr(x, field) + shift) % TIME_WRAP, field
        assert y.times == [(t + shift) % TIME_WRAP if t else 0 for t in x.times]
        assert y.closed == (x.closed + START) % TICK_WRAP
        spans += y.first > y.last
    assert spans == 1
