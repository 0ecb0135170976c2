#!/usr/bin/env python3
import json
import os
import re
import sys

CROSSING = re.compile(r'Info: Max delay (?:posedge )?(\S+)\s+-> (?:posedge )?(\S+)\s*: ([0-9.]+) ns')


def crossing_faults(log, fmax):
    # the last block of max delay lines belongs to the routed design
    blocks, previous = [], False
    for line in log.splitlines():
        match = CROSSING.match(line)
        if match and not previous:
            blocks.append([])
        if match:
            blocks[-1].append(match.groups())
        previous = match is not None or (previous and 'Max delay' in line)
    faults = []
    for source, sink, delay in (blocks[-1] if blocks else []):
        # a pin path is shown as <async> and is bounded by its one clock
        clocks = [clock for clock in (source, sink) if clock != '<async>']
        if not clocks or any(clock not in fmax for clock in clocks):
            faults.append('%s -> %s has no known clock constraint' % (source, sink))
            continue
        limit = 1000.0 / max(fmax[clock]['constraint'] for clock in clocks)
        if float(delay) >= limit:
            faults.append('%s -> %s takes %s ns of %.2f ns' % (source, sink, delay, limit))
    return faults


def judge(flow_dir, seed):
    report_path = os.path.join(flow_dir, 'pnr_seed%s.json' % seed)
    log_path = os.path.join(flow_dir, 'pnr_seed%s.log' % seed)
    try:
        with open(report_path) as handle:
            fmax = json.load(handle)['fmax']
        with open(log_path) as handle:
            log = handle.read()
    except (OSError, ValueError, KeyError) as error:
        return False, {}, 'no usable report or log (%s)' % error
    if 'Program finished normally' not in log:
        return False, fmax, 'nextpnr did not finish'
    if 'Hold/min time violation' in log:
        return False, fmax, 'hold violations'
    failing = [clock for clock, entry in fmax.items() if entry['achieved'] < entry['constraint']]
    if failing:
        return False, fmax, 'setup fails on ' + ', '.join(failing)
    faults = crossing_faults(log, fmax)
    if faults:
        return False, fmax, 'crossing delay: ' + '; '.join(faults)
    return True, fmax, 'met'


def main():
    flow_dir, committed, others = sys.argv[1], sys.argv[2], sys.argv[3:]
    results = {}
    for seed in [committed] + others:
        results[seed] = judge(flow_dir, seed)
        passed, fmax, note = results[seed]
        print('seed %s: %s' % (seed, note))
        for clock in sorted(fmax):
            entry = fmax[clock]
            print('    %-48s %8.2f MHz of %8.2f MHz' % (clock, entry['achieved'], entry['constraint']))
    if not results[committed][0]:
        print('committed seed %s fails' % committed)
        return 1
    if others and not any(results[seed][0] for seed in others):
        print('no other seed passes')
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
