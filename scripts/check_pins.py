#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PACKAGE = 'CABGA381'
VCCIO_OF_BANK = {0: '2.5', 1: '2.5', 2: '2.5', 7: '2.5', 3: '3.3', 6: '3.3', 8: '3.3'}
VCCIO_OF_STANDARD = {'LVCMOS25': '2.5', 'LVCMOS33': '3.3', 'LVDS': '2.5'}
DIFFERENTIAL_BANKS = {2, 3, 6, 7}
PAIR_SIDE = {'A': 'B', 'C': 'D'}
PLAN_COLUMNS = ['Port', 'Ball', 'Pair', 'Bank', 'VCCIO', 'Dir', 'IO type', 'Drive', 'Slew', 'Pull',
                'Termination', 'Site function']
BANK_COLUMNS = ['Bank', 'Side', 'VCCIO', 'Balls', 'Used', 'Signals']
CLOCK_COLUMNS = ['Port', 'Frequency (MHz)']
DIRECTIONS = {'in': 'input', 'out': 'output', 'inout': 'inout'}
LPF_ATTRIBUTES = {'IO_TYPE', 'DRIVE', 'SLEWRATE', 'PULLMODE', 'DIFFRESISTOR'}

# nextpnr writes DRIVE into the bitstream for LVCMOS33 only and drops it, with a
# warning at bitstream time, for every other standard
DRIVE_STANDARDS = {'LVCMOS33'}
DEFAULT_DRIVE = 'default'
ON_CHIP_TERMINATION = 'on-chip 100 ohm'
INPUT_TERMINATIONS = {'none', 'board'}

# tiles whose enums bound the lpf values, one per die edge
PIO_TILES = {'DRIVE': ['PIOT0', 'PICL1', 'PICR1', 'PICB0'], 'SLEWRATE': ['PIOT0', 'PICL1', 'PICR1', 'PICB0'],
             'PULLMODE': ['PIOT0', 'PICL1', 'PICR1', 'PICB0'], 'DIFFRESISTOR': ['PICL1', 'PICR1']}

# the bank plan, first match wins
BANK_RULES = [
    (r'clk_ref|rgmii_.*|mdc|mdio|phy_reset_n', {0, 1}),
    (r'adc_(dco|fco)_p\[[01]\]|adc_d_p\[[0-7]\]', {7}),
    (r'adc_(dco|fco)_p\[2\]|adc_d_p\[(8|9|10|11)\]', {2}),
    (r'adc_sclk|adc_sdio|adc_cs_n\[\d+\]', {2}),
    (r'sdram_clk', {3, 6}),
    (r'sdram_(dq|dqm)\[\d+\]', {3}),
    (r'sdram_.*', {6}),
    (r'zc\[\d+\]|reset_n|led\[\d+\]', {3}),
]

# clock pins and the site function each must have
FUNCTION_RULES = [
    (r'clk_ref', r'[UL][LR]C_GPLL\dT_IN'),
    (r'rgmii_rxc', r'PCLKT[01]_\d'),
    (r'adc_dco_p\[[01]\]', r'PCLKT7_\d'),
    (r'adc_dco_p\[2\]', r'PCLKT2_\d'),
]


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise CheckError('cannot read %s: %s' % (path, error.strerror))


def find_section(lines, title, path):
    for i in range(len(lines) - 1):
        if lines[i].strip() == title and re.fullmatch(r'-{3,}', lines[i + 1].strip()):
            return i + 2
    raise CheckError('%s: section "%s" not found' % (path, title))


