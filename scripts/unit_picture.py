"""Floorplan picture with standard cells coloured by top-level unit.

    openroad -python -no_init -exit scripts/unit_picture.py -- DB OUT.png [--clock]

With --clock, release 1.2's clock regions (found from the macros as in
flow/rev2_regions.tcl) are outlined and the trunk and region nets of the
clock tree are drawn from each driver to its loads.
"""

import argparse
import collections
import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

WIDTH = 900
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0x9467bd, 0x8c564b, 0xe377c2,
           0xbcbd22, 0x17becf, 0x393b79, 0x637939, 0xe7ba52, 0x7b4173]
TOP_LEVEL = "top level (buffers)"


def fail(message):
    print(f"unit_picture: {message}", file=sys.stderr)
    sys.exit(1)


def to_box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("out")
parser.add_argument("--clock", action="store_true", help="draw the clock regions and the trunk")
args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

# Database
if not os.path.isfile(args.database):
    fail(f"no database at {args.database}")
database = odb.dbDatabase.create()
if odb.read_db(database, args.database) is None or database.getChip() is None:
    fail(f"cannot read {args.database}")
block = database.getChip().getBlock()
units_per_um = block.getDbUnitsPerMicron()

# Cells by unit
# Numbered siblings (u_bank_0 to u_bank_7) share one colour to keep the legend short.
# Clock tree cells are named after their net, so an escaped slash (\/) in a
# top-level name does not count as a level of hierarchy.
cells = collections.defaultdict(list)
macros = []
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getMaster().getType().startswith(SKIPPED_TYPES):
        continue
    if inst.getMaster().isBlock():
        macros.append(inst)
        continue
    path = re.split(r"(?<!\\)/", inst.getName())
    unit = re.sub(r"_\d+$", "_*", path[0]) if len(path) > 1 else TOP_LEVEL
    cells[unit].append(to_box(inst.getBBox()))
if not macros:
    fail("no placed macro in the database")
units = sorted((name for name in cells if name != TOP_LEVEL), key=lambda name: -len(cells[name]))
if not units:
    fail("no placed standard cell below a top-level unit")

# Die keep-out
# Every blockage and obstruction that belongs to no instance is part of it.
keepouts = collections.defaultdict(set)
for blockage in block.getBlockages():
    if blockage.getInstance() is None:
        keepouts[to_box(blockage.getBBox())].add("placement")
for obstruction in block.getObstructions():
    if obstruction.getInstance() is None:
        keepouts[to_box(obstruction.getBBox())].add(obstruction.getBBox().getTechLayer().getName())

# Macro halos
# The flow cuts the rows around each macro instead of storing a halo on the
# instance, so the row-free margin on each side is measured from the rows.
rows = []
for row in block.getRows():
    x, y = row.getOrigin()
    rows.append(kdb.Box(x, y, x + row.getSiteCount() * row.getSpacing(), y + row.getSite().getHeight()))
halos = []
for inst in macros:
    box = to_box(inst.getBBox())
    beside = [row for row in rows if row.bottom < box.top and row.top > box.bottom]
    above = [row for row in rows if row.left < box.right and row.right > box.left]
    west = min((box.left - row.right for row in beside if row.right <= box.left), default=0)
    east = min((row.left - box.right for row in beside if row.left >= box.right), default=0)
    south = min((box.bottom - row.top for row in above if row.top <= box.bottom), default=0)
    north = min((row.bottom - box.top for row in above if row.bottom >= box.top), default=0)
    halo = inst.getHalo()
    if halo is not None:
        west, south = max(west, halo.xMin()), max(south, halo.yMin())
        east, north = max(east, halo.xMax()), max(north, halo.yMax())
    halos.append(kdb.Box(box.left - west, box.bottom - south, box.right + east, box.top + north))

# Layers
layout = kdb.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell(block.getName())
styles = {}


def layer(colour, pattern=0, frame_width=1):
    index = layout.layer(len(styles) + 1, 0)
    styles[index] = (colour, pattern, frame_width)
    return index


die = to_box(block.getDieArea())
top.shapes(layer(0x000000, 1, 2)).insert(die)
top.shapes(layer(0x707070, 1, 1)).insert(to_box(block.getCoreArea()))
unit_layers = {}
for position, name in enumerate(units + [TOP_LEVEL]):
    unit_layers[name] = layer(0xb0b0b0 if name == TOP_LEVEL else PALETTE[position % len(PALETTE)])
    for box in cells[name]:
        top.shapes(unit_layers[name]).insert(box)
macro_layer = layer(0xe4e4e4)
frame_layer = layer(0x202020, 1, 2)
halo_layer = layer(0xd00000, 1, 1)
keepout_layer = layer(0xd00000, 5, 3)
text_layer = layer(0x000000)

