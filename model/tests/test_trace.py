import numpy as np

from plcmodel import bitexact
from plcmodel.trace_disagreement import trace_train


def test_trace_agrees_where_the_models_agree():
    assert trace_train(17, 10, 3.0)["cause"] == "none"


# a train at 30 times the mean magnitude drives this channel's ADC to full scale
def test_trace_finds_the_saturating_conditioner():
    result = trace_train(4, 9, 30.0)
    assert result["kind"] == "detection"
    assert result["cause"] == "conditioner saturation", result


def test_trace_finds_a_blanker_decision():
    result = trace_train(36, 4, 10.0)
    assert result["cause"] == "blanker decision", result
    assert "mean rounding" in result["detail"], result


# a planted error in the fixed-point norm, which the tracer must place at the weights
def test_trace_finds_a_planted_norm_error(monkeypatch):
    process = bitexact.NoiseEstimator.process

    def wrong(self, *args):
        yre, yim, norm = process(self, *args)
        return yre, yim, [4 * value for value in norm]

    monkeypatch.setattr(bitexact.NoiseEstimator, "process", wrong)
    result = trace_train(17, 10, 3.0)
    assert result["kind"] == "detection"
    assert result["cause"] == "weight rounding", result
    assert np.isfinite(result["gaps"]).all()
