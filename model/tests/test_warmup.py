from plcmodel import consts as C

RETURN = 20000
START = 20040


def first_hit(model, channel, mode):
    for dets in model.detections:
        for det in dets:
            if det.channel == channel and det.mode == mode and det.hit:
                offset = det.time / 50 - START
                if abs(offset - C.MODE_L[mode] * round(offset / C.MODE_L[mode])) < 5:
                    return det
    return None


def test_adc_lost_in_warmup_rejoins_within_a_window(case_run):
    model = case_run("warmup_loss")
    for channel, mode in ((5, 3), (6, 2), (2, 2)):
        det = first_hit(model, channel, mode)
        assert det is not None, (channel, mode)
        assert det.start + C.N - 1 <= RETURN + C.N, (channel, det.window)
