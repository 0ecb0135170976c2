import copy
import os

from plcmodel import cases, consts as C, runner

from conftest import CASES

SECOND = 53762
FRAME = (35762, 43762)


def second_preamble_found(model):
    for report in model.arbiter.reports:
        if report.mode == 2 and report.mask >> 8 & 1 and abs(report.times[8] / 50 - SECOND) < 10:
            return True
    return False


def test_preamble_after_own_frame_is_detected(case_run):
    assert second_preamble_found(case_run("own_frame_hold"))


def test_own_frame_opens_few_events(case_run):
    model = case_run("own_frame_hold")
    frame = [r for r in model.arbiter.reports
             if r.mode == 2 and r.mask >> 8 & 1 and FRAME[0] <= r.first / 50 < FRAME[1] + 1024]
    assert len(frame) <= 2, [r.first / 50 for r in frame]


def test_without_hold_the_preamble_is_missed():
    case = copy.deepcopy(cases.load(os.path.join(CASES, "own_frame_hold.json")))
    case["registers"] = {"hold_hops": 0}
    model, _ = runner.run_case(case)
    assert not second_preamble_found(model)


def test_background_step_hits_end_within_bound(case_run):
    model = case_run("background_step")
    stepped = range(6)
    first = {}
    last = {}
    for window, dets in enumerate(model.detections):
        for det in dets:
            if det.hit:
                key = (det.channel, det.mode)
                first.setdefault(key, window)
                last[key] = window
    assert all(channel in stepped for channel, _ in first)
    assert len(first) == 6 * C.MODES
    bound = C.HOLD_HOPS + C.GUARD_HOPS + 1
    assert len(model.detections) > min(first.values()) + bound + 20
    for key in first:
        assert last[key] - first[key] <= bound, key
