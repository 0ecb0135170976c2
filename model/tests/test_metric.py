import numpy as np

from plcmodel import consts as C
from plcmodel import runner


def test_quiet_and_noisy_channels_give_same_noise_metric():
    case = {"name": "levels", "hops": 100, "seed": 21,
            "noise": {"sigma": [500] * 6 + [5000] * 6, "corner_hz": 100000}}
    model, _ = runner.run_case(case)
    metric = np.array([[d.metric for d in hop] for hop in model.detections[C.WARMUP_HOPS:]])
    metric = metric.reshape(-1, C.CHANNELS, C.MODES)
    quiet = metric[:, :6].mean(axis=(0, 1))
    noisy = metric[:, 6:].mean(axis=(0, 1))
    assert np.all(np.abs(quiet / noisy - 1) < 0.15), (quiet, noisy)
    assert np.all((quiet > 128) & (quiet < 512)), quiet


def test_higher_snr_channel_wins():
    weak = {"channel": 0, "mode": 2, "tick": 35000, "snr_db": 6}
    strong = {"channel": 6, "mode": 2, "tick": 35000, "snr_db": 10}
    sigma = [1000] * 6 + [1000 * np.sqrt(10)] * 6
    case = {"name": "winner", "hops": 76, "seed": 22,
            "noise": {"sigma": sigma, "corner_hz": 100000}, "preambles": [weak, strong]}
    model, _ = runner.run_case(case)
    reports = [r for r in model.arbiter.reports if r.mode == 2 and r.mask & 0x41 == 0x41]
    assert reports
    for report in reports:
        assert report.winner == 6
        assert report.metrics[6] > report.metrics[0]
