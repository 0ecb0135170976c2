import functools
import os
import sys

import pytest

MODEL = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(os.path.dirname(MODEL), "tests", "cases")
sys.path.insert(0, MODEL)

from plcmodel import cases, runner  # noqa: E402


@functools.lru_cache(maxsize=None)
def _run_file(name):
    model, _ = runner.run_case(cases.load(os.path.join(CASES, name + ".json")))
    return model


@pytest.fixture
def case_run():
    return _run_file
