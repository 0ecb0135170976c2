import os

import numpy as np

from . import consts as C
from .events import payload


def _hex(values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    return ["%0*x" % (digits, int(v) & mask) for v in values]


def _packed(rows, bits):
    out = []
    for row in rows:
        word = 0
        for c, v in enumerate(row):
            word |= (int(v) & ((1 << bits) - 1)) << (bits * c)
        out.append(word)
    return out


class Trace:

    def __init__(self, directory):
        self.directory = directory
        os.makedirs(directory, exist_ok=True)
        self.files = {name: open(os.path.join(directory, name + ".txt"), "w")
                      for name in ("tick", "cond", "win", "fft", "y", "norm", "det", "report",
                                   "blank", "blank_settings")}

    def close(self):
        for f in self.files.values():
            f.close()

    def _lines(self, name, columns):
        rows = zip(*columns)
        self.files[name].write("".join(" ".join(r) + "\n" for r in rows))

    def ticks(self, samples, valid, adc_live):
        count = np.arange(samples.shape[0])
        self._lines("tick", [_hex(count, 48), _hex(_packed(samples, 16), 192),
                             _hex(_packed(valid.astype(int), 1), 12), _hex(adc_live, 3)])

    def cond(self, cond, valid):
        count = np.arange(cond.shape[0])
        self._lines("cond", [_hex(count, 48), _hex(_packed(cond, 16), 192),
                             _hex(_packed(valid.astype(int), 1), 12)])

    def window(self, window, xw, inv_first, inv_end, xre, xim, yre, yim, norms, dets):
        start = window * C.HOP
        first = ["1"] + ["0"] * (C.N - 1)
        for c in range(C.CHANNELS):
            head = ["%x" % c, "%012x" % start, "%03x" % inv_first[c], "%03x" % inv_end[c]]
            columns = [first] + [[h] * C.N for h in head] + [_hex(xw[c], 16)]
            self._lines("win", columns)
            self._lines("fft", [first, _hex(xre[c], 18), _hex(xim[c], 18)])
            self._lines("y", [first, _hex(yre[c], 18), _hex(yim[c], 18)])
            self._lines("norm", [[" ".join(_hex(norms[c], 48))]])
        for det in dets:
            fields = [det.mode, int(det.hit), det.channel]
            line = " ".join(_hex(fields, 4) + _hex([det.start], 48) + _hex([det.lag], 10) +
                            _hex([det.frac], 6) + _hex([det.metric], 32))
            self.files["det"].write(line + "\n")

    def blank(self, window, settings, counted, blanked):
        start = window * C.HOP
        fields = zip(settings, (12, 2, 12, 6, 10))
        line = " ".join(["%010x" % window] + [_hex([v], bits)[0] for v, bits in fields])
        self.files["blank_settings"].write(line + "\n")

        # position 1023 in the most significant bit
        nibbles = blanked[:, ::-1].reshape(blanked.shape[0], -1, 4).astype(np.int64)
        nibbles = nibbles @ np.array([8, 4, 2, 1])
        digits = np.array(list("0123456789abcdef"))[nibbles]
        for c in range(blanked.shape[0]):
            self.files["blank"].write("%x %012x %03x %s\n" % (c, start, int(counted[c]),
                                                               "".join(digits[c])))

    def report(self, report):
        self.files["report"].write(" ".join("%02x" % b for b in payload(report)) + "\n")
