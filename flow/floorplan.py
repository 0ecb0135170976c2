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

ctx.createRectangularRegion('ring_band', *RING_BAND)
banded = 0
for name, cell in ctx.cells:
    if cell.type in ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW') and name.startswith(RING_UNITS):
        ctx.constrainCellToRegion(name, 'ring_band')
        banded += 1
if banded == 0:
    raise RuntimeError('no logic of the ring controller or reader found')
print('floorplan: %d ring cells kept in x %d to %d, y %d to %d' % ((banded,) + RING_BAND[0::2] + RING_BAND[1::2]))

# Every SDRAM output but the clock must launch from the register of its own I/O cell, and
# every data pin must also take its tristate from one that powers up released and capture
# read data in its input register. A pin tied to a constant (sdram_cs_n) needs none. nextpnr
# stops only on a marked register that it cannot pack, so a pin whose register stayed in the
# fabric is caught here.
SDRAM_OUTPUTS = 38
SDRAM_DATA_INPUTS = 16
CONSTANTS = ('$PACKER_GND_NET', '$PACKER_VCC_NET')


# the binding's iterators are not themselves iterable, so generator expressions cannot take them
def parameters(cell):
    found = {}
    for item in cell.params:
        found[str(item.first)] = str(item.second)
    return found


def port_net(cell, port):
    for item in cell.ports:
        if str(item.first) == port and item.second.net is not None:
            return item.second.net.name
    return None


def port_users(cell, port):
    found = []
    for item in cell.ports:
        if str(item.first) == port and item.second.net is not None:
            for user in item.second.net.users:
                found.append((str(user.cell.name), str(user.port)))
    return found


io_logic = {}
io_cells = {}
for name, cell in ctx.cells:
    if cell.type == 'IOLOGIC':
        io_logic[name] = parameters(cell)
        io_cells[name] = cell

outputs, constant, inputs, faults = 0, 0, 0, []
for name, cell in ctx.cells:
    if cell.type != 'TRELLIS_IO' or not name.startswith('sdram_') or name.startswith('sdram_clk'):
        continue
    outputs += 1
    pin = parameters(cell)
    if port_net(cell, 'I') in CONSTANTS:
        constant += 1
    elif pin.get('DATAMUX_OREG') != 'IOLDO':
        faults.append('%s has no output register' % name)
    if name.startswith('sdram_data['):
        logic = io_logic.get(name + '$IOL', {})
        if pin.get('TRIMUX_TSREG') != 'IOLTO' or logic.get('TSREG.REGSET') != 'SET':
            faults.append('%s has no tristate register that powers up released' % name)

        # the pad must reach nothing but the input register, or a fabric path is back
        inputs += 1
        if (logic.get('FF.INREGMODE') != 'FF' or port_users(cell, 'O') != [(name + '$IOL', 'PADDI')]
                or port_net(io_cells[name + '$IOL'], 'INFF') is None):
            faults.append('%s has no input register' % name)
if outputs != SDRAM_OUTPUTS or inputs != SDRAM_DATA_INPUTS or faults:
    raise RuntimeError('%d of %d SDRAM outputs and %d of %d data inputs found; %s'
                       % (outputs, SDRAM_OUTPUTS, inputs, SDRAM_DATA_INPUTS, '; '.join(faults) or 'none faulty'))
print('floorplan: %d SDRAM outputs launch from their I/O registers, %d tied to a constant, '
      '%d data inputs captured in theirs' % (outputs - constant, constant, inputs))
