# Floorplan picture

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(text):
    print(f"floorplan picture: FAIL, {text}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# Split LEF or DEF text into statements. END, OBS and PORT lines carry no
# semicolon, so each one is closed first.
def statements(text):
    text = re.sub(r"^(\s*(END\b.*|OBS|PORT|PROPERTYDEFINITIONS))\s*$", r"\1 ;", text, flags=re.M)
    return [part.split() for part in text.split(";")]


# Read the size, class and obstructions of every LEF macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        in_obs = False
        layer = None
        in_properties = False
        for words in statements(read_text(path)):
            if not words:
                continue
            if "PROPERTYDEFINITIONS" in words:
                in_properties = words[0] != "END"
                continue
            if in_properties:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                masters[name] = {"class": "", "size": None, "obs": []}
                words = words[2:]
                if not words:
                    continue
            if name is None:
                continue
            master = masters[name]
            if words[0] == "CLASS":
                master["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "OBS" or (words[0] == "END" and in_obs):
                in_obs = words[0] == "OBS"
                words = words[1:]
            if in_obs and words:
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and len(words) == 5:
                    master["obs"].append((layer, *map(float, words[1:5])))
            if words and words[0] == "END" and len(words) >= 2 and words[1] == name:
                name = None
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"the LEF macro {name} has no SIZE")
    return masters


# Read the outline, rows, components and pins of a DEF, up to its nets
def read_def(path):
    text = read_text(path)
    cut = re.search(r"^\s*(SPECIALNETS|NETS)\s", text, re.M)
    if cut:
        text = text[: cut.start()]
    design = {"dbu": None, "die": None, "rows": [], "components": [], "pins": []}
    section = None
    for words in statements(text):
        if not words:
            continue
        if words[0] == "END" and len(words) == 2:
            section = None
            continue
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW" and len(words) >= 11:
                design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            continue
        if words[0] != "-":
            fail(f"{path}: cannot parse '{' '.join(words[:6])}' in {section}")
        status = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
        if section == "COMPONENTS":
            if status is None:
                fail(f"{path}: the component {words[1]} is not placed")
            x, y, orient = float(words[status + 2]), float(words[status + 3]), words[status + 5]
            design["components"].append((words[1], words[2], x, y, orient))
        elif status is not None and "SPECIAL" not in words:
            design["pins"].append((words[1], float(words[status + 2]), float(words[status + 3])))
    if design["dbu"] is None or design["die"] is None or not design["rows"] or not design["components"]:
        fail(f"{path} has no units, outline, rows or components")
    scale = design["dbu"]
    design["die"] = tuple(value / scale for value in design["die"])
    return design


def footprint(master, x, y, orient):
    width, height = master["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# Measure the halo of a macro from the rows that are cut around it
def halo_box(box, rows, row_height):
    x0, y0, x1, y1 = box
    centre_x = (x0 + x1) / 2
    centre_y = (y0 + y1) / 2
    left, right, below, above = None, None, None, None
    for row_y, start, end in rows:
        if row_y < centre_y < row_y + row_height:
            if end <= x0:
                left = end if left is None else max(left, end)
            if start >= x1:
                right = start if right is None else min(right, start)
        if start < centre_x < end:
            if row_y + row_height <= y0:
                below = row_y + row_height if below is None else max(below, row_y + row_height)
            if row_y >= y1:
                above = row_y if above is None else min(above, row_y)
    return (
        x0 if left is None else left,
        y0 if below is None else below,
        x1 if right is None else right,
        y1 if above is None else above,
    )


def short_label(name):
    parts = [part[2:] if part.startswith("u_") else part for part in re.split(r"[./]", name.replace("\\", ""))]
    if parts and parts[-1] == "macro":
        parts = parts[:-1]
    return " ".join(parts)


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--monitor", required=True)
parser.add_argument("--pin-group", action="append", default=[], metavar="LABEL=PATTERN,...",
                    help="pins to name together, with _ for a space in the label")
parser.add_argument("--width", type=int, default=1000)
parser.add_argument("--out", required=True)
options = parser.parse_args()

print(f"floorplan picture: reading {len(options.lef)} LEF files and {options.def_file}")
masters = read_lefs(options.lef)
design = read_def(options.def_file)
scale = design["dbu"]

# Sort the components into standard cells and macros
cells, srams, monitor = [], [], None
skipped = 0
for name, master_name, x, y, orient in design["components"]:
    master = masters.get(master_name)
    if master is None:
        fail(f"no LEF defines {master_name}, the master of {name}")
    box = footprint(master, x / scale, y / scale, orient)
    kind = master["class"]
    if kind.startswith("BLOCK"):
        if name.replace("\\", "") == options.monitor:
            monitor = (name, master_name, box)
        else:
            srams.append((name, box))
    elif kind in ("CORE SPACER", "CORE WELLTAP", "ENDCAP PRE", "ENDCAP POST"):
        skipped += 1
    else:
        cells.append(box)
if monitor is None:
    fail(f"{options.def_file} has no macro instance {options.monitor}")
if not srams or not cells:
    fail(f"{options.def_file} has {len(srams)} SRAMs and {len(cells)} standard cells")
print(f"floorplan picture: {len(cells)} standard cells ({skipped} fill and tap cells left out), "
      f"{len(srams)} SRAMs and the monitor")

# Expand every row into its placement segment
rows = []
for site, x, y, count, step in design["rows"]:
    rows.append((y / scale, x / scale, (x + count * step) / scale))
heights = sorted({row[0] for row in rows})
row_height = min(b - a for a, b in zip(heights, heights[1:]))

# Build the picture as a layout of its own, one layer a kind of shape
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layer = {kind: layout.layer(number, 0) for number, kind in enumerate(
    ["die", "rows", "cells", "sram", "halo", "monitor", "keepout", "pins", "plates", "labels"], start=1)}


def add_box(kind, box):
    top.shapes(layer[kind]).insert(db.DBox(*box))


generator = db.TextGenerator.default_generator()


# Write a label centred on a point, on a white plate where it crosses cells
def add_text(text, x, y, height, vertical=False, plate=False):
    region = generator.text(text.upper(), layout.dbu, height / (generator.height() * generator.dbu()))
    bounds = region.bbox()
    region.transform(db.Trans(-bounds.center().x, -bounds.center().y))
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    region.transform(db.Trans(int(round(x / layout.dbu)), int(round(y / layout.dbu))))
    if plate:
        top.shapes(layer["plates"]).insert(region.bbox().enlarged(int(0.4 * height / layout.dbu)))
    top.shapes(layer["labels"]).insert(region)


add_box("die", design["die"])
for row_y, start, end in rows:
    add_box("rows", (start, row_y, end, row_y + row_height))
for box in cells:
    add_box("cells", box)

# Draw the SRAMs with their halos and names
for name, box in srams:
    add_box("halo", halo_box(box, rows, row_height))
    add_box("sram", box)
    add_text(short_label(name), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, 3.0, vertical=True)

# Draw the monitor, its halo and its routing keep-out
name, master_name, box = monitor
halo = halo_box(box, rows, row_height)
add_box("halo", halo)
add_box("monitor", box)
blocked = sorted({obs[0] for obs in masters[master_name]["obs"]})
for obs_layer, ox0, oy0, ox1, oy1 in masters[master_name]["obs"]:
    add_box("keepout", (box[0] + ox0, box[1] + oy0, box[0] + ox1, box[1] + oy1))
if not blocked:
    fail(f"the LEF of {master_name} obstructs no layer, so it has no routing keep-out")
add_text("monitor", (halo[0] + halo[2]) / 2, halo[3] + 3.0, 3.0, plate=True)
add_text(f"{blocked[0]}-{blocked[-1]} blocked" if len(blocked) > 1 else f"{blocked[0]} blocked",
         (halo[0] + halo[2]) / 2, halo[1] - 2.6, 2.4, plate=True)
print("floorplan picture: monitor halo, measured from the rows, "
      + ", ".join(f"{side} {value:.2f} um" for side, value in
                  zip(("west", "south", "east", "north"),
                      (box[0] - halo[0], box[1] - halo[1], halo[2] - box[2], halo[3] - box[3]))))
print(f"floorplan picture: monitor routing keep-out on {', '.join(blocked)}")

# Draw the pins as short marks on the edge
die = design["die"]
margin = 8.0
for name, x, y in design["pins"]:
    x, y = x / scale, y / scale
    add_box("pins", (x - 0.6, y - 0.6, x + 0.6, y + 0.6))

# Name each group of pins beside its stretch of edge
for group in options.pin_group:
    label, _, patterns = group.partition("=")
    label = label.replace("_", " ")
    members = [(x / scale, y / scale) for name, x, y in design["pins"]
               if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns.split(","))]
    if not label or not members:
        fail(f"the pin group '{group}' matches no pin")
    xs, ys = [x for x, y in members], [y for x, y in members]
    centre_x, centre_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    gaps = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        add_text(label, die[0] - margin / 2, centre_y, 3.5, vertical=True)
    elif edge == "east":
        add_text(label, die[2] + margin / 2, centre_y, 3.5, vertical=True)
    elif edge == "south":
        add_text(label, centre_x, die[1] - margin / 2, 3.5)
    else:
        add_text(label, centre_x, die[3] + margin / 2, 3.5)
    print(f"floorplan picture: {label} on the {edge} edge, {len(members)} pins")

# Render the picture on a white page with a margin for the edge labels
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
styles = {
    "rows": (0xf2f2f2, 0xf2f2f2, 0),
    "halo": (0xffd59e, 0xe08a00, 0),
    "cells": (0x7fa6d9, 0x7fa6d9, 0),
    "sram": (0xb9d6a8, 0x4d7a36, 0),
    "monitor": (0xe05555, 0x8b1a1a, 0),
    "keepout": (0x8b1a1a, 0x8b1a1a, 5),
    "die": (0xffffff, 0x000000, 1),
    "pins": (0x000000, 0x000000, 0),
    "plates": (0xffffff, 0xffffff, 0),
    "labels": (0x000000, 0x000000, 0),
}
for kind, (fill, frame, dither) in styles.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer[kind]).layer}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
target = db.DBox(die[0] - margin, die[1] - margin, die[2] + margin, die[3] + margin)
height = int(round(options.width * target.height() / target.width()))
view.save_image_with_options(options.out, options.width, height, 0, 1, 0, target, False)
print(f"floorplan picture: wrote {options.out}, {options.width} x {height} pixels")
