#!/usr/bin/env python3
# Worst path summary

import csv
import hashlib
import json
import math
import sys
from pathlib import Path

SELECTIONS = ["worst", "sram_in", "sram_out", "monitor_in", "monitor_out"]
COLUMNS = ["mode", "corner", "check", "selection", "rank", "slack_ps", "startpoint", "endpoint",
           "start_clock", "end_clock", "class", "limit", "launch_ps", "capture_ps", "skew_ps", "crpr_ps",
           "start_delay_ps", "cell_ps", "buffer_ps", "wire_ps", "cells", "buffers", "hold_buffers", "distance_um", "check_time_ps"]
RESET_PORTS = {"rst_n", "presetn"}


def fail(text):
    print(f"worst paths: FAIL, {text}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where} holds '{text}', not a number")
    if not math.isfinite(value):
        fail(f"{where} holds '{text}'")
    return value


def read_session(folder):
    path = folder / "session.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    session = {}
    for line in lines:
        key, tab, value = line.partition("\t")
        if not tab:
            fail(f"{path} has the line '{line}'")
        session[key] = value
    for key in ["mode", "corner", "check", "layout", "parasitics", "sram", "monitor", "setup_ps", "hold_ps"]:
        if key not in session:
            fail(f"{path} has no {key}")
    return session


def read_path(path):
    try:
        checks = json.loads(path.read_text()).get("checks")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    if not isinstance(checks, list) or len(checks) != 1:
        fail(f"{path} holds {len(checks or [])} paths, not one")
    check = checks[0]
    for key in ["startpoint", "endpoint", "source_path", "target_clock_path", "slack", "margin", "crpr"]:
        if key not in check:
            fail(f"{path} has no {key}")
    for index, point in enumerate(check["source_path"] + check["target_clock_path"] + check.get("source_clock_path", [])):
        for key in ["pin", "cell", "instance", "arrival", "x", "y"]:
            if key not in point:
                fail(f"point {index} of {path} has no {key}")
    if len(check["source_path"]) < 2:
        fail(f"{path} has a data path of {len(check['source_path'])} points")
    return check


def ps(value, where):
    return number(value, where) * 1e12


def classify(check, session, where):
    source = check["source_path"]
    first, last = source[0], source[-1]
    start_cell, end_cell = first["cell"], last["cell"]
    if start_cell == session["sram"]:
        return "SRAM read"
    if start_cell == session["monitor"]:
        return "monitor output"
    if end_cell == session["sram"]:
        return "SRAM input"
    if end_cell == session["monitor"]:
        return "monitor input"
    if last["pin"].endswith("/SI"):
        return "scan link"
    if first["instance"] == "":
        return "reset" if first["pin"] in RESET_PORTS else "input port"
    if last["instance"] == "":
        return "output port"
    if check.get("source_clock") != check.get("target_clock"):
        return "crossing"
    if end_cell.startswith("ICG"):
        return "clock gate enable"
    if start_cell.startswith("DLL"):
        return "lockup latch"
    return "register to register"


# Take the common path credit as a positive figure. The timer gives it with
# the opposite sign for hold, as an amount added to the required time.
def measure(check, kind, where):
    sign = 1.0 if kind == "setup" else -1.0
    source = check["source_path"]
    launch_path = check.get("source_clock_path") or []
    capture_path = check["target_clock_path"]
    launch = ps(launch_path[-1]["arrival"], where) if launch_path else 0.0
    capture = ps(capture_path[-1]["arrival"], where) if capture_path else 0.0
    start_delay = ps(source[0]["arrival"], where) - launch
    cell = buffer = wire = 0.0
    cells = buffers = hold_buffers = 0
    for before, point in zip(source, source[1:]):
        step = ps(point["arrival"], where) - ps(before["arrival"], where)
        if point["instance"] and point["instance"] == before["instance"]:
            cell += step
            cells += 1
            if point["cell"].startswith(("BUF", "HB")):
                buffers += 1
                buffer += step
            hold_buffers += point["instance"].startswith("hold")
        else:
            wire += step
    distance = 1e6 * (abs(number(source[-1]["x"], where) - number(source[0]["x"], where)) +
                      abs(number(source[-1]["y"], where) - number(source[0]["y"], where)))
    return {"launch_ps": launch, "capture_ps": capture, "skew_ps": capture - launch,
            "crpr_ps": sign * ps(check["crpr"], where), "start_delay_ps": start_delay, "cell_ps": cell, "buffer_ps": buffer, "wire_ps": wire,
            "cells": cells, "buffers": buffers, "hold_buffers": hold_buffers, "distance_um": distance,
            "check_time_ps": ps(check["margin"], where)}