def parse_simple_table(lines, start, path, columns, continued=False):
    border = re.compile(r'=+( +=+)*')
    i = start
    while i < len(lines) and not border.fullmatch(lines[i].strip()):
        if lines[i].strip().startswith(('---', '===')) and i > start:
            break
        i += 1
    if i >= len(lines) or not border.fullmatch(lines[i].rstrip()):
        raise CheckError('%s:%d: no table after the section title' % (path, start))
    spans = [m.span() for m in re.finditer(r'=+', lines[i])]

    def split(number):
        line = lines[number]
        for (_, end), (next_start, _) in zip(spans, spans[1:]):
            if line[end:next_start].strip():
                raise CheckError('%s:%d: text outside the table columns' % (path, number + 1))
        cells = []
        for k, (begin, end) in enumerate(spans):
            stop = spans[k + 1][0] if k + 1 < len(spans) else len(line)
            cells.append(line[begin:stop].strip())
        return cells

    header = split(i + 1)
    if header != columns:
        raise CheckError('%s:%d: table columns %s, expected %s' % (path, i + 2, header, columns))
    if not border.fullmatch(lines[i + 2].rstrip()):
        raise CheckError('%s:%d: expected the header border' % (path, i + 3))
    rows = []
    number = i + 3
    while True:
        if number >= len(lines):
            raise CheckError('%s: table starting at line %d has no closing border' % (path, i + 1))
        if border.fullmatch(lines[number].rstrip()):
            break
        cells = split(number)
        if continued and rows and cells[0] == '':
            previous = rows[-1][1]
            for k, cell in enumerate(cells):
                if cell:
                    previous[k] = (previous[k] + ' ' + cell).strip()
        elif any(cell == '' for cell in cells):
            raise CheckError('%s:%d: empty cell or continuation line in the table' % (path, number + 1))
        else:
            rows.append((number + 1, cells))
        number += 1
    if not rows:
        raise CheckError('%s:%d: table is empty' % (path, i + 1))
    return rows


def parse_options(text, where):
    options = {}
    for item in text.split():
        match = re.fullmatch(r'([A-Z_]+)=([A-Z0-9_.]+)', item)
        if match is None:
            raise CheckError('%s: cannot parse option "%s"' % (where, item))
        options[match.group(1)] = match.group(2)
    return options


def parse_volts(text, where):
    match = re.fullmatch(r'(\d\.\d) V', text)
    if match is None:
        raise CheckError('%s: cannot parse VCCIO "%s"' % (where, text))
    return match.group(1)


def read_plan(path):
    lines = read_text(path)

    banks = {}
    for number, cells in parse_simple_table(lines, find_section(lines, 'Banks', path), path, BANK_COLUMNS,
                                            continued=True):
        bank, _, vccio, balls, used, _ = cells
        where = '%s:%d' % (path, number)
        if not (bank.isdigit() and balls.isdigit() and used.isdigit()):
            raise CheckError('%s: cannot parse bank row %s' % (where, cells[:5]))
        if int(bank) in banks:
            raise CheckError('%s: bank %s listed twice' % (where, bank))
        banks[int(bank)] = {'vccio': parse_volts(vccio, where), 'balls': int(balls), 'used': int(used),
                            'where': where}

    plan = {}
    for number, cells in parse_simple_table(lines, find_section(lines, 'Pin table', path), path, PLAN_COLUMNS):
        port, ball, pair, bank, vccio, direction, standard, drive, slew, pull, termination, function = cells
        where = '%s:%d' % (path, number)
        if port in plan:
            raise CheckError('%s: port %s listed twice' % (where, port))
        if direction not in DIRECTIONS:
            raise CheckError('%s: unknown direction "%s"' % (where, direction))
        if not bank.isdigit():
            raise CheckError('%s: cannot parse bank "%s"' % (where, bank))
        plan[port] = {
            'ball': ball, 'pair': pair, 'bank': int(bank), 'vccio': parse_volts(vccio, where),
            'dir': direction, 'type': standard, 'drive': drive, 'slew': slew, 'pull': pull,
            'termination': termination, 'function': function, 'where': where,
        }

    clocks = {}
    for number, cells in parse_simple_table(lines, find_section(lines, 'Clock inputs', path), path, CLOCK_COLUMNS):
        try:
            clocks[cells[0]] = float(cells[1])
        except ValueError:
            raise CheckError('%s:%d: cannot parse frequency "%s"' % (path, number, cells[1]))
    return plan, banks, clocks


def read_lpf(path):
    locations, buffers, frequencies = {}, {}, {}
    for number, raw in enumerate(read_text(path), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        where = '%s:%d' % (path, number)
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([A-Z]+\d+)";', line)
        if match:
            if match.group(1) in locations:
                raise CheckError('%s: %s located twice' % (where, match.group(1)))
            locations[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: [A-Z_]+=[A-Z0-9_.]+)+);', line)
        if match:
            options = parse_options(match.group(2).strip(), where)
            if 'IO_TYPE' not in options:
                raise CheckError('%s: IOBUF without IO_TYPE' % where)
            if match.group(1) in buffers:
                raise CheckError('%s: %s buffered twice' % (where, match.group(1)))
            buffers[match.group(1)] = options
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([0-9.]+) MHZ;', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        raise CheckError('%s: cannot parse "%s"' % (where, raw.strip()))
    if not locations:
        raise CheckError('%s: no LOCATE constraints' % path)
    return locations, buffers, frequencies


