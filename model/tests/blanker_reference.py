import numpy as np

HOP = 512


def magnitude(y):
    bits = int(y) & 0xFFFF
    if bits & 0x8000:
        bits ^= 0xFFFF
    return (bits >> 3) & 0xFFF


class Channel:
    def __init__(self):
        self.m = 0
        self.h = 0
        self.armed = False


# one sample at a time, as the decision rule reads
def half(state, samples, valid, s, channel):
    m, h, armed = state
    enable, k, t_min, hold, budget = s
    t = min(4095, max(m << k, t_min)) if armed else 4095
    u = 0
    total = 0
    full = True
    blanked = [False] * HOP
    for n in range(HOP):
        if not valid[n]:
            full = False
            continue
        a = magnitude(samples[n])
        over = a > t
        want = over or h > 0
        if over:
            h = hold
        elif h > 0:
            h -= 1
        if want and (enable >> channel) & 1 and u < budget:
            blanked[n] = True
            u += 1
        total += min(a, t)
    if full:
        m = (total + 384) >> 8
        armed = True
    return blanked, (m, h, armed)


# settings[w] is the tuple (enable, k, t_min, hold, budget) of window w
def run(cond, valid, settings):
    ticks, channels = cond.shape
    windows = (ticks - 2 * HOP) // HOP + 1
    masks = np.zeros((windows, channels, 2 * HOP), dtype=bool)
    counted = np.zeros((windows, channels), dtype=np.int64)
    for c in range(channels):
        snapshot = (0, 0, False)
        for w in range(windows):
            start = (0, 0, False) if w == 0 else snapshot
            lo = w * HOP
            first, snapshot = half(start, cond[lo:lo + HOP, c], valid[lo:lo + HOP, c],
                                   settings[w], c)
            second, _ = half(snapshot, cond[lo + HOP:lo + 2 * HOP, c],
                             valid[lo + HOP:lo + 2 * HOP, c], settings[w], c)
            masks[w, c] = first + second
            counted[w, c] = sum(second) + (sum(first) if w == 0 else 0)
    return masks, counted
