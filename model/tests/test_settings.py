import numpy as np

from plcmodel import cases, consts as C, runner
from plcmodel.bitexact import BitExactModel
from plcmodel.events import payload

SILENCE = {"name": "silence", "hops": 24, "noise": {"sigma": 0}}
NOISE = {"name": "white", "hops": 22, "seed": 5, "noise": {"sigma": 900, "corner_hz": 0}}


def run(case, writes=(), windows=None):
    samples, valid, adc_live, regs, stamps = cases.build(case)
    if windows is not None:
        length = C.HOP * windows + C.HOP
        samples, valid, adc_live = samples[:length], valid[:length], adc_live[:length]
    model = BitExactModel(regs, stamps, settings_writes=list(writes))
    model.detections = model.run(samples, valid, adc_live)
    return model


def record(model, window, channel, mode):
    det = model.detections[window][4 * channel + mode]
    return det.hit, det.lag, det.frac, det.metric


def records(model):
    return [(d.hit, d.lag, d.frac, d.metric) for dets in model.detections for d in dets]


def test_reset_values_written_change_nothing():
    case = dict(NOISE, registers={"thresh": [0, 877, 1000, 1084]})
    plain = run(case)
    again = {"thresh0": 0, "mask_ratio": C.MASK_RATIO, "alpha": C.ALPHA,
             "epoch_hops": C.EPOCH_HOPS, "hold_hops": C.HOLD_HOPS}
    written = run(case, [(17, 3, again), (19, 0, again)])
    assert records(written) == records(plain)
    assert [payload(r) for r in written.arbiter.reports] == \
        [payload(r) for r in plain.arbiter.reports]
    assert plain.arbiter.reports


def test_threshold_taken_by_each_channel_window():
    case = dict(SILENCE, settings_writes=[
        {"window": 20, "channel": 2, "registers": {"thresh0": 0}},
        {"window": 21, "registers": {"thresh0": C.THRESH[0]}}])
    model, _ = runner.run_case(case)
    hits = {(w, d.channel, d.mode) for w, dets in enumerate(model.detections)
            for d in dets if d.hit}
    assert hits == {(20, c, 0) for c in range(2, C.CHANNELS)}
    assert all(record(model, 20, c, 0) == (True, 0, 0, 0) for c in range(2, C.CHANNELS))
    assert [r.mask for r in model.arbiter.reports] == [0xFFC]


def test_mask_ratio_taken_by_each_channel_window():
    plain = run(NOISE)
    model = run(NOISE, [(20, 5, {"mask_ratio": 0}), (21, 0, {"mask_ratio": C.MASK_RATIO})])
    for c in range(C.CHANNELS):
        for m in range(C.MODES):
            if c < 5:
                assert record(model, 20, c, m) == record(plain, 20, c, m)
            else:
                assert record(model, 20, c, m)[1:] == (0, 0, 0)
                assert record(plain, 20, c, m)[3] > 0
    assert records(model)[:48 * 20] == records(plain)[:48 * 20]


# The average update of a window shows in the live average, and a snapshot of it in the
# reference the next epoch takes, so both arrays are compared after the window.
def test_alpha_and_epoch_taken_by_each_channel_window():
    for fields in ({"alpha": 2}, {"epoch_hops": 5}):
        plain = run(NOISE, windows=21)
        early = run(NOISE, [(20, 0, fields)], windows=21)
        split = run(NOISE, [(20, 7, fields)], windows=21)
        for c in range(C.CHANNELS):
            want = plain if c < 7 else early
            assert np.array_equal(split.noise.nl[c], want.noise.nl[c]), (fields, c)
            assert np.array_equal(split.noise.ns[:, c], want.noise.ns[:, c]), (fields, c)
        changed = not np.array_equal(plain.noise.nl, early.noise.nl) or \
            not np.array_equal(plain.noise.ns, early.noise.ns)
        assert changed, fields


def test_hold_takes_hold_hops_of_the_next_window():
    writes = [(20, 0, {"thresh0": 0}), (21, 0, {"thresh0": C.THRESH[0]}),
              (21, 6, {"hold_hops": 20}), (22, 0, {"hold_hops": 40})]
    model = run(SILENCE, writes, windows=22)
    assert all(model.noise.holding[:, 0])
    assert list(model.noise.hold_end[:, 0]) == [20 + C.HOLD_HOPS] * 6 + [40] * 6
