# Activ, GatPoly and metal fill in the top cell of a streamed GDS
# Run as: klayout -zz -r flow/fill.py -rd in_file=GDS -rd out_file=GDS
#   -rd design=NAME [-rd keepout="X1,Y1,X2,Y2 LAYER/DATATYPE CELL ..."]
#   [-rd skip="TopMetal2 ..."]
import os
import sys
import time

import pya


def fail(message):
    print(f"fill: {message}")
    sys.exit(1)


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype, skipped):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    iterator = top.begin_shapes_rec(index)
    for pattern in skipped:
        iterator.unselect_cells(pattern)
    return pya.Region(iterator)


start = time.time()
for name in ("in_file", "out_file", "design"):
    if name not in globals():
        fail(f"missing -rd {name}=")
if not os.path.isfile(in_file):
    fail(f"no input {in_file}")
layout = pya.Layout()
layout.read(in_file)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in {in_file}")
if not top.is_top():
    fail(f"cell {design} is not a top cell of {in_file}")
dbu = layout.dbu

# Outlines
# Cells named VIA_ are the router's vias, sg13g2_ cells are standard cells
# and every other child is an SRAM or a partition, which is never filled
# nor looked into.
cells = pya.Region()
macros = pya.Region()
macro_names = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name.startswith("sg13g2_"):
        cells.insert(instance.bbox())
    else:
        macros.insert(instance.bbox())
        macro_names.add(name)
cells.merge()
macros.merge()

# Keep-out
keepout_items = globals().get("keepout", "").split()
keepout = pya.Region()
for item in keepout_items:
    if "," in item:
        x1, y1, x2, y2 = (float(value) for value in item.split(","))
        keepout.insert(pya.DBox(x1, y1, x2, y2).to_itype(dbu))
    elif "/" in item:
        layer, datatype = (int(value) for value in item.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            fail(f"no keep-out layer {item}")
        keepout.insert(top.begin_shapes_rec(index))
    else:
        found = [instance.bbox() for instance in top.each_inst() if instance.cell.name == item]
        if not found:
            fail(f"no keep-out cell {item}")
        for box in found:
            keepout.insert(box)
keepout.merge()

# Fill rules
# Each pass gives its tiles, largest first with the space around them, and
# the spacings to drawn layers (TRANS 26/0, nSD:block 7/21, SalBlock 28/0,
# PWell:block 46/21, NoMetFiller 160/0, nofill 23, slit 24). The device
# tile puts a GatPoly strip across each Activ square with the 0.18 um end
# cap of rule GFil.j, as the kit's own fill also lays GatPoly fill over
# Activ fill.
# Metal fill keeps the rule's 0.42 um from wires, because Metal2 and Metal3
# only reach the 35% global density that way. Metal tiles are at least
# 2 um wide and 0.6 um apart, the values of the deck's rule table, which
# are stricter than the layout rules' 1 um and 0.42 um. The 5 um tiles
# stand 0.8 um apart, so that fill alone stays under the 75% window
# density of rule MFil.k.
passes = {
    "Activ": ([([(1, pya.DBox(0.18, 0, 3.58, 3.4)), (5, pya.DBox(0, 1.0, 3.76, 2.4))], 1.24)], [
        ((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
        ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), ((26, 0), 1.1), ((46, 21), 1.5),
        ((1, 23), 0.0), ((5, 23), 0.0), ((1, 22), 1.0), ((5, 22), 0.8)]),
}
metal_tiles = [(5.0, 5.0, 0.8), (5.0, 4.0, 0.6), (4.0, 5.0, 0.6), (5.0, 3.0, 0.6), (3.0, 5.0, 0.6),
               (5.0, 2.0, 0.6), (2.0, 5.0, 0.6), (3.0, 2.0, 0.6), (2.0, 3.0, 0.6), (2.0, 2.0, 0.6)]
for name, layer in [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]:
    tiles = [([(layer, pya.DBox(0, 0, width, height))], space) for width, height, space in metal_tiles]
    passes[name] = (tiles, [
        ((layer, 0), 0.42), ((26, 0), 1.0), ((layer, 23), 0.0), ((layer, 24), 0.42),
        ((160, 0), 0.0), ((layer, 22), 0.6)])
for name, layer, width, height in [("TopMetal1", 126, 10.0, 5.0), ("TopMetal2", 134, 5.0, 10.0)]:
    passes[name] = ([([(layer, pya.DBox(0, 0, width, height))], 3.1)], [
        ((layer, 0), 3.0), ((26, 0), 4.9), ((layer, 23), 0.0), ((layer, 24), 3.0),
        ((160, 0), 0.0), ((layer, 22), 3.1)])

skip = globals().get("skip", "").split()
for name in skip:
    if name not in passes:
        fail(f"unknown fill pass {name} to skip")

# Fill
# Tiles are placed in a scratch layout and copied flat into the top cell,
# because the sign-off deck check takes extra shapes only in the design's
# own top cell. Device fill stays out of every cell outline, and the cells'
# own shapes are not read for it. Metal fill stays only out of SRAMs and
# partitions. The die edge, the keep-out and the macro outlines are kept
# at the spacing to the layer's own shapes, for the wires that a parent may
# run outside. What a tile leaves is filled by the next.
die = pya.Region(top.bbox())
fill_layers = set()
for name, (tiles, rules) in passes.items():
    if name in skip:
        print(f"fill: {name} skipped")
        continue
    margin = um(rules[0][1])
    skipped = list(macro_names)
    blocked = (keepout + macros).sized(margin)
    if name == "Activ":
        skipped.append("sg13g2_*")
        blocked += cells.sized(um(max(spacing for _, spacing in rules)))
    for (layer, datatype), spacing in rules:
        blocked += shapes(layer, datatype, skipped).sized(um(spacing))
    region = die.sized(-margin) - blocked

    scratch_layout = pya.Layout()
    scratch_layout.dbu = dbu
    scratch = scratch_layout.create_cell("fill")
    for boxes, space in tiles:
        tile = scratch_layout.create_cell("tile")
        for layer, box in boxes:
            tile.shapes(scratch_layout.layer(layer, 22)).insert(box)
        box = tile.bbox()
        left = pya.Region()
        scratch.fill_region_multi(region, tile.cell_index(), box,
                                  pya.Vector(box.width() + um(space), 0), pya.Vector(0, box.height() + um(space)),
                                  pya.Vector(um(space), um(space)), left, pya.Box())
        region = left

    # Crowded tiles
    # fill_region_multi keeps its fill_margin between most arrays of
    # different origin, yet a few boxes came as close as 0.1 um. Every box
    # nearer than the fill space to another box is dropped.
    for (layer, datatype), spacing in rules:
        if datatype != 22 or scratch_layout.find_layer(layer, 22) is None:
            continue
        fill = pya.Region(scratch.begin_shapes_rec(scratch_layout.find_layer(layer, 22)))
        fill.merged_semantics = False
        crowded = fill.sized(um(spacing) // 2 - 1).merged().interacting(fill, 2)
        fill = fill.not_interacting(crowded)
        index = layout.layer(layer, 22)
        top.shapes(index).insert(fill)
        fill_layers.add(index)
    print(f"fill: {name} done at {time.time() - start:.0f} s")

# Report
for index in sorted(fill_layers):
    fill = pya.Region(top.shapes(index))
    print(f"fill: {layout.get_info(index)} {fill.count()} boxes, {fill.area() / die.area() * 100:.1f}% of the die")

layout.write(out_file)
print(f"fill: wrote {out_file} in {time.time() - start:.0f} s")
