# Floorplan picture: SRAMs by role and standard cells coloured by unit.
# Run with: klayout -zz -r scripts/floorplan_picture.py -rd in_def=FILE.def -rd out_png=FILE.png
#           [-rd lefs="CELLS.lef SRAM.lef ..."] [-rd width=900] [-rd spares=1]

import collections
import os
import re
import sys

import pya

lef_files = (globals().get("lefs") or os.environ["SC_LEF"] + " " + os.environ["MACRO_LEFS"]).split()
image_width = int(globals().get("width") or 900)
spares_required = (globals().get("spares") or "0") not in ("0", "")

# Units, in legend order, with the instance prefixes whose registers name them
UNITS = [
    ("decoder: syndromes", ["u_decoder.u_syndrome"], "#f99379"),
    ("decoder: key equation", ["u_decoder.u_keyequation"], "#be0032"),
    ("decoder: Chien search", ["u_decoder.u_chien"], "#882d17"),
    ("decoder: Forney", ["u_decoder.u_forney"], "#f38400"),
    ("decoder, shared", ["u_decoder"], "#e25822"),
    ("selector", ["u_selector"], "#875692"),
    ("solver engine 0", ["g_engine[0]"], "#0067a5"),
    ("solver engine 1", ["g_engine[1]"], "#a1caf1"),
    ("injector", ["u_injector"], "#f3c300"),
    ("slot store", ["u_slots"], "#008856"),
    ("record store", ["u_records"], "#8db600"),
    ("control", ["u_control"], "#00a0a0"),
    ("streams", ["u_stream_in", "u_stream_out"], "#2b3d26"),
    ("register port, resets", ["u_regs", "u_cfg_reset", "u_core_reset"], "#c2b280"),
]
UNTRACED = ("no named neighbour", "#9a9a9a")
BLOCKAGE_COLOUR = "#e4e4e4"
SRAM_FILL = "#f7f7f7"
INK = "#202020"
SPARE_FILL = "#ff00ff"
SPARE_FRAME = "#000000"

SRAM_ROLES = [
    (re.compile(r"u_slots\.u_rx(\d+)\.u_macro$"), "rx"),
    (re.compile(r"u_slots\.u_tx(\d+)\.u_macro$"), "tx"),
    (re.compile(r"u_records\.u_sram(\d+)\.u_macro$"), "rec"),
]

# Spare cells as the ECO names them, spare_CLUSTER_TYPE_INDEX
SPARE_NAME = re.compile(r"^spare_(.+)_([a-z0-9]+)_(\d+)$")
SPARE_MINIMUM_UM = 36.0

PASSES = 8
TILE_UM = 7.56
TILE_FILL = 0.05


