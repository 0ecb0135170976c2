from plcmodel import consts as C
from plcmodel import runner


def reports_with(model, mode, channel):
    return [r for r in model.arbiter.reports if r.mode == mode and r.mask >> channel & 1]


def test_earlier_repeat_joins_event(case_run):
    model = case_run("repeats")
    reports = reports_with(model, 3, 5)
    assert len(reports) == 1
    assert reports[0].mask & 0x221 == 0x221
    assert reports[0].lo < 0
    assert reports[0].hi - reports[0].lo <= C.MODE_R[3] - 1


def test_one_symbol_then_continuous_signal_closes_in_time(case_run):
    model = case_run("one_symbol_continuous")
    reports = reports_with(model, 3, 4)
    assert reports
    last_sample = 34853 + C.MODE_L[3]
    assert reports[0].closed - last_sample <= 3600


def test_two_modes_200_ticks_apart_are_two_events(case_run):
    model = case_run("two_modes")
    assert reports_with(model, 0, 2)
    assert reports_with(model, 2, 2)
    for report in reports_with(model, 2, 2):
        assert abs(report.first / 50 - 35053) < 10


def test_preamble_of_r_repeats_is_one_event():
    tick = 35000
    case = {"name": "full", "hops": 80, "seed": 23, "noise": {"sigma": 1000, "corner_hz": 100000},
            "preambles": [{"channel": 1, "mode": 2, "tick": tick, "snr_db": 20}]}
    model, _ = runner.run_case(case)
    reports = reports_with(model, 2, 1)
    assert len(reports) == 1
    report = reports[0]
    assert report.hi - report.lo == C.MODE_R[2] - 1
    last_sample = tick + C.MODE_R[2] * C.MODE_L[2]
    assert report.closed - last_sample <= 3600


def _crossing_for(time, regs_latency=C.ZC_ADC_LATENCY, glitch=C.ZC_GLITCH):
    raw = time - regs_latency + glitch + 3
    return [raw // 50, raw % 50]


def test_event_at_crossing_has_zero_relative_time():
    base = {"name": "zc", "hops": 76, "seed": 24, "noise": {"sigma": 1000, "corner_hz": 100000},
            "preambles": [{"channel": 3, "mode": 2, "tick": 35000, "snr_db": 20}],
            "zero_crossings": {"0": [[1000, 0]]}}
    model, _ = runner.run_case(base)
    report = reports_with(model, 2, 3)[0]
    assert report.phase == 0
    earlier = 50 * 1000 + C.ZC_ADC_LATENCY - C.ZC_GLITCH - 3
    assert report.relative == report.winner_time - earlier > 0

    base["zero_crossings"] = {"0": [[1000, 0], _crossing_for(report.winner_time)]}
    model, _ = runner.run_case(base)
    report = reports_with(model, 2, 3)[0]
    assert report.relative == 0
    assert report.flags & 1 == 0

    base["zero_crossings"] = {"0": [[1000, 0], _crossing_for(report.winner_time + 1)]}
    model, _ = runner.run_case(base)
    report = reports_with(model, 2, 3)[0]
    assert report.relative == report.winner_time - earlier


def test_all_channels_report_identical_times(case_run):
    model = case_run("all_channels")
    reports = reports_with(model, 1, 0)
    assert reports and reports[0].mask == 0xFFF
    assert len(set(reports[0].times)) == 1


def test_missing_mains_flag(case_run):
    model = case_run("missing_mains")
    phase1 = reports_with(model, 0, 1)
    assert phase1 and all(r.flags & 1 and r.relative == 0 for r in phase1)
    phase0 = reports_with(model, 2, 3)
    assert phase0 and all(r.flags & 1 == 0 and r.relative > 0 for r in phase0)


def test_returning_channel_detects_in_partly_invalid_window(case_run):
    model = case_run("partial_invalid")
    window = 35236 // C.HOP
    assert window * C.HOP < 34916 and 35236 + C.MODE_L[2] <= window * C.HOP + C.N
    hits = [d for d in model.detections[window] if d.channel == 5 and d.mode == 2 and d.hit]
    assert hits and abs(hits[0].time / 50 - 35236) < 5
    reports = reports_with(model, 2, 5)
    assert reports and reports[0].mask & 0x21 == 0x21
