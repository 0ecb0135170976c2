import copy
import os

from plcmodel import cases, runner

from conftest import CASES

SECOND = 53762


def second_preamble_found(model):
    for report in model.arbiter.reports:
        if report.mode == 2 and report.mask >> 8 & 1 and abs(report.times[8] / 50 - SECOND) < 10:
            return True
    return False


def test_preamble_after_own_frame_is_detected(case_run):
    assert second_preamble_found(case_run("own_frame_hold"))


def test_without_hold_the_preamble_is_missed():
    case = copy.deepcopy(cases.load(os.path.join(CASES, "own_frame_hold.json")))
    case["registers"] = {"hold_hops": 0}
    model, _ = runner.run_case(case)
    assert not second_preamble_found(model)
