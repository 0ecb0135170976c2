import numpy as np

from . import consts as C

FIELDS = ("blank_enable", "blank_k", "blank_t_min", "blank_hold", "blank_budget")
WIDTHS = {"blank_enable": 12, "blank_k": 2, "blank_t_min": 12, "blank_hold": 6,
          "blank_budget": 10}
FULL_SCALE = 4095
NEVER = -(1 << 30)

# The mean is kept in half steps of the magnitude. Each magnitude stands for the middle of
# its step of 8 LSB, so the sum gains 256 per hop before rounding, and 128 more rounds the
# half-step mean to nearest. Both come free in the accumulator's start value.
MEAN_OFFSET = 384
MEAN_SHIFT = 8


class Settings(tuple):
    __slots__ = ()

    def __new__(cls, values):
        for name, value in zip(FIELDS, values):
            if not 0 <= int(value) < 1 << WIDTHS[name]:
                raise ValueError("%s = %d does not fit %d bits" % (name, value, WIDTHS[name]))
        return super().__new__(cls, (int(v) for v in values))

    enable = property(lambda self: self[0])
    k = property(lambda self: self[1])
    t_min = property(lambda self: self[2])
    hold = property(lambda self: self[3])
    budget = property(lambda self: self[4])

    def changed(self, fields):
        values = list(self)
        for name, value in fields.items():
            if name not in FIELDS:
                raise KeyError("%s is not a blanker setting" % name)
            values[FIELDS.index(name)] = value
        return Settings(values)


def settings_of(regs):
    return Settings([getattr(regs, name) for name in FIELDS])


# blank_writes is [(window index, {field: value}), ...], each applying from its window on
class Schedule:
    def __init__(self, regs, blank_writes=None):
        self.base = settings_of(regs)
        self.writes = sorted(blank_writes or [], key=lambda w: w[0])
        for _, fields in self.writes:
            self.base.changed(fields)

    def at(self, window):
        current = self.base
        for start, fields in self.writes:
            if start > window:
                break
            current = current.changed(fields)
        return current


def magnitude(y):
    y = np.asarray(y, dtype=np.int64)
    return ((y ^ (y >> 15)) >> 3) & FULL_SCALE


def blank_hop(a, valid, threshold, hold_in, hold, budget, enabled):
    # a, valid: (channels, 512), threshold, hold_in, enabled: (channels,)
    channels, length = a.shape
    over = valid & (a > threshold[:, None])
    index = np.cumsum(valid, axis=1) - 1
    count = index[:, -1] + 1

    # hold counted in valid samples after the last over
    marks = np.where(over, index, NEVER)
    last = np.maximum.accumulate(marks, axis=1)
    before = np.empty_like(last)
    before[:, 0] = NEVER
    before[:, 1:] = last[:, :-1]
    held = index - before <= hold

    # a carried-in hold runs until the first over restarts it
    any_over = over.any(axis=1)
    first = np.where(any_over, index[np.arange(channels), np.argmax(over, axis=1)], length)
    carried = (index < hold_in[:, None]) & (index <= first[:, None])
    want = valid & (over | held | carried)

    # budget, the first B wanted samples
    want &= enabled[:, None]
    blanked = want & (np.cumsum(want, axis=1) <= budget)

    hold_out = np.where(any_over, np.maximum(0, hold - (count - 1 - last[:, -1])),
                        np.maximum(0, hold_in - count))
    clipped = np.where(valid, np.minimum(a, threshold[:, None]), 0).sum(axis=1)
    return blanked, hold_out, clipped, valid.all(axis=1)


class Blanker:
    # exact is the fixed-point rule, otherwise the floating-point reference's
    def __init__(self, channels, exact=True):
        self.channels = channels
        self.exact = exact
        self.enabled_bits = np.arange(channels) % C.CHANNELS
        self.reset()

    def reset(self):
        self.mean = np.zeros(self.channels, dtype=np.int64 if self.exact else np.float64)
        self.hold = np.zeros(self.channels, dtype=np.int64)
        self.armed = np.zeros(self.channels, dtype=bool)
        self.cache = None

    def magnitudes(self, y):
        return magnitude(y) if self.exact else np.abs(np.asarray(y, dtype=np.float64))

    def threshold(self, mean, armed, s):
        if self.exact:
            t = np.minimum(FULL_SCALE, np.maximum(mean << s.k, s.t_min))
            return np.where(armed, t, FULL_SCALE)
        return np.where(armed, np.maximum(2.0 ** (s.k + 1) * mean, 8.0 * s.t_min), np.inf)

    def hop(self, a, valid, state, s):
        mean, hold_in, armed = state
        enabled = (s.enable >> self.enabled_bits) & 1 == 1
        t = self.threshold(mean, armed, s)
        blanked, hold_out, clipped, full = blank_hop(a, valid, t, hold_in, s.hold, s.budget,
                                                     enabled)
        average = (clipped + MEAN_OFFSET) >> MEAN_SHIFT if self.exact else clipped / C.HOP
        after = (np.where(full, average, mean), hold_out, armed | full)
        return blanked, after

    # one window of every channel, from the snapshot or from the reset state
    def window(self, index, y, valid, s, restart):
        if restart:
            self.reset()
        a = self.magnitudes(y)
        valid = np.asarray(valid, dtype=bool)
        state = (self.mean, self.hold, self.armed)
        if self.cache is not None and self.cache[0] == (index, s):
            first, after = self.cache[1]
        else:
            first, after = self.hop(a[:, :C.HOP], valid[:, :C.HOP], state, s)
        self.mean, self.hold, self.armed = after
        second, later = self.hop(a[:, C.HOP:], valid[:, C.HOP:], after, s)
        self.cache = ((index + 1, s), (second, later))
        blanked = np.concatenate([first, second], axis=1)
        counted = second.sum(axis=1)
        if restart:
            counted = counted + first.sum(axis=1)
        return blanked, counted
