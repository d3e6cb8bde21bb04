# Placement picture of the top with its cells coloured by unit (klayout -zz -r)
import glob
import os
import re

import pya

def_path = os.environ["DEF"]
png_path = os.environ["PNG"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_dir = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef"
lefs = [platform + "/lef/sg13g2_stdcell.lef"] + sorted(glob.glob(sram_dir + "/RM_IHPSG13_*.lef"))
lefs += [path for path in os.environ.get("EXTRA_LEF", "").split() if path]

units = [
    ("u_write_arb", "#e6194b"),
    ("u_page_mgr", "#3cb44b"),
    ("u_aligner", "#4363d8"),
    ("u_lcas_ctrl", "#f58231"),
    ("u_reg_if", "#911eb4"),
    ("u_pool", "#42d4f4"),
    ("u_time_base", "#f032e6"),
]
other_colour = "#c8c8c8"
macro_colour = "#404040"

# Cell sizes
sizes = {}
for path in lefs:
    master = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE":
            sizes[master] = (float(words[1]), float(words[3]))

# Components and nets
text = open(def_path).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = {}
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    placed[name.replace("\\", "")] = (master, float(x) / dbu, float(y) / dbu, orient)
nets = text[text.index("\nNETS"):text.index("END NETS")]

# Unit of each cell
# Registers keep their unit's name. Every other cell takes the unit that
# most of its neighbours on shared nets have, over a few rounds.
unit_of = {}
for name in placed:
    for index, (prefix, colour) in enumerate(units):
        if name.startswith(prefix):
            unit_of[name] = index
neighbours = {}
for net in nets.split(";"):
    members = [name.replace("\\", "") for name in re.findall(r"\( (\S+) \S+ \)", net)]
    members = [name for name in members if name in placed]
    if len(members) > 50:
        continue
    for name in members:
        neighbours.setdefault(name, []).extend(members)
for round_index in range(4):
    updates = {}
    for name in placed:
        if name in unit_of:
            continue
        votes = {}
        for other in neighbours.get(name, []):
            if other in unit_of:
                votes[unit_of[other]] = votes.get(unit_of[other], 0) + 1
        if votes:
            updates[name] = max(votes, key=votes.get)
    unit_of.update(updates)

# Nets between units and macros
# A net is counted once for each pair of units or macros that it joins.
def block_of(name):
    master = placed[name][0]
    if master == "ddc_lane":
        return re.sub(r"\W", "", name)
    if master.startswith("RM_IHPSG13_1P_1024x64"):
        return "bank " + re.search(r"(\d+)", name).group(1)
    if master.startswith("RM_IHPSG13_1P_256x48"):
        return "descriptor"
    if master.startswith("RM_IHPSG13_1P_256x16"):
        return "page table"
    if name in unit_of:
        return units[unit_of[name]][0]
    return None
pairs = {}
for net in nets.split(";"):
    members = {block_of(name.replace("\\", "")) for name in re.findall(r"\( (\S+) \S+ \)", net)
               if name.replace("\\", "") in placed}
    members = sorted(member for member in members if member)
    for first in range(len(members)):
        for second in range(first + 1, len(members)):
            key = (members[first], members[second])
            pairs[key] = pairs.get(key, 0) + 1
for (first, second), count in sorted(pairs.items(), key=lambda item: -item[1]):
    if count >= int(os.environ.get("MIN_NETS", "16")):
        print(f"unit_png: nets {first} - {second}: {count}")

# Drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layers = [layout.layer(index + 1, 0) for index in range(len(units) + 2)]
other_layer = layers[len(units)]
macro_layer = layers[len(units) + 1]
outline_layer = layout.layer(len(units) + 4, 0)
top.shapes(outline_layer).insert(pya.DBox(die[0], die[1], die[2], die[3]))
for name, (master, x, y, orient) in placed.items():
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    if width > 100 or height > 100:
        top.shapes(macro_layer).insert(box)
    elif name in unit_of:
        top.shapes(layers[unit_of[name]]).insert(box)
    elif not re.match(r"(FILLER|TAP|PHY|sg13g2_fill|fill)", name, re.IGNORECASE):
        top.shapes(other_layer).insert(box)

# Keep-out, from the DEF's placement blockages
keepout_layer = layout.layer(len(units) + 3, 0)
if "\nBLOCKAGES" in text:
    blockages = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")]
    for coords in re.findall(r"PLACEMENT\s+RECT\s+\( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
        lx, ly, ux, uy = (float(value) / dbu for value in coords)
        top.shapes(keepout_layer).insert(pya.DBox(lx, ly, ux, uy))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
def show(layer_index, fill, frame, dither, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_index}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

colours = [colour for prefix, colour in units] + [other_colour, macro_colour]
for index, colour in enumerate(colours):
    show(index + 1, int(colour[1:], 16), int(colour[1:], 16), 5 if index == len(colours) - 1 else 0)
show(len(units) + 3, 0xffffff, 0x000000, 0, 2)
show(len(units) + 4, 0xffffff, 0x000000, 1)
view.max_hier()
view.zoom_box(pya.DBox(die[0], die[1], die[2], die[3]).enlarged(20, 20))
size = int(os.environ.get("SIZE", "800"))
view.save_image(png_path, size, size)
counts = {}
for index in unit_of.values():
    counts[units[index][0]] = counts.get(units[index][0], 0) + 1
print("unit_png: " + ", ".join(f"{prefix} {counts.get(prefix, 0)}" for prefix, colour in units)
      + f", cells {len(placed)}")
