#!/usr/bin/env python3
"""Hold buffer tables"""
import collections
import csv
import sys


def read(path, columns):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"hold summary: {path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        sys.exit(f"hold summary: {path} lacks the columns {', '.join(missing)}")
    return rows


def table(title, counts, rows, columns):
    print(f"hold summary: {title}")
    print("  " + "class".ljust(14) + "".join(column.rjust(10) for column in columns) + "total".rjust(10))
    for row in rows:
        values = [counts.get((row, column), 0) for column in columns]
        print("  " + row.ljust(14) + "".join(str(value).rjust(10) for value in values) + str(sum(values)).rjust(10))


endpoints = read(sys.argv[1], ["scene", "endpoint", "class", "slack"])
buffers = read(sys.argv[2], ["buffer", "master", "stage", "class", "scene"])

# Endpoints under the margin before repair, by class and scene
scenes = sorted({row["scene"] for row in endpoints})
counts = collections.Counter((row["class"], row["scene"]) for row in endpoints)
classes = sorted({row["class"] for row in endpoints})
table("endpoints under the margin after the tree, before repair", counts, classes, scenes)

# Hold buffers of the layout, by class and stage, and by class and scene
def short(name):
    return "mixed" if name.startswith("mixed") else name

stages = ["cts", "route", "eco"]
counts = collections.Counter((short(row["class"]), row["stage"]) for row in buffers)
classes = sorted({short(row["class"]) for row in buffers})
table("hold buffers by stage", counts, classes, stages)
counts = collections.Counter((short(row["class"]), row["scene"] or "none") for row in buffers)
table("hold buffers by the mode and corner of their endpoints' worst hold", counts, classes,
      sorted({row["scene"] or "none" for row in buffers}))
masters = collections.Counter(row["master"] for row in buffers)
print("hold summary: cells " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
print(f"hold summary: {len(buffers)} hold buffers")