def read_top(path):
    text = '\n'.join(read_text(path))
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    match = re.search(r'\bmodule\s+plc_top\s*\((.*?)\);', text, flags=re.S)
    if match is None:
        raise CheckError('%s: module plc_top header not found' % path)
    ports = {}
    for item in match.group(1).split(','):
        item = item.strip()
        if not item:
            continue
        declaration = re.fullmatch(r'(input|output|inout)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)', item)
        if declaration is None:
            raise CheckError('%s: cannot parse port declaration "%s"' % (path, ' '.join(item.split())))
        direction, high, low, name = declaration.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports['%s[%d]' % (name, bit)] = direction
    return ports


def read_iodb(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
        package = database['packages'][PACKAGE]
        metadata = {(m['row'], m['col'], m['pio']): m for m in database['pio_metadata']}
    except (OSError, ValueError, KeyError) as error:
        raise CheckError('cannot read the %s package from %s: %s' % (PACKAGE, path, error))
    sites = {}
    for ball, place in package.items():
        key = (place['row'], place['col'], place['pio'])
        if key not in metadata:
            raise CheckError('%s: ball %s has no pio metadata' % (path, ball))
        sites[ball] = {'key': key, 'bank': metadata[key]['bank'], 'function': metadata[key].get('function', '-')}
    return sites


def read_enums(iodb_path):
    # the device folder sits beside the family's tiledata folder
    tiledata = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(iodb_path))), 'tiledata')
    legal = {}
    for attribute, tiles in PIO_TILES.items():
        values = None
        for tile in tiles:
            path = os.path.join(tiledata, tile, 'bits.db')
            lines = read_text(path)
            found = set()
            for i, line in enumerate(lines):
                if re.fullmatch(r'\.config_enum PIO[A-D]\.%s(?: \S+)?' % attribute, line.strip()):
                    for option in lines[i + 1:]:
                        if not option.strip():
                            break
                        found.add(option.split()[0])
            if not found:
                raise CheckError('%s: no PIO %s enum' % (path, attribute))
            values = found if values is None else values & found
        legal[attribute] = values
    return legal


def listing(values):
    return ', '.join(sorted(values, key=lambda value: (not value.isdigit(), int(value) if value.isdigit() else value)))


def expected_attributes(entry):
    attributes = {'PULLMODE': entry['pull']}
    if entry['drive'].isdigit():
        attributes['DRIVE'] = entry['drive']
    if entry['slew'] != '-':
        attributes['SLEWRATE'] = entry['slew']
    if entry['termination'] == ON_CHIP_TERMINATION:
        attributes['DIFFRESISTOR'] = '100'
    return attributes


