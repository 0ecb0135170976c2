import os

from . import cases
from .bitexact import BitExactModel
from .floatref import FloatModel
from .vectors import Trace


def run_case(case, vectors=None, floating=False):
    if floating and case.get("settings_writes"):
        raise ValueError("%s: the floating-point reference takes no settings writes" %
                         case.get("name", "case"))
    samples, valid, adc_live, regs, stamps = cases.build(case)
    trace = Trace(vectors) if vectors else None
    writes = cases.blank_writes(case)
    model = BitExactModel(regs, stamps, trace, blank_writes=writes,
                          settings_writes=cases.settings_writes(case))
    try:
        model.detections = model.run(samples, valid, adc_live)
    finally:
        if trace is not None:
            trace.close()
    reference = None
    if floating:
        reference = FloatModel(regs, stamps, blank_writes=writes)
        reference.detections = reference.run(samples, valid, adc_live)
    return model, reference


def main():
    import argparse
    import time

    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in args.cases:
        case = cases.load(path)
        begin = time.time()
        model, _ = run_case(case, os.path.join(args.out, case["name"]))
        print("%-24s %3d hops %2d reports %5.1f s" % (
            case["name"], case["hops"], len(model.arbiter.reports), time.time() - begin))


if __name__ == "__main__":
    main()
