#!/usr/bin/env python3
"""Hold cell tables"""
import collections
import csv
import re
import sys

CLASSES = ["input_port", "sram", "register", "scan_link", "crossing", "clock_gate", "lockup", "monitor",
           "output_port"]
GROUPS = ["hold", "data", "clock", "constant"]
SCENE = re.compile(r"^(func|shift)_(SS|FF)$")


def fail(message):
    sys.exit(f"hold summary: {message}")


def read(path, columns, empty=False):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            rows = list(reader)
            header = reader.fieldnames or []
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    if not rows and not empty:
        fail(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            fail(f"{path} line {number} has {len(row)} fields, not {len(header)}")
    return rows


def number(path, row, column):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: {row[column]!r} in column {column} is no number")


def check(path, row, column, allowed):
    if row[column] not in allowed:
        fail(f"{path}: cannot class {row[column]!r} in column {column}")


def table(title, header, lines):
    print(f"hold summary: {title}")
    widths = [max(len(str(line[index])) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        cells = [str(line[0]).ljust(widths[0])] + [str(value).rjust(width) for value, width in zip(line[1:], widths[1:])]
        print("  " + "  ".join(cells))


def stem(name):
    return re.sub(r"[0-9_]+$", "", name) or "unnamed"


endpoints_path, cells_path = sys.argv[1:3]
endpoints = read(endpoints_path, ["scene", "endpoint", "class", "slack"], empty=True)
cells = read(cells_path, ["cell", "master", "area", "stage", "by_name", "group", "class", "scene", "misses"])

# Check every line before counting
for row in endpoints:
    check(endpoints_path, row, "class", CLASSES)
    if not SCENE.match(row["scene"]):
        fail(f"{endpoints_path}: cannot read the scene {row['scene']!r}")
    number(endpoints_path, row, "slack")
for row in cells:
    check(cells_path, row, "group", GROUPS)
    check(cells_path, row, "by_name", ["0", "1"])
    row["area"] = number(cells_path, row, "area")
    if row["group"] in ("hold", "data"):
        check(cells_path, row, "class", CLASSES)
        if not SCENE.match(row["scene"]):
            fail(f"{cells_path}: cannot read the scene {row['scene']!r} of {row['cell']}")
        if row["misses"] != "-" and not all(SCENE.match(scene) for scene in row["misses"].split("+")):
            fail(f"{cells_path}: cannot read the scenes {row['misses']!r} of {row['cell']}")
    elif row["class"] != "-":
        fail(f"{cells_path}: {row['cell']} is set apart but has the class {row['class']!r}")
hold = [row for row in cells if row["group"] == "hold"]
if not hold:
    fail(f"{cells_path} holds no hold cell")

# Endpoints under the margin before repair, by class and scene
scenes = sorted({row["scene"] for row in endpoints})
counts = collections.Counter((row["class"], row["scene"]) for row in endpoints)
classes = [name for name in CLASSES if any(row["class"] == name for row in endpoints)]
if endpoints:
    table("endpoints under the margin after the tree, before repair", ["class"] + scenes,
          [[name] + [counts[name, scene] for scene in scenes] for name in classes])
else:
    print("hold summary: no endpoint under the margin after the tree, before repair")

# Hold cells by class: the count by name beside the count by cause
classes = [name for name in CLASSES if any(row["class"] == name and (row["group"] == "hold" or row["by_name"] == "1")
                                           for row in cells)]
by_name = collections.Counter(row["class"] for row in cells if row["by_name"] == "1")
counted = collections.Counter(row["class"] for row in hold)
area = collections.defaultdict(float)
for row in hold:
    area[row["class"]] += row["area"]
other = collections.Counter(row["class"] for row in hold if row["by_name"] == "0")
spare = collections.Counter(row["class"] for row in hold if row["misses"] == "-")
lines = [[name, by_name[name], counted[name], f"{area[name]:.1f}", other[name], spare[name]] for name in classes]
lines.append(["total", sum(by_name.values()), len(hold), f"{sum(area.values()):.1f}", sum(other.values()),
              sum(spare.values())])
table("hold cells by class", ["class", "by name", "hold cells", "area um2", "not named hold", "no scene needs"], lines)

# Hold cells by stage, where the stages are known
stages = list(dict.fromkeys(row["stage"] for row in cells))
if stages != ["-"]:
    if "-" in stages:
        fail(f"{cells_path} names the stage of some cells only")
    counts = collections.Counter((row["class"], row["stage"]) for row in hold)
    table("hold cells by class and the stage that placed them", ["class"] + stages + ["total"],
          [[name] + [counts[name, stage] for stage in stages] + [counted[name]] for name in classes if counted[name]])

# Hold cells by the stem of their names, which tells the step that placed them
stems = collections.Counter(stem(row["cell"]) for row in hold)
counts = collections.Counter((row["class"], stem(row["cell"])) for row in hold)
order = [name for name, count in stems.most_common()]
table("hold cells by class and name stem", ["class"] + order,
      [[name] + [counts[name, item] for item in order] for name in classes if counted[name]])

# Scenes in which each hold cell's path would miss without its cells
counts = collections.Counter(scene for row in hold if row["misses"] != "-" for scene in row["misses"].split("+"))
print("hold summary: hold cells whose path would miss the margin without them, by scene: "
      + ", ".join(f"{scene} {counts[scene]}" for scene in sorted(counts)))

# Buffers and delay cells that are no hold cells
lines = []
for group, title in [("data", "other data path"), ("clock", "clock network"), ("constant", "constant nets")]:
    rows = [row for row in cells if row["group"] == group]
    lines.append([title, len(rows), f"{sum(row['area'] for row in rows):.1f}",
                  sum(1 for row in rows if row["by_name"] == "1")])
table("buffers and delay cells that are no hold cells", ["group", "cells", "area um2", "by name"], lines)

masters = collections.Counter(row["master"] for row in hold)
print("hold summary: cells " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
print(f"hold summary: {len(hold)} hold cells ({sum(by_name.values())} by name), "
      f"{sum(row['area'] for row in hold):.1f} um2")
