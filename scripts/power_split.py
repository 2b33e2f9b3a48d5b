#!/usr/bin/env python3
# Power split of a sign-off run

import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# Figures are in mW, and sums may differ from the run's own by rounding only
TOLERANCE_MW = 0.01


def fail(text):
    print(f"power split: FAIL, {text}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where} holds '{text}', not a number")
    if not math.isfinite(value):
        fail(f"{where} holds '{text}'")
    return value


def agree(name, ours, theirs, tolerance=TOLERANCE_MW, source="the instances"):
    if abs(ours - theirs) > tolerance:
        fail(f"{name} is {ours:.3f} mW from {source}, the run states {theirs:.3f} mW")


if len(sys.argv) not in (3, 4):
    fail("usage: power_split.py SIGNOFF_DIR LIMITS_TOML [OUT_TSV]")
run_dir = Path(sys.argv[1])
limits_path = Path(sys.argv[2])
out_path = Path(sys.argv[3]) if len(sys.argv) == 4 else None

# Read the stated macro figures
try:
    limits = tomllib.loads(read_text(limits_path))
except tomllib.TOMLDecodeError as error:
    fail(f"cannot parse {limits_path}: {error}")
stated = limits.get("power", {}).get("macro_mw")
if not isinstance(stated, dict) or not stated:
    fail(f"{limits_path} states no [power] macro_mw")
stated = {master: number(value, f"macro_mw.{master} of {limits_path}") for master, value in stated.items()}
corner = limits.get("power", {}).get("corner", "the default corner")

# Read the run's figures
report_path = run_dir / "report.json"
try:
    report = json.loads(read_text(report_path))
except json.JSONDecodeError as error:
    fail(f"cannot parse {report_path}: {error}")
figures = report.get("figures", {})
needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
run = {}
for name in needed:
    if name not in figures:
        fail(f"{report_path} has no figure {name}, so its power check did not run")
    run[name] = number(figures[name], f"{name} of {report_path}")
layout = [path for path in report.get("inputs", {}) if path.endswith(".def")]
print(f"power split: sign-off run {run_dir} on {', '.join(layout) or 'an unnamed layout'}, corner {corner}")

# Check that the activity covered the netlist
log_path = run_dir / "power" / "power.log"
match = re.search(r"^PINS\s+(\d+)\s*$", read_text(log_path), re.M)
if not match:
    fail(f"{log_path} does not give the annotated pin count")
print(f"power split: activity on {int(match.group(1))} pins ({log_path})")

# Sum every instance by part
instances_path = run_dir / "power" / "instances.tsv"
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
parts = {}
count = {}
spread = {}
try:
    with instances_path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            fail(f"{instances_path} has no column {', '.join(missing)}")
        for line, row in enumerate(reader, start=2):
            part = row["cell"] if row["cell"] in stated else "cells"
            values = [number(row[column], f"{column} on line {line} of {instances_path}") * 1e3
                      for column in columns[2:]]
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                fail(f"line {line} of {instances_path} does not add up")
            sums = parts.setdefault(part, [0.0, 0.0, 0.0, 0.0])
            for index, value in enumerate(values):
                sums[index] += value
            count[part] = count.get(part, 0) + 1
            if part in stated:
                low, high = spread.get(part, (values[3], values[3]))
                spread[part] = (min(low, values[3]), max(high, values[3]))
except OSError as error:
    fail(f"cannot read {instances_path}: {error.strerror}")
for master in stated:
    if master not in count:
        fail(f"{instances_path} has no instance of {master}")
if "cells" not in count:
    fail(f"{instances_path} has no standard cells")

# Hold the sums to the run's own figures
cells = parts["cells"]
liberty_macros = [sum(parts[master][index] for master in stated) for index in range(4)]
added = {master: count[master] * stated[master] for master in stated}
agree("internal power", cells[0] + liberty_macros[0], run["internal_power_mw"])
agree("switching power", cells[1] + liberty_macros[1], run["switching_power_mw"])
agree("leakage power", cells[2] + liberty_macros[2], run["leakage_power_mw"])
agree("standard-cell power", cells[3],
      run["clock_power_mw"] + run["sequential_power_mw"] + run["combinational_power_mw"])
agree("macro power", liberty_macros[3] + sum(added.values()), run["macro_power_mw"])
agree("total power", cells[3] + liberty_macros[3] + sum(added.values()), run["power_mw"])

# Check that the drop analysis drew the same total
for net in ("VDD", "VSS"):
    ir_log = run_dir / "ir" / f"{net}.log"
    match = re.search(r"^Total power\s*:\s*(\S+)\s*W", read_text(ir_log), re.M)
    if not match:
        fail(f"{ir_log} does not give the total power")
    drawn = number(match.group(1), f"total power of {ir_log}") * 1e3
    # The log gives three digits, so it agrees within one unit of the last
    agree(f"power of the {net} drop analysis", drawn, run["power_mw"], 10 ** (math.floor(math.log10(drawn)) - 2), ir_log)
    print(f"power split: {net} drop analysis drew {drawn:.3g} mW ({ir_log})")

# Print the table
rows = [("Standard cells, fill and taps included", count["cells"], *cells)]
for master in stated:
    rows.append((f"{master}, Liberty", count[master], *parts[master]))
    rows.append((f"{master}, stated {stated[master]:g} mW each", count[master], None, None, None, added[master]))
rows.append(("Total", sum(count.values()), run["internal_power_mw"], run["switching_power_mw"],
             run["leakage_power_mw"], run["power_mw"]))


def cell(value):
    return "" if value is None else f"{value:.3f}"


header = ("part", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw")
print(f"{header[0]:<44}{header[1]:>10}{header[2]:>13}{header[3]:>13}{header[4]:>13}{header[5]:>10}")
for name, instances, *values in rows:
    print(f"{name:<44}{instances:>10}" + "".join(f"{cell(value):>13}" for value in values[:3]) + f"{cell(values[3]):>10}")
print(f"power split: standard cells by group: clock {run['clock_power_mw']:.3f}, sequential "
      f"{run['sequential_power_mw']:.3f}, combinational {run['combinational_power_mw']:.3f} mW")
print(f"power split: macros {run['macro_power_mw']:.3f} mW, of which {sum(added.values()):.3f} mW stated "
      f"and {liberty_macros[3]:.3f} mW from Liberty")
for master in stated:
    low, high = spread[master]
    liberty = f"{low:.3f}" if high - low < 5e-4 else f"{low:.3f} to {high:.3f}"
    with_stated = f"{low + stated[master]:.3f}" if high - low < 5e-4 else f"{low + stated[master]:.3f} to {high + stated[master]:.3f}"
    print(f"power split: each {master} draws {liberty} mW from Liberty, {with_stated} mW with its stated {stated[master]:g} mW")
if out_path:
    out_path.parent.mkdir(parents=True, exist_ok=True)
    with out_path.open("w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        for name, instances, *values in rows:
            writer.writerow([name, instances, *[cell(value) for value in values]])
    print(f"power split: wrote {out_path}")
print("power split: PASS")
