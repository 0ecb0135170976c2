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

# The capture FIFO's write side sits in the reader's clk_sdram loop of full flag, write
# and discard, so its block RAMs are placed in the bottom row beside the SDRAM data bank,
# where the reader gathers. Its read side crosses to clk_tx through registers.
ebr_sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == 'DP16KD':
        loc = ctx.getBelLocation(bel)
        ebr_sites.append((loc.y, loc.x, bel))
bottom = max(y for y, _, _ in ebr_sites)
right = max(x for _, x, _ in ebr_sites)
row = sorted((abs(x - 0.75 * right), bel) for y, x, bel in ebr_sites if y == bottom)
capture = {}
for item in ctx.cells:
    if item.second.type == 'DP16KD' and item.first.startswith('core.ring.capture_fifo.'):
        capture[item.first] = item.second
if not capture:
    raise RuntimeError('no block RAM of the capture FIFO found')
for name, (_, bel) in zip(sorted(capture, key=natural), row):
    capture[name].setAttr('BEL', bel)
print('floorplan: %d capture FIFO block RAMs placed in row %d' % (len(capture), bottom))

# The controller and the capture reader are kept in a band along the bottom of the die,
# between the command pins of bank 6 and the data pins of bank 3. Left free, the placer put
# parts of the reader up to 30 rows above the rest, and its enables then crossed the die.
RING_BAND = (18, 70, 112, 94)
RING_UNITS = ('core.ring.controller.', 'core.ring.reader.')

# Synthesis merges the sixteen data enable flops into one, which drives every data pad of
# bank 3 through an inverter. In the band it sat near the command pins, 100 columns from the
# pads, and the pin path took 7.6 to 8.5 ns of 7.5, so the flop and its inverter are kept by
# the data pads, half way between the highest and the lowest.
DATA_ENABLE = (114, 66, 125, 82)
DATA_ENABLE_CELLS = 'core.ring.controller.sdram_dq_oe'

ctx.createRectangularRegion('ring_band', *RING_BAND)
ctx.createRectangularRegion('data_enable', *DATA_ENABLE)
banded, enables = 0, 0
for name, cell in ctx.cells:
    if cell.type not in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW'):
        continue
    if name.startswith(DATA_ENABLE_CELLS):
        ctx.constrainCellToRegion(name, 'data_enable')
        enables += 1
    elif name.startswith(RING_UNITS):
        ctx.constrainCellToRegion(name, 'ring_band')
        banded += 1
if banded == 0 or enables == 0:
    raise RuntimeError('no logic of the ring controller, reader or data enable found')
print('floorplan: %d ring cells kept in x %d to %d, y %d to %d' % ((banded,) + RING_BAND[0::2] + RING_BAND[1::2]))
print('floorplan: %d data enable cells kept in x %d to %d, y %d to %d' % ((enables,) + DATA_ENABLE[0::2] + DATA_ENABLE[1::2]))
