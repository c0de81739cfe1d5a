import argparse
import re

import klayout.db as db
import klayout.lay as lay

# The close-up of the patch: the nets that the patch made or rewired, with
# each wire drawn as A0's where the start layout holds the same piece and as
# new otherwise, the used spares filled by kind and the other cells on those
# nets in outline. Nothing else of the layout is drawn.
parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--touched", required=True)
parser.add_argument("--used", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True)
parser.add_argument("--width", type=int, default=2400)
parser.add_argument("--out", required=True)
args = parser.parse_args()

KINDS = [("inv", "inverter", "#2a7fff"), ("nand2", "NAND2", "#1aaa55"), ("nor2", "NOR2", "#c040c0"),
         ("aoi22", "AOI22", "#e6b800"), ("oai22", "OAI22", "#00b3b3"), ("flop", "flop", "#e02020"),
         ("buf", "buffer", "#8c5a2b")]
NEW_WIRE = "#ff6a00"
HELD_WIRE = "#7a8aa0"
OTHER_CELL = "#b0b0b0"
TEXT = "#000000"

touched = {line.split()[1] for line in open(args.touched) if line.strip()}
used = [line.strip() for line in open(args.used) if line.strip()]


def section(text, name):
    begin = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", begin)
    return text[text.index("\n", begin + 1) + 1:end + 1]


def net_pieces(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = {}
    for entry in re.split(r"(?m)^(?=    - )", section(text, "NETS")):
        match = re.match(r"    - (\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        if name not in touched or name.startswith("spare_"):
            continue
        routed = re.search(r"\+ ROUTED (.*?)(?:\n\s*\+ |;\s*$)", entry, re.S)
        pieces = []
        if routed:
            pieces = [" ".join(piece.split()) for piece in re.split(r"\bNEW\b", routed.group(1)) if piece.strip()]
        pins = re.findall(r"\( (\S+) \S+ \)", entry.split("+", 1)[0])
        nets[name] = (pieces, [pin for pin in pins if pin != "PIN"])
    return text, units, nets


final_text, units, final_nets = net_pieces(args.final)
_, _, start_nets = net_pieces(args.start)
if not final_nets:
    raise SystemExit("closeup: no touched net in the layout")

# CELL SIZES
sizes = {}
for lef in args.lef:
    for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S):
        sizes[macro] = (float(width), float(height))

cells = set(used)
for pieces, pins in final_nets.values():
    cells.update(pins)
placed = {}
for name, master, x, y in re.findall(r"(?m)^    - (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", section(final_text, "COMPONENTS")):
    if name in cells:
        placed[name] = (master, int(x) / units, int(y) / units)
missing = sorted(set(used) - set(placed))
if missing:
    raise SystemExit(f"closeup: used spares not placed in the layout: {' '.join(missing)}")

# DRAWING
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("closeup")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(db.LayerInfo(len(layers) + 1, 0, key))
    return layers[key]


def box(x0, y0, x1, y1):
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def draw_piece(piece, key, half):
    shapes = top.shapes(layer(key))
    tokens = re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: [-\d]+)? \)|RECT \( ([-\d]+) ([-\d]+) ([-\d]+) ([-\d]+) \)|(\S+)",
                        piece)
    last = None
    for x, y, rx0, ry0, rx1, ry1, word in tokens:
        if x:
            point = (last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units)
            if last is not None and point != last:
                shapes.insert(box(last[0] - half, last[1] - half, point[0] + half, point[1] + half))
            last = point
        elif rx0 and last is not None:
            shapes.insert(box(last[0] + int(rx0) / units, last[1] + int(ry0) / units,
                              last[0] + int(rx1) / units, last[1] + int(ry1) / units))
        elif word and last is not None and word.upper().startswith(("VIA", "M")) and len(word) > 3:
            shapes.insert(box(last[0] - 1.5 * half, last[1] - 1.5 * half, last[0] + 1.5 * half, last[1] + 1.5 * half))


new_count = 0
held_count = 0
for name, (pieces, pins) in final_nets.items():
    held = set(start_nets.get(name, ([], []))[0])
    for piece in pieces:
        if piece in held:
            draw_piece(piece, "held", 0.05)
            held_count += 1
        else:
            draw_piece(piece, "new", 0.08)
            new_count += 1

kind_of = {}
for name in used:
    kind = name.rsplit("_", 1)[1]
    if kind not in [k for k, _, _ in KINDS]:
        raise SystemExit(f"closeup: {name} is of no known spare kind")
    kind_of[name] = kind
for name, (master, x, y) in placed.items():
    if master not in sizes:
        raise SystemExit(f"closeup: no size for {master} of {name} in the LEF files")
    width, height = sizes[master]
    top.shapes(layer(kind_of.get(name, "other"))).insert(db.DBox(x, y, x + width, y + height))