# Name the share of the path that limits it. This is a rule of thumb on the
# path's parts, and the numbers beside it let the reader judge.
def limit(figures, kind, check):
    data = figures["cell_ps"] + figures["wire_ps"]
    arrival = figures["start_delay_ps"] + data
    macro_start = kind in ("SRAM read", "monitor output")
    macro_end = kind in ("SRAM input", "monitor input")
    if check == "setup":
        loss = -figures["skew_ps"] - figures["crpr_ps"]
        if macro_start and figures["start_delay_ps"] >= 0.3 * arrival:
            return f"macro's clock-to-output ({figures['start_delay_ps']:.0f} ps)"
        if kind in ("input port", "reset") and figures["start_delay_ps"] >= 0.5 * arrival:
            return f"port budget ({figures['start_delay_ps']:.0f} ps outside)"
        if loss >= 0.25 * arrival:
            return f"clock skew ({loss:.0f} ps late capture)"
        if figures["wire_ps"] >= 0.35 * data:
            return f"wire ({figures['wire_ps']:.0f} ps over {figures['distance_um']:.0f} um)"
        if figures["buffer_ps"] >= 0.35 * data:
            return (f"buffers ({figures['buffers']} of {figures['cells']} cells, {figures['buffer_ps']:.0f} ps, "
                    f"{figures['distance_um']:.0f} um from start to end)")
        return f"logic depth ({figures['cells']} cells, {figures['cell_ps']:.0f} ps)"
    gain = figures["skew_ps"] - figures["crpr_ps"]
    if macro_start:
        return f"none, macro's clock-to-output ({figures['start_delay_ps']:.0f} ps)"
    if macro_end and figures["check_time_ps"] >= gain:
        return f"macro's hold time ({figures['check_time_ps']:.0f} ps, skew {gain:.0f} ps)"
    if gain >= figures["check_time_ps"] and gain >= 0.5 * arrival:
        return f"clock skew ({gain:.0f} ps late capture)"
    return (f"short path ({figures['cells']} cells, {figures['hold_buffers']} hold buffers, "
            f"{arrival:.0f} ps against {gain:.0f} ps of skew)")


if len(sys.argv) < 5:
    fail("usage: worst_paths.py OUT_DIR SIGNOFF_DIR TOLERANCE_PS SESSION_DIR...")
out_dir = Path(sys.argv[1])
run_dir = Path(sys.argv[2])
tolerance = number(sys.argv[3], "the tolerance")
session_dirs = [Path(folder) for folder in sys.argv[4:]]

# Read the sign-off run's figures and the layout that it measured
report_path = run_dir / "report.json"
try:
    report = json.loads(report_path.read_text())
except OSError as error:
    fail(f"cannot read {report_path}: {error.strerror}")
except json.JSONDecodeError as error:
    fail(f"cannot parse {report_path}: {error}")
figures = report.get("figures", {})
measured = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")}
if len(measured) != 1:
    fail(f"{report_path} names {len(measured)} layouts among its inputs")