# KLayout ends with status 0 when sys.exit is given a message, so the message is
# printed first and the status given as a number.
def fail(message):
    print(f"floorplan_picture: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def unit_of(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name == prefix:
                return index
    return None


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Routed DEF
connection = re.compile(r"\( (\S+) (\S+) \)")
placement = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
rectangle = re.compile(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")

units_per_um = 1000.0
design = None
die = None
components = []
blockages = []
pins = []
nets = []
section = None
net = None
pin_shape = None

with open(in_def) as handle:
    for line in handle:
        if line.startswith("DESIGN "):
            design = line.split()[1]
        elif line.startswith("UNITS DISTANCE MICRONS"):
            units_per_um = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(value) / units_per_um for value in rectangle.search(line).groups()]
        elif line.startswith("END "):
            section = None
        elif re.match(r"(COMPONENTS|BLOCKAGES|PINS|NETS) ", line):
            section = line.split()[0]
        elif section == "COMPONENTS":
            found = placement.match(line)
            if found:
                name, master, x, y, orientation = found.groups()
                components.append((name.replace("\\", ""), master, int(x) / units_per_um,
                                   int(y) / units_per_um, orientation))
        elif section == "BLOCKAGES":
            found = rectangle.search(line)
            if found and "PLACEMENT" in line:
                blockages.append([int(value) / units_per_um for value in found.groups()])
        elif section == "PINS":
            if line.lstrip().startswith("- "):
                pin_shape = None
                special = "SPECIAL" in line
            found = re.search(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and pin_shape is None:
                pin_shape = [int(value) / units_per_um for value in found.groups()]
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found and not special and pin_shape is not None:
                x, y = (int(value) / units_per_um for value in found.groups())
                pins.append((x + pin_shape[0], y + pin_shape[1], x + pin_shape[2], y + pin_shape[3]))
        elif section == "NETS":
            if line.startswith("    - "):
                net = []
                nets.append(net)
                line = line.split(None, 2)[2] if len(line.split()) > 2 else ""
            elif not line.startswith("      ( "):
                net = None
            if net is not None:
                for instance, _ in connection.findall(line.split(" + ")[0]):
                    if instance != "PIN":
                        net.append(instance.replace("\\", ""))

if die is None:
    fail(f"no DIEAREA in {in_def}")

sizes = read_lef_sizes(lef_files)
missing = {master for _, master, _, _, _ in components if master not in sizes}
if missing:
    fail("no LEF size for " + " ".join(sorted(missing)))

# Named cells and their nets
# Spare cells belong to no unit and tie only to each other, so they are kept out of
# the units' tiles and drawn as clusters on top.
index_of = {}
cells = []
srams = []
sram_names = set()
clusters = collections.defaultdict(list)
for name, master, x, y, orientation in components:
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        continue
    width_um, height_um = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width_um, height_um = height_um, width_um
    box = (x, y, x + width_um, y + height_um)
    spare = SPARE_NAME.match(name)
    if spare:
        clusters[spare.group(1)].append(box)
        continue
    index_of[name] = len(cells)
    cells.append(name)
    for pattern, role in SRAM_ROLES:
        found = pattern.search(name)
        if found:
            srams.append((role + found.group(1), box, orientation))
            sram_names.add(name)

if spares_required and not clusters:
    fail(f"no spare cells in {in_def}")
spare_cells = sum(len(boxes) for boxes in clusters.values())
if clusters:
    print(f"{len(clusters)} spare clusters, {spare_cells} spare cells")

labels = [unit_of(name) for name in cells]
named = sum(label is not None for label in labels)

cell_nets = [[] for _ in cells]
net_members = []
for members in nets:
    members = sorted({index_of[name] for name in members if name in index_of})
    if len(members) < 2:
        continue
    for member in members:
        cell_nets[member].append(len(net_members))
    net_members.append(members)

# Unit of every other cell
# Each pass gives an unlabelled cell the unit that most of its neighbours through
# nets already had at the end of the last pass, so the units grow outward from the
# registers one cell a pass.
print(f"{len(cells)} cells, {named} named by their unit")
for number in range(1, PASSES + 1):
    updates = {}
    for cell, label in enumerate(labels):
        if label is not None:
            continue
        votes = collections.Counter()
        for net_index in cell_nets[cell]:
            for member in net_members[net_index]:
                if member != cell and labels[member] is not None:
                    votes[labels[member]] += 1
        if votes:
            best = max(votes.values())
            updates[cell] = min(unit for unit, count in votes.items() if count == best)
    for cell, label in updates.items():
        labels[cell] = label
    print(f"pass {number}: {len(updates)} cells given a unit")
    if not updates:
        break
print(f"{sum(label is None for label in labels)} cells left without a unit")

# Majority unit of each tile, by cell area
tiles = collections.defaultdict(collections.Counter)
unit_cells = collections.Counter()
for name, master, x, y, orientation in components:
    cell = index_of.get(name)
    if cell is None or name in sram_names:
        continue
    width_um, height_um = sizes[master]
    label = labels[cell] if labels[cell] is not None else len(UNITS)
    unit_cells[label] += 1
    row = int((y + height_um / 2 - die[1]) // TILE_UM)
    column = int((x - die[0]) // TILE_UM)
    left = x
    while left < x + width_um - 1e-6:
        right = min(x + width_um, die[0] + (column + 1) * TILE_UM)
        tiles[(column, row)][label] += (right - left) * height_um
        left = right
        column += 1

for index, (title, _, _) in enumerate(UNITS):
    print(f"{title:24s} {unit_cells[index]:7d} cells")
print(f"{UNTRACED[0]:24s} {unit_cells[len(UNITS)]:7d} cells")

# Picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", INK)
view.set_config("cell-box-visible", "false")
layout_index = view.create_layout(False)
layout = view.cellview(layout_index).layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("floorplan")


def colour(text):
    return int(text.lstrip("#"), 16)


# Layers from the bottom of the picture up
styles = (["blockage"] + [f"unit{index}" for index in range(len(UNITS) + 1)] +
          ["sram", "sram_pins", "sram_labels", "die", "pins", "labels", "spare"])
layer_of = {}
for number, style in enumerate(styles):
    layer_of[style] = layout.layer(number + 1, 0)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{layout_index + 1}"
    properties.dither_pattern = 0
    properties.width = 0
    if style == "blockage":
        fill = frame = BLOCKAGE_COLOUR
    elif style.startswith("unit"):
        unit = int(style[4:])
        fill = frame = UNITS[unit][2] if unit < len(UNITS) else UNTRACED[1]
    elif style == "sram":
        fill, frame = SRAM_FILL, INK
        properties.width = 2
    elif style == "spare":
        fill, frame = SPARE_FILL, SPARE_FRAME
        properties.width = 2
    elif style == "die":
        fill, frame = "#ffffff", INK
        properties.dither_pattern = 1
        properties.width = 2
    # Texts take text-color, but the view marks each text's origin in its layer's
    # frame colour, so a text layer is given the colour of the ground it stands on.
    elif style == "sram_labels":
        fill = frame = SRAM_FILL
    elif style == "labels":
        fill = frame = "#ffffff"
    else:
        fill = frame = INK
    properties.fill_color = colour(fill)
    properties.frame_color = colour(frame)
    view.insert_layer(view.end_layers(), properties)


def text(string, x, y, size_um, style="labels", centred=False):
    label = pya.DText(string, x, y)
    label.size = size_um
    if centred:
        label.halign = pya.HAlign.HAlignCenter
        label.valign = pya.VAlign.VAlignCenter
    top.shapes(layer_of[style]).insert(label)


die_x1, die_y1, die_x2, die_y2 = die
top.shapes(layer_of["die"]).insert(pya.DBox(*die))

for x1, y1, x2, y2 in blockages:
    top.shapes(layer_of["blockage"]).insert(pya.DBox(x1, y1, x2, y2))

# Standard cells as tiles of their majority unit
regions = collections.defaultdict(pya.Region)
tile_area = TILE_UM * TILE_UM
for (column, row), areas in tiles.items():
    if sum(areas.values()) < TILE_FILL * tile_area:
        continue
    label = max(sorted(areas), key=lambda unit: areas[unit])
    x1 = die_x1 + column * TILE_UM
    y1 = die_y1 + row * TILE_UM
    regions[label].insert(pya.Box(int(round(x1 / layout.dbu)), int(round(y1 / layout.dbu)),
                                  int(round((x1 + TILE_UM) / layout.dbu)),
                                  int(round((y1 + TILE_UM) / layout.dbu))))
for label, region in regions.items():
    top.shapes(layer_of[f"unit{label}"]).insert(region.merged())

# SRAMs, with a bar on the side that carries their pins
label_height = 0.4 * min(box[3] - box[1] for _, box, _ in srams)
pin_bar = 8.0
for role, (x1, y1, x2, y2), orientation in srams:
    top.shapes(layer_of["sram"]).insert(pya.DBox(x1, y1, x2, y2))
    if orientation in ("N", "FN"):
        top.shapes(layer_of["sram_pins"]).insert(pya.DBox(x1, y1, x2, y1 + pin_bar))
    else:
        top.shapes(layer_of["sram_pins"]).insert(pya.DBox(x1, y2 - pin_bar, x2, y2))
    text(role, (x1 + x2) / 2, (y1 + y2) / 2, label_height, "sram_labels", centred=True)

# Spare clusters, each as a box around its cells, grown to a size that the picture shows,
# and those off the grid named beside it
for cluster, boxes in clusters.items():
    x1 = min(box[0] for box in boxes)
    y1 = min(box[1] for box in boxes)
    x2 = max(box[2] for box in boxes)
    y2 = max(box[3] for box in boxes)
    grow_x = max(0.0, SPARE_MINIMUM_UM - (x2 - x1)) / 2
    grow_y = max(0.0, SPARE_MINIMUM_UM - (y2 - y1)) / 2
    top.shapes(layer_of["spare"]).insert(pya.DBox(x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y))
    if not cluster[0].isdigit():
        text(cluster, x2 + grow_x + 8.0, (y1 + y2) / 2 - 12.0, 28.0, "sram_labels")

# Signal pins as ticks outside the die edge
tick = 25.0
for x1, y1, x2, y2 in pins:
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    if x1 <= die_x1 + 1.0:
        top.shapes(layer_of["pins"]).insert(pya.DBox(die_x1 - tick, y - 0.5, die_x1, y + 0.5))
    elif x2 >= die_x2 - 1.0:
        top.shapes(layer_of["pins"]).insert(pya.DBox(die_x2, y - 0.5, die_x2 + tick, y + 0.5))
    elif y1 <= die_y1 + 1.0:
        top.shapes(layer_of["pins"]).insert(pya.DBox(x - 0.5, die_y1 - tick, x + 0.5, die_y1))
    else:
        top.shapes(layer_of["pins"]).insert(pya.DBox(x - 0.5, die_y2, x + 0.5, die_y2 + tick))

# Legend under the die, in four columns
entries = [(f"unit{index}", title) for index, (title, _, _) in enumerate(UNITS) if unit_cells[index]]
if unit_cells[len(UNITS)]:
    entries.append((f"unit{len(UNITS)}", UNTRACED[0]))
entries.append(("blockage", "placement blockage"))
if clusters:
    entries.append(("spare", "spare cluster"))
columns = 4
rows = (len(entries) + columns - 1) // columns
swatch = 40.0
line_pitch = 66.0
legend_top = die_y1 - 2 * tick - 50.0
column_width = (die_x2 - die_x1) / columns
for number, (style, title) in enumerate(entries):
    column = number // rows
    row = number % rows
    x = die_x1 + column * column_width
    y = legend_top - (row + 1) * line_pitch
    top.shapes(layer_of[style]).insert(pya.DBox(x, y, x + swatch, y + swatch))
    text(title, x + swatch + 16.0, y + 4.0, 32.0)

caption_y = legend_top - (rows + 1) * line_pitch - 10.0
text(f"{design}: die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um. Each {TILE_UM} um square takes "
     f"the unit with most cell area in it.", die_x1, caption_y, 28.0)
caption_y -= 46.0
text("SRAM pins on the dark edge, signal pins as ticks outside the die edge.", die_x1, caption_y, 28.0)
if clusters:
    caption_y -= 46.0
    text(f"{len(clusters)} spare clusters of {spare_cells} cells, each box at least {SPARE_MINIMUM_UM:.0f} um "
         f"wide so that it shows.", die_x1, caption_y, 28.0)

margin = 40.0
picture = pya.DBox(die_x1 - margin, caption_y - margin, die_x2 + margin, die_y2 + tick + margin)
image_height = int(round(image_width * picture.height() / picture.width()))
view.select_cell(top.cell_index(), layout_index)
view.max_hier_levels = 1
view.zoom_box(picture)
view.save_image_with_options(out_png, image_width, image_height, 0, 2, 0, picture, False)
print(f"wrote {out_png} ({image_width} x {image_height})")
