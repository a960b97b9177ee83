# ----------------------------------------------------------------------
# macros.py  Bank and tag macro placement with halos
# ----------------------------------------------------------------------

import math
import re
import sys

import odb

# ----------------------------------------------------------------------
# Layout choices (um)
# ----------------------------------------------------------------------

# Facing pins of a pair are this far apart. The channel carries all 278
# pins of the pair up and down on M3, M5 and M7, with room left for the
# hold buffers that the SRAM inputs need after the clock tree.
CHANNEL = 10.8

# The align stage and the write-port registers stand east of the banks.
EAST_STRIP = 10.8

# Height left over by the two macro rows is shared by the crossbar spine,
# the fill and evict registers to the north and the APB block to the south.
SPINE_SHARE = 0.5
NORTH_SHARE = 0.3

HALO = 2.16

# Origins snap to 2.16 um in y (rows and M4 tracks, so that every macro
# pin lies on a track) and to the site in x.
Y_STEP = 2.16
X_STEP = 0.054

BANK_MASTER = "fakeram_256x64"
TAG_MASTER = "fakeram7_128x64"

# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

in_db, out_db = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, in_db)
block = database.getChip().getBlock()
dbu = database.getTech().getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(microns, step):
    return math.ceil(round(microns / step, 6)) * step


def snap_down(microns, step):
    return math.floor(round(microns / step, 6)) * step


# ----------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------

banks = {}
tags = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = inst.getName()
    bank = re.search(r"u_bank_w(\d)_c(\d)\b", name)
    tag = re.search(r"u_tag_p(\d)_h(\d)\b", name)
    if master.getName() == BANK_MASTER and bank:
        banks[(int(bank.group(1)), int(bank.group(2)))] = inst
    elif master.getName() == TAG_MASTER and tag:
        tags[(int(tag.group(1)), int(tag.group(2)))] = inst
    else:
        sys.exit(f"macro {name} ({master.getName()}) has no place in the floorplan")

missing = [f"u_bank_w{way}_c{column}" for way in range(4) for column in range(4) if (way, column) not in banks]
missing += [f"u_tag_p{pipe}_h{half}" for pipe in range(2) for half in range(2) if (pipe, half) not in tags]
if missing:
    sys.exit("macros not found: " + " ".join(missing))

bank_width = banks[(0, 0)].getMaster().getWidth() / dbu
bank_height = banks[(0, 0)].getMaster().getHeight() / dbu
tag_width = tags[(0, 0)].getMaster().getWidth() / dbu
tag_height = tags[(0, 0)].getMaster().getHeight() / dbu

# ----------------------------------------------------------------------
# Macro rows and spine
# ----------------------------------------------------------------------

core = block.getCoreArea()
core_left, core_bottom = core.xMin() / dbu, core.yMin() / dbu
core_right, core_top = core.xMax() / dbu, core.yMax() / dbu

macro_row_height = max(bank_height, 2 * tag_height)
spare_height = core_top - core_bottom - 2 * macro_row_height
if spare_height < 0:
    sys.exit(f"core is {core_top - core_bottom:.2f} um high, the two macro rows need {2 * macro_row_height:.2f}")

south_edge = snap_down(core_bottom + (1 - SPINE_SHARE - NORTH_SHARE) * spare_height + macro_row_height, Y_STEP)
north_edge = snap_up(south_edge + SPINE_SHARE * spare_height, Y_STEP)

row_width = tag_width + 4 * (2 * bank_width + CHANNEL)
west_edge = snap_down(core_right - EAST_STRIP - row_width, X_STEP)
if west_edge < core_left + CHANNEL:
    sys.exit(f"core is {core_right - core_left:.2f} um wide, the macro rows need {row_width + EAST_STRIP:.2f}")

placements = []


def place(inst, orient, x, y):
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    odb.dbBox_create(inst, to_dbu(HALO), to_dbu(HALO), to_dbu(HALO), to_dbu(HALO))
    placements.append((inst.getName(), orient, x, y))


# ----------------------------------------------------------------------
# Tag macros
# ----------------------------------------------------------------------

# Pipe 0 holds the west end of the north row and pipe 1 that of the south
# row, pins to the west where the pipes' lookup logic stands. The halves of
# a pipe stand one step apart. Abutted, the lowest pin of the upper half
# lies 48 nm above the lower half's M4 edge, and the router left one M4
# spacing marker at that pin on each pipe through its whole schedule (runs
# D7 and R7). The outer half moves out, so the bank rows stay in place.
TAG_GAP = Y_STEP
for half in range(2):
    place(tags[(0, half)], "R0", west_edge, north_edge + (1 - half) * (tag_height + TAG_GAP))
    place(tags[(1, half)], "R0", west_edge, south_edge - (half + 1) * tag_height - half * TAG_GAP)

# ----------------------------------------------------------------------
# Bank pairs
# ----------------------------------------------------------------------

# Column c is pair c from the west. Ways 0 and 1 stand in the north row and
# ways 2 and 3 in the south row, so that the way select of a column stays
# local. The west bank of a pair is mirrored and both face the channel.
channels = []
x = west_edge + tag_width
for column in range(4):
    west_x = snap_up(x, X_STEP)
    east_x = snap_up(west_x + bank_width + CHANNEL, X_STEP)
    south_y = snap_down(south_edge - bank_height, Y_STEP)
    place(banks[(0, column)], "MY", west_x, north_edge)
    place(banks[(1, column)], "R0", east_x, north_edge)
    place(banks[(2, column)], "MY", west_x, south_y)
    place(banks[(3, column)], "R0", east_x, south_y)
    channels.append((west_x + bank_width, south_y, east_x, north_edge + bank_height))
    x = east_x + bank_width

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------

# Soft blockages keep global placement out of the pin channels, which the
# macros' pins need for routing. Repair and hold buffers may still be
# legalized into them.
for left, bottom, right, top in channels:
    for low, high in ((bottom, south_edge), (north_edge, top)):
        blockage = odb.dbBlockage_create(block, to_dbu(left + HALO), to_dbu(low), to_dbu(right - HALO), to_dbu(high))
        blockage.setSoft()

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

for name, orient, x, y in placements:
    print(f"{name:32s} {orient:3s} {x:9.3f} {y:9.3f}")
print(f"spine {south_edge:.2f} to {north_edge:.2f} um, macro rows from x {west_edge:.2f} um")

odb.write_db(database, out_db)
