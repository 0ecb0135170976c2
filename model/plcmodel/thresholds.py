import argparse
import json
import time

import numpy as np

from . import consts as C
from .events import Registers
from .floatref import FloatModel


def peak_metrics(channels, hops, warmup, seed):
    rng = np.random.default_rng(seed)
    regs = Registers(hold_hops=0, thresh=[np.inf] * C.MODES)
    model = FloatModel(regs, channels=channels, arbiter=False)
    valid = np.ones((channels, C.N), dtype=bool)
    stream = rng.standard_normal((channels, C.N)) * 400.0
    out = []
    for window in range(hops):
        dets = model.hop_window(window, stream, valid)
        if window >= warmup:
            out.append(np.array([d.metric for d in dets]).reshape(channels, C.MODES))
        stream = np.concatenate([stream[:, C.HOP:],
                                 rng.standard_normal((channels, C.HOP)) * 400.0], axis=1)
    return np.concatenate(out, axis=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--channels", type=int, default=2000)
    parser.add_argument("--hops", type=int, default=600)
    parser.add_argument("--warmup", type=int, default=72)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pfa", type=float, default=1e-4)
    parser.add_argument("--out")
    args = parser.parse_args()
    begin = time.time()
    metrics = peak_metrics(args.channels, args.hops, args.warmup, args.seed)
    result = {"windows": int(metrics.shape[0]), "pfa": args.pfa, "modes": []}
    for m in range(C.MODES):
        column = metrics[:, m]
        level = float(np.quantile(column, 1 - args.pfa))
        result["modes"].append({"mode": m, "mean": float(column.mean()),
                                "threshold": int(np.ceil(level)),
                                "pfa_at_table": float(np.mean(column >= C.THRESH[m]))})
    result["seconds"] = round(time.time() - begin, 1)
    text = json.dumps(result, indent=1)
    print(text)
    if args.out:
        with open(args.out, "w") as f:
            f.write(text + "\n")


if __name__ == "__main__":
    main()
