#!/usr/bin/env python3
import json
import os
import re
import sys

DATA_PINS = 16
PERIOD_NS = 1000.0 / 133.33
FLOORPLAN = re.compile(r'floorplan: (\d+) SDRAM outputs launch from their I/O registers, '
                       r'(\d+) tied to a constant, (\d+) data inputs captured in theirs')
INPUT_REGISTER = re.compile(r'^sdram_data\[(\d+)\]\S*\$IOL$')


def delays(endpoint):
    # one figure, or the minimum and maximum of a corner pair
    value = endpoint['delay']
    return [float(v) for v in value] if isinstance(value, list) else [float(value)]


def seed_report(flow_dir, seed):
    # the pre-place script prints to the console, which pnr-seeds keeps per seed
    with open(os.path.join(flow_dir, 'make-seed%s.log' % seed)) as handle:
        found = FLOORPLAN.findall(handle.read())
    if not found:
        raise ValueError('seed %s: no floorplan line on the SDRAM I/O registers' % seed)
    outputs, constant, inputs = (int(v) for v in found[-1])

    with open(os.path.join(flow_dir, 'pnr_seed%s.json' % seed)) as handle:
        nets = json.load(handle).get('detailed_net_timings')
    if not nets:
        raise ValueError('seed %s: the report has no detailed net timing' % seed)

    # each input register's output net, from the I/O cell into the fabric
    paths = {}
    for net in nets:
        match = INPUT_REGISTER.match(net.get('driver', ''))
        if not match or net.get('port') != 'INFF':
            continue
        for endpoint in net['endpoints']:
            paths.setdefault(int(match.group(1)), []).append(
                (max(delays(endpoint)), min(delays(endpoint)), endpoint['cell']))
    if sorted(paths) != list(range(DATA_PINS)):
        raise ValueError('seed %s: input register paths found for %d of %d data pins'
                         % (seed, len(paths), DATA_PINS))
    longest = max(max(p) for p in paths.values())
    shortest = min(min(p, key=lambda item: item[1]) for p in paths.values())
    return outputs, constant, inputs, longest, shortest


def main():
    flow_dir, seeds = sys.argv[1], sys.argv[2:]
    status = 0
    print('| Seed | Outputs in I/O registers | Tied | Inputs in I/O registers | Input register to fabric, ns | Bound, ns |')
    print('|---|---|---|---|---|---|')
    for seed in seeds:
        try:
            outputs, constant, inputs, longest, shortest = seed_report(flow_dir, seed)
        except (OSError, ValueError, KeyError) as error:
            print('sdram-io: %s' % error)
            status = 1
            continue
        print('| %s | %d | %d | %d | %.2f to %.2f | %.2f |'
              % (seed, outputs, constant, inputs, shortest[1], longest[0], PERIOD_NS))
        if longest[0] >= PERIOD_NS:
            print('sdram-io: seed %s: %s takes %.2f ns' % (seed, longest[2], longest[0]))
            status = 1
    return status


if __name__ == '__main__':
    sys.exit(main())
