# nextpnr --pre-place script: every multiplier of a unit gets a bel in that unit's
# stretch of a multiplier row, and the placer then gathers the unit's logic around it
import re

# row (0 is the top one), first and last site in the row, by hierarchy prefix
STRETCHES = [
    ('core.transform.', 0, 14, 29),
    ('core.noise.', 0, 30, 36),
    ('core.scheduler.', 0, 37, 37),
    ('core.mode[0].', 1, 0, 21),
    ('core.mode[1].', 1, 30, 51),
    ('core.mode[2].', 2, 0, 21),
    ('core.mode[3].', 2, 30, 51),
]

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == 'MULT18X18D':
        loc = ctx.getBelLocation(bel)
        rows.setdefault(loc.y, []).append((loc.x, loc.z, bel))
rows = [sorted(rows[y]) for y in sorted(rows)]

multipliers = {}
for item in ctx.cells:
    if item.second.type == 'MULT18X18D':
        multipliers[item.first] = item.second


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)]


placed = 0
for prefix, row, first, last in STRETCHES:
    cells = sorted((name for name in multipliers if name.startswith(prefix)), key=natural)
    sites = rows[row][first:last + 1]
    if len(cells) > len(sites):
        raise RuntimeError('%d multipliers of %s do not fit in %d sites' % (len(cells), prefix, len(sites)))
    for name, (_, _, bel) in zip(cells, sites):
        multipliers[name].setAttr('BEL', bel)
        placed += 1

if placed != len(multipliers):
    raise RuntimeError('%d of %d multipliers have no stretch' % (len(multipliers) - placed, len(multipliers)))
print('floorplan: %d multipliers placed in %d rows' % (placed, len(rows)))