# GROUPS
# The spares of a group lie within a few microns, too close to tell apart at
# the scale of the spine, so each used group is drawn again below, enlarged,
# with its kinds named.
x0, y0, x1, y1 = args.area
groups = {}
for name in used:
    master, x, y = placed[name]
    width, height = sizes[master]
    group = name.split("_")[1] + "_" + name.split("_")[2]
    groups[group] = groups.get(group, db.DBox()) + db.DBox(x, y, x + width, y + height)
margin = 0.6
slot = (x1 - x0) / len(groups)
magnify = min(5.0, 0.9 * slot / max(extent.width() + 2 * margin for extent in groups.values()))
inset_top = y0 - 2.5
inset_height = max(extent.height() for extent in groups.values()) + 2 * margin
inset_bottom = inset_top - inset_height * magnify
cell_layers = [kind for kind, _, _ in KINDS] + ["other"]
originals = {key: db.Region(top.begin_shapes_rec(layers[key])) for key in cell_layers if key in layers}
short = {"inv": "INV", "nand2": "NAND2", "nor2": "NOR2", "aoi22": "AOI22", "oai22": "OAI22", "flop": "FLOP",
         "buf": "BUF"}
for number, group in enumerate(sorted(groups, key=lambda name: groups[name].left)):
    frame = groups[group].enlarged(margin, margin)
    frame = db.DBox(frame.left, frame.center().y - inset_height / 2, frame.right, frame.center().y + inset_height / 2)
    left = x0 + number * slot + (slot - frame.width() * magnify) / 2
    move = db.DCplxTrans(magnify, 0, False, left - frame.left * magnify, inset_bottom - frame.bottom * magnify)
    clip = db.Region(frame.to_itype(layout.dbu))
    for key, region in originals.items():
        top.shapes(layers[key]).insert((region & clip).transformed(move.to_itrans(layout.dbu)))
    top.shapes(layer("frame")).insert(db.DPath([db.DPoint(frame.left, frame.bottom), db.DPoint(frame.left, frame.top),
                                                db.DPoint(frame.right, frame.top), db.DPoint(frame.right, frame.bottom),
                                                db.DPoint(frame.left, frame.bottom)], 0.15))
    top.shapes(layer("frame")).insert(db.DBox(move * frame.p1, move * frame.p2).enlarged(0.05, 0.05))
    top.shapes(layer("text")).insert(db.DText(f"group {group}", db.DTrans(frame.left, frame.top + 1.2)))
    top.shapes(layer("text")).insert(db.DText(f"group {group} at x = {groups[group].left:.0f} um",
                                              db.DTrans(left, inset_bottom - 3.6)))
    members = sorted((placed[name][1], name) for name in used
                     if name.split("_")[1] + "_" + name.split("_")[2] == group)
    for order, (_, name) in enumerate(members):
        master, x, y = placed[name]
        width, height = sizes[master]
        spot = move * db.DPoint(x, y + height / 2)
        above = order % 2 == 0
        row = (move * db.DPoint(0, frame.top)).y + 0.4 if above else (move * db.DPoint(0, frame.bottom)).y - 1.6
        top.shapes(layer("text")).insert(db.DText(short[kind_of[name]], db.DTrans(spot.x, row)))
        top.shapes(layer("frame")).insert(db.DPath([db.DPoint(spot.x + 0.3, row + (-0.1 if above else 1.5)),
                                                    db.DPoint(spot.x + 0.3, spot.y)], 0.08))

# LEGEND
# Below the groups, one swatch and name an entry.
swatch = 1.2
entries = [("new", "new wire of A1"), ("held", "A0 wire of a rewired net"), ("other", "cell on a rewired net")]
entries += [(kind, f"used spare {label}") for kind, label, _ in KINDS]
legend_top = inset_bottom - 5.0
column_width = (x1 - x0) / 5
for number, (key, label) in enumerate(entries):
    left = x0 + 1 + (number % 5) * column_width
    bottom = legend_top - (number // 5 + 1) * 2.8
    top.shapes(layer(key)).insert(db.DBox(left, bottom, left + 2 * swatch, bottom + swatch))
    top.shapes(layer("text")).insert(db.DText(label, db.DTrans(left + 2 * swatch + 0.8, bottom)))
legend_bottom = legend_top - ((len(entries) + 4) // 5) * 2.8 - 1.0

# IMAGE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", TEXT)
view.set_config("default-text-size", "1.4")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()
colors = {"new": NEW_WIRE, "held": HELD_WIRE, "other": OTHER_CELL, "frame": TEXT, "text": TEXT}
colors.update({kind: color for kind, _, color in KINDS})
order = ["other", "held", "new"] + [kind for kind, _, _ in KINDS] + ["frame", "text"]
view.clear_layers()
for key in order:
    if key not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(layers).index(key) + 1}/0@{index + 1}"
    color = int(colors[key][1:], 16)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if key in ("other", "frame") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
height = int(args.width * (y1 - legend_bottom) / (x1 - x0))
view.zoom_box(db.DBox(x0, legend_bottom, x1, y1))
view.save_image(args.out, args.width, height)
print(f"closeup: {len(final_nets)} nets, {new_count} new and {held_count} held wire pieces, "
      f"{len(placed)} cells, {len(used)} of them used spares")