# Macros and keep-out
for inst, halo in zip(macros, halos):
    box = to_box(inst.getBBox())
    top.shapes(macro_layer).insert(box)
    top.shapes(frame_layer).insert(box)
    top.shapes(halo_layer).insert(halo)
    rotation = kdb.Trans.R90 if box.height() > box.width() else kdb.Trans.R0
    text = kdb.Text(inst.getName().split("/")[0], kdb.Trans(rotation, box.center().x, box.center().y))
    text.size = round(3.0 * units_per_um)
    text.halign, text.valign = kdb.Text.HAlignCenter, kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)
for box in keepouts:
    top.shapes(keepout_layer).insert(box)

# Clock regions and trunk
# The regions as flow/rev2_regions.tcl finds them: west up to the banks' east
# edge, south below the south banks' top and west of the weight memory, the
# array between them, and east of the weight memory.
region_layer = layer(0x0000c0, 1, 3)
trunk_layer = layer(0x000000)
clock_entries = []
if args.clock:
    banks = [to_box(inst.getBBox()) for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"]
    weights = [to_box(inst.getBBox()) for inst in macros if inst.getMaster().getName().startswith("fakeram7_")]
    if len(banks) != 8 or len(weights) != 1:
        fail("clock regions need eight banks and the weight memory")
    core = to_box(block.getCoreArea())
    band_east = max(box.right for box in banks)
    south_top = max(box.top for box in banks if box.bottom - core.bottom < core.top - box.top)
    memory = weights[0]
    regions = {"west": kdb.Box(core.left, core.bottom, band_east, core.top),
               "south": kdb.Box(band_east, core.bottom, memory.left, south_top),
               "array": kdb.Box(band_east, south_top, memory.right, core.top),
               "east": kdb.Box(memory.right, core.bottom, core.right, core.top)}
    for name, box in regions.items():
        top.shapes(region_layer).insert(box)
        text = kdb.Text(name, kdb.Trans(box.left + round(2 * units_per_um), box.top - round(3 * units_per_um)))
        text.size = round(3.4 * units_per_um)
        top.shapes(text_layer).insert(text)
    trunk_nets = 0
    for net in block.getNets():
        if not re.match(r"clknet_(trunk|region)_", net.getName()):
            continue
        ends = [(iterm, iterm.getAvgXY()) for iterm in net.getITerms()]
        drivers = [xy for iterm, xy in ends if iterm.isOutputSignal()]
        if not drivers:
            continue
        x0, y0 = drivers[0][1], drivers[0][2]
        for iterm, (found, x, y) in ends:
            if iterm.isOutputSignal():
                continue
            path = kdb.Path([kdb.Point(x0, y0), kdb.Point(x0, y), kdb.Point(x, y)], round(0.8 * units_per_um))
            top.shapes(trunk_layer).insert(path)
        trunk_nets += 1
    if trunk_nets == 0:
        fail("no clknet_trunk_ or clknet_region_ net in the database")
    clock_entries = [("clock region", "4", region_layer), ("trunk and region nets, driver to loads", str(trunk_nets), trunk_layer)]

# Legend
# The view marks every text origin with a dot, so the origin sits on the
# swatch's edge and leading spaces move the name clear of it.
sources = sorted(set().union(*keepouts.values()), key=lambda source: (source != "placement", source))
entries = [(name, f"{len(cells[name]):,}", unit_layers[name]) for name in units + [TOP_LEVEL]]
entries += [("macro", str(len(macros)), macro_layer), ("macro halo (row cut)", "", halo_layer),
            (f"keep-out ({', '.join(sources)})", "", keepout_layer)]
if clock_entries:
    # on a row of their own
    entries += [None] * (-len(entries) % 3) + clock_entries
swatch = round(2.4 * units_per_um)
for position, entry in enumerate(entries):
    if entry is None:
        continue
    name, count, index = entry
    x = die.left + (position % 3) * (die.width() // 3)
    y = die.bottom - round((3.0 + 4.0 * (position // 3 + 1)) * units_per_um)
    top.shapes(index).insert(kdb.Box(x, y, x + swatch, y + swatch))
    if index == macro_layer:
        top.shapes(frame_layer).insert(kdb.Box(x, y, x + swatch, y + swatch))
    text = kdb.Text(f"  {name}  {count}".rstrip(), kdb.Trans(x + swatch, y + swatch // 2))
    text.size = round(2.6 * units_per_um)
    text.valign = kdb.Text.VAlignCenter
    top.shapes(text_layer).insert(text)

# Rendering
# Font 2 is a sans stroke font that scales with the text size and rotates.
# The default font 0 is a small fixed bitmap and ignores both.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for index, (colour, pattern, frame_width) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0"
    properties.fill_color = properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = frame_width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = top.dbbox().enlarged(2.0, 2.0)
height = round(WIDTH * area.height() / area.width())
view.save_image_with_options(args.out, WIDTH, height, 0, 2, 0, area, False)

print(f"unit_picture: {args.out} ({WIDTH} x {height} px)")
for name, count, index in filter(None, entries):
    print(f"  {name:<40} {count}")