rows = []
compare = []
for folder in session_dirs:
    session = read_session(folder)
    name = f"{session['mode']} at {session['corner']}"

    # Check that the run measured the layout that the session read
    layout = Path(session["layout"])
    try:
        digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    except OSError as error:
        fail(f"cannot read {layout}: {error.strerror}")
    if digest not in measured.values():
        fail(f"the sign-off run in {run_dir} measured another layout than {layout}")

    # Compare the session's worst slacks with the run's
    for check in ("setup", "hold"):
        key = f"{check}_slack_{session['mode']}_{session['corner']}_ns"
        if key not in figures:
            fail(f"{report_path} has no figure {key}")
        theirs = number(figures[key], key) * 1e3
        ours = number(session[f"{check}_ps"], f"{check}_ps of {folder}")
        compare.append([session["mode"], session["corner"], check, f"{ours:.1f}", f"{theirs:.1f}", f"{ours - theirs:+.1f}"])
        print(f"worst paths: {name} {check} slack {ours:.1f} ps, sign-off {theirs:.1f} ps, difference {ours - theirs:+.1f} ps")
        if abs(ours - theirs) > tolerance:
            fail(f"{name} {check} slack differs from sign-off's by more than {tolerance:g} ps")

    # Summarize every path of the session
    for selection in SELECTIONS:
        files = sorted(folder.glob(f"{selection}_*.json"), key=lambda path: int(path.stem.rsplit("_", 1)[1]))
        if not files:
            fail(f"{folder} has no {selection} path")
        for rank, path in enumerate(files, start=1):
            check = read_path(path)
            where = str(path)
            kind = classify(check, session, where)
            parts = measure(check, session["check"], where)
            row = {"mode": session["mode"], "corner": session["corner"], "check": session["check"],
                   "selection": selection, "rank": rank, "slack_ps": ps(check["slack"], where),
                   "startpoint": check["startpoint"], "endpoint": check["endpoint"],
                   "start_clock": check.get("source_clock", ""), "end_clock": check.get("target_clock", ""),
                   "class": kind, "limit": limit(parts, kind, session["check"]), **parts}
            rows.append(row)

# Count the setup endpoints near the period by unit
near_rows = []
for folder in session_dirs:
    session = read_session(folder)
    if session["check"] != "setup":
        continue
    period = number(session.get("period_clk_ps"), f"period_clk_ps of {folder}")
    path = folder / "near.tsv"
    try:
        with path.open(newline="") as handle:
            reader = csv.DictReader(handle, delimiter="\t")
            if reader.fieldnames != ["slack_ps", "startpoint", "endpoint"]:
                fail(f"{path} has the columns {reader.fieldnames}")
            near = [(number(row["slack_ps"], str(path)), row["endpoint"]) for row in reader]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = {}
    for slack, endpoint in near:
        unit = endpoint.split(".")[0].split("/")[0]
        if "/" not in endpoint and "." not in endpoint:
            unit = "ports"
        elif unit.startswith("clockgate$"):
            unit = "bank clock gates"
        counts = units.setdefault(unit, [0, 0])
        counts[0] += slack < 0.1 * period
        counts[1] += 1
    for unit, (tenth, fifth) in sorted(units.items(), key=lambda item: -item[1][1]):
        near_rows.append([session["mode"], session["corner"], unit, tenth, fifth])
    print(f"worst paths: {session['mode']} at {session['corner']}, {len(near)} setup endpoints within "
          f"{0.2 * period:.0f} ps, {sum(tenth for tenth, _ in units.values())} within {0.1 * period:.0f} ps")

# Write the summary and the comparison
out_dir.mkdir(parents=True, exist_ok=True)
with (out_dir / "summary.tsv").open("w", newline="") as handle:
    writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([f"{row[column]:.1f}" if isinstance(row[column], float) else row[column] for column in COLUMNS])
with (out_dir / "compare.tsv").open("w", newline="") as handle:
    writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
    writer.writerow(["mode", "corner", "check", "slack_ps", "signoff_ps", "difference_ps"])
    writer.writerows(compare)

with (out_dir / "near.tsv").open("w", newline="") as handle:
    writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
    writer.writerow(["mode", "corner", "unit", "within_tenth", "within_fifth"])
    writer.writerows(near_rows)

# Print the summary
for row in rows:
    print(f"worst paths: {row['mode']:<5} {row['corner']} {row['check']:<5} {row['selection']:<11} {row['rank']} "
          f"{row['slack_ps']:7.1f} ps  {row['class']:<20} {row['limit']}")
    print(f"             {row['startpoint']} -> {row['endpoint']}")
print(f"worst paths: wrote {out_dir / 'summary.tsv'}, compare.tsv and near.tsv")
print("worst paths: PASS")
