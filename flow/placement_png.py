#!/usr/bin/env python3
import argparse
import json
import re
import struct
import sys
import zlib

import numpy as np

SCALE = 5

FIXED_COLOURS = {
    'io': (60, 200, 60),
    'clock': (250, 230, 40),
    'ram': (40, 90, 250),
    'multiplier': (240, 40, 40),
}

UNIT_COLOURS = [
    (230, 159, 0), (86, 180, 233), (0, 158, 115), (204, 121, 167),
    (213, 94, 0), (0, 114, 178), (170, 170, 170), (150, 100, 60),
    (120, 200, 200), (200, 200, 120), (160, 120, 220), (255, 150, 150),
    (255, 255, 255), (120, 60, 160), (60, 120, 60), (200, 60, 120),
    (100, 100, 255), (255, 200, 150), (60, 160, 160), (160, 160, 40),
]

# arrays of more instances than this share one colour
MAX_DISTINCT_INSTANCES = 4

KIND_OF_TYPE = {
    'TRELLIS_IO': 'io', 'IOLOGIC': 'io', 'SIOLOGIC': 'io',
    'EHXPLLL': 'clock', 'DCCA': 'clock', 'DCSC': 'clock', 'CLKDIVF': 'clock',
    'DP16KD': 'ram', 'MULT18X18D': 'multiplier', 'ALU54B': 'multiplier',
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b''.join(b'\x00' + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    header = struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)
    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', header))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def unit_of(name):
    parts = name.split('.')
    if len(parts) > 2 and parts[0] == 'core':
        return parts[1]
    return parts[0] if len(parts) > 1 else 'top'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('routed_json')
    parser.add_argument('png')
    args = parser.parse_args()

    with open(args.routed_json) as handle:
        design = json.load(handle)
    modules = list(design.get('modules', {}).values())
    if len(modules) != 1:
        sys.exit('error: expected exactly one module in %s' % args.routed_json)
    cells = modules[0].get('cells', {})

    # cells by tile
    placed = []
    bel_pattern = re.compile(r'^X(\d+)/Y(\d+)/')
    for name, cell in cells.items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL')
        if bel is None:
            sys.exit('error: cell %s has no placement' % name)
        match = bel_pattern.match(bel)
        if match is None:
            sys.exit('error: cannot parse bel %s of cell %s' % (bel, name))
        kind = KIND_OF_TYPE.get(cell['type'], 'logic')
        placed.append((int(match.group(1)), int(match.group(2)), kind, unit_of(name)))
    if not placed:
        sys.exit('error: no placed cells in %s' % args.routed_json)

    members = {}
    for _, _, _, unit in placed:
        base = re.sub(r'\[\d+\]$', '', unit)
        members.setdefault(base, set()).add(unit)
    merged = {unit: base for base, group in members.items() if len(group) > MAX_DISTINCT_INSTANCES for unit in group}
    placed = [(x, y, kind, merged.get(unit, unit)) for x, y, kind, unit in placed]

    units = sorted({unit for _, _, kind, unit in placed if kind == 'logic'})
    colour_of_unit = {unit: UNIT_COLOURS[i % len(UNIT_COLOURS)] for i, unit in enumerate(units)}

    width = max(x for x, _, _, _ in placed) + 1
    height = max(y for _, y, _, _ in placed) + 1
    votes = {}
    for x, y, kind, unit in placed:
        key = kind if kind != 'logic' else 'unit:' + unit
        tile = votes.setdefault((x, y), {})
        tile[key] = tile.get(key, 0) + 1

    # one block of pixels per tile, in the colour of its most common content
    image = np.full((height * SCALE, width * SCALE, 3), 24, dtype=np.uint8)
    for (x, y), tile in votes.items():
        key = max(sorted(tile), key=lambda k: tile[k])
        colour = colour_of_unit[key[5:]] if key.startswith('unit:') else FIXED_COLOURS[key]
        image[y * SCALE:(y + 1) * SCALE - 1, x * SCALE:(x + 1) * SCALE - 1] = colour
    write_png(args.png, image)

    legend = args.png.rsplit('.', 1)[0] + '.txt'
    counts = {}
    for _, _, kind, unit in placed:
        key = unit if kind == 'logic' else kind
        counts[key] = counts.get(key, 0) + 1
    with open(legend, 'w') as out:
        for key in sorted(counts):
            colour = colour_of_unit.get(key, FIXED_COLOURS.get(key))
            out.write('%-24s #%02x%02x%02x %7d cells\n' % (key, colour[0], colour[1], colour[2], counts[key]))


if __name__ == '__main__':
    main()