def check(plan, banks, clocks, lpf, top, sites, legal):
    locations, buffers, frequencies = lpf
    errors = []

    # plan against the lpf
    for name, title in ((locations, 'LOCATE'), (buffers, 'IOBUF')):
        for port in sorted(set(plan) - set(name)):
            errors.append('%s: %s has no %s in the lpf' % (plan[port]['where'], port, title))
        for port in sorted(set(name) - set(plan)):
            errors.append('lpf: %s constrains %s, which is not in the pin plan' % (title, port))
    for port, entry in sorted(plan.items()):
        where = entry['where']
        if port in locations and locations[port] != entry['ball']:
            errors.append('%s: %s is on %s in the plan and on %s in the lpf'
                          % (where, port, entry['ball'], locations[port]))
        if port not in buffers:
            continue
        options = dict(buffers[port])
        standard = options.pop('IO_TYPE')
        if standard != entry['type']:
            errors.append('%s: %s is %s in the plan and %s in the lpf' % (where, port, entry['type'], standard))
        for attribute in sorted(set(options) - LPF_ATTRIBUTES):
            errors.append('lpf: IOBUF %s sets %s, which the pin plan has no column for' % (port, attribute))
        expected = expected_attributes(entry)
        for attribute in sorted((set(options) | set(expected)) & LPF_ATTRIBUTES - {'IO_TYPE'}):
            planned, constrained = expected.get(attribute, 'unset'), options.get(attribute, 'unset')
            if planned != constrained:
                errors.append('%s: %s %s is %s in the plan and %s in the lpf'
                              % (where, port, attribute, planned, constrained))
        for attribute, value in sorted(options.items()):
            if attribute in legal and value not in legal[attribute]:
                errors.append('lpf: IOBUF %s %s=%s is not one of %s in the device database'
                              % (port, attribute, value, listing(legal[attribute])))

    # clocks
    if clocks != frequencies:
        errors.append('clock inputs %s in the plan and FREQUENCY %s in the lpf' % (clocks, frequencies))
    for port in clocks:
        if port not in plan:
            errors.append('clock input %s is not in the pin table' % port)

    # plan against the top level
    for port in sorted(set(plan) - set(top)):
        errors.append('%s: %s is not a port of plc_top' % (plan[port]['where'], port))
    for port in sorted(set(top) - set(plan)):
        errors.append('plc_top port %s is not in the pin plan' % port)
    for port in sorted(set(plan) & set(top)):
        if DIRECTIONS[plan[port]['dir']] != top[port]:
            errors.append('%s: %s is %s in the plan and %s in plc_top'
                          % (plan[port]['where'], port, plan[port]['dir'], top[port]))

    # bank table against the board and the device database
    balls_of_bank, used_of_bank = {}, {}
    for site in sites.values():
        balls_of_bank[site['bank']] = balls_of_bank.get(site['bank'], 0) + 1
    for port, entry in plan.items():
        count = 2 if entry['pair'] != '-' else 1
        used_of_bank[entry['bank']] = used_of_bank.get(entry['bank'], 0) + count
    for bank in sorted(set(banks) | set(VCCIO_OF_BANK)):
        if bank not in banks:
            errors.append('bank table: bank %d is missing' % bank)
            continue
        row = banks[bank]
        if bank not in VCCIO_OF_BANK:
            errors.append('%s: bank %d is not a bank of the board' % (row['where'], bank))
        elif row['vccio'] != VCCIO_OF_BANK[bank]:
            errors.append('%s: bank %d is at %s V on the board, not %s V'
                          % (row['where'], bank, VCCIO_OF_BANK[bank], row['vccio']))
        if row['balls'] != balls_of_bank.get(bank, 0):
            errors.append('%s: bank %d has %d balls in %s, not %d'
                          % (row['where'], bank, balls_of_bank.get(bank, 0), PACKAGE, row['balls']))
        if row['used'] != used_of_bank.get(bank, 0):
            errors.append('%s: bank %d uses %d balls in the pin table, not %d'
                          % (row['where'], bank, used_of_bank.get(bank, 0), row['used']))

    # plan against the device database
    used = {}
    for port, entry in sorted(plan.items()):
        where = entry['where']
        balls = [entry['ball']] + ([entry['pair']] if entry['pair'] != '-' else [])
        for ball in balls:
            if ball in used:
                errors.append('%s: ball %s is used by %s and %s' % (where, ball, used[ball], port))
            used[ball] = port
            if ball not in sites:
                errors.append('%s: ball %s of %s does not exist in %s' % (where, ball, port, PACKAGE))
        if entry['ball'] not in sites:
            continue
        site = sites[entry['ball']]
        if site['bank'] != entry['bank']:
            errors.append('%s: %s is in bank %d, not %d' % (where, entry['ball'], site['bank'], entry['bank']))
        if site['function'] != entry['function']:
            errors.append('%s: %s has site function %s, not %s'
                          % (where, entry['ball'], site['function'], entry['function']))
        for pattern, allowed in BANK_RULES:
            if re.fullmatch(pattern, port):
                if site['bank'] not in allowed:
                    errors.append('%s: %s must be in bank %s' % (where, port, ' or '.join(map(str, sorted(allowed)))))
                break
        else:
            errors.append('%s: %s matches no bank rule' % (where, port))
        for pattern, function in FUNCTION_RULES:
            if re.fullmatch(pattern, port) and not re.fullmatch(function, site['function']):
                errors.append('%s: %s needs a %s site, %s is %s' % (where, port, function, entry['ball'], site['function']))

        # bank voltage and standard
        vccio = VCCIO_OF_BANK.get(site['bank'])
        if vccio is None:
            errors.append('%s: %s is in bank %d, which is not a bank of the board' % (where, port, site['bank']))
        elif entry['vccio'] != vccio:
            errors.append('%s: %s is listed at %s V, bank %d is at %s V' % (where, port, entry['vccio'], site['bank'], vccio))
        if entry['type'] not in VCCIO_OF_STANDARD:
            errors.append('%s: %s has unknown I/O standard %s' % (where, port, entry['type']))
        elif vccio is not None and VCCIO_OF_STANDARD[entry['type']] != vccio:
            errors.append('%s: %s is %s, which needs VCCIO %s V, and bank %d is at %s V'
                          % (where, port, entry['type'], VCCIO_OF_STANDARD[entry['type']], site['bank'], vccio))

        # differential pairs
        row, col, pio = site['key']
        if entry['type'] == 'LVDS':
            if entry['dir'] != 'in':
                errors.append('%s: LVDS %s must be an input' % (where, port))
            if entry['termination'] != ON_CHIP_TERMINATION:
                errors.append('%s: LVDS %s needs the %s termination' % (where, port, ON_CHIP_TERMINATION))
            if entry['pull'] != 'NONE':
                errors.append('%s: LVDS %s must have no pull' % (where, port))
            if site['bank'] not in DIFFERENTIAL_BANKS:
                errors.append('%s: %s is a differential input outside banks 2, 3, 6 and 7' % (where, port))
            if pio not in PAIR_SIDE:
                errors.append('%s: %s is pio %s, a true pair starts on A or C' % (where, entry['ball'], pio))
            elif entry['pair'] not in sites or sites[entry['pair']]['key'] != (row, col, PAIR_SIDE[pio]):
                errors.append('%s: %s and %s are not one pio pair' % (where, entry['ball'], entry['pair']))
        else:
            if entry['pair'] != '-':
                errors.append('%s: single-ended %s lists a pair ball' % (where, port))
            if entry['termination'] == ON_CHIP_TERMINATION:
                errors.append('%s: single-ended %s cannot have the on-chip differential termination' % (where, port))

        # drive, slew, pull and termination
        if entry['pull'] not in legal['PULLMODE']:
            errors.append('%s: %s pull %s is not one of %s' % (where, port, entry['pull'], listing(legal['PULLMODE'])))
        if entry['dir'] == 'in':
            if entry['drive'] != '-' or entry['slew'] != '-':
                errors.append('%s: input %s lists a drive or slew rate' % (where, port))
            if entry['type'] != 'LVDS' and entry['termination'] not in INPUT_TERMINATIONS:
                errors.append('%s: input %s termination must be one of %s' % (where, port, listing(INPUT_TERMINATIONS)))
        else:
            if entry['slew'] not in legal['SLEWRATE']:
                errors.append('%s: output %s has no slew rate' % (where, port))
            if entry['type'] in DRIVE_STANDARDS:
                if entry['drive'] not in legal['DRIVE']:
                    errors.append('%s: output %s has no drive (%s mA)' % (where, port, listing(legal['DRIVE'])))
            elif entry['drive'] != DEFAULT_DRIVE:
                errors.append('%s: %s output %s must list the %s drive, nextpnr cannot set another'
                              % (where, entry['type'], port, DEFAULT_DRIVE))
            allowed = {'-'} if entry['dir'] == 'out' else INPUT_TERMINATIONS
            if entry['termination'] not in allowed:
                errors.append('%s: %s %s termination must be one of %s' % (where, entry['dir'], port, listing(allowed)))
    return errors, len(used)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--plan', required=True)
    parser.add_argument('--lpf', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--iodb', required=True)
    args = parser.parse_args()
    try:
        plan, banks, clocks = read_plan(args.plan)
        errors, balls = check(plan, banks, clocks, read_lpf(args.lpf), read_top(args.top), read_iodb(args.iodb),
                              read_enums(args.iodb))
    except CheckError as error:
        print('error: %s' % error)
        return 1
    for error in errors:
        print('error: %s' % error)
    if errors:
        print('pin check failed with %d errors' % len(errors))
        return 1
    print('pin check passed: %d ports on %d balls' % (len(plan), balls))
    return 0


if __name__ == '__main__':
    sys.exit(main())
