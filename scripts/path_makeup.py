#!/usr/bin/env python3
"""Where the time of each path in a timing report goes."""
import argparse
import re
import sys

ROW = re.compile(r"^\s*(?P<numbers>[-\d.\s]*?)\s*(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<master>[^)]+)\)\s*$")
LINE = re.compile(r"^\s*(?P<numbers>[-\d.\s]*?)\s+(?P<text>[a-z].*)$")
MACROS = ("fakeregfile", "fakeram", "hhd_slice")


def numbers(text):
    return [float(value) for value in text.split()]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def vt(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    if found:
        return found.group(1)
    if master.startswith(MACROS):
        return "macro"
    return "other"


def read_paths(path):
    """The paths of a report_checks -format full_clock_expanded -fields input_pin report."""
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].strip(), "launch": [], "capture": [], "lines": {},
                       "section": "launch"}
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint:"):
            current["end"] = line.split(":", 1)[1].strip()
            continue
        row = ROW.match(line)
        if row:
            values = numbers(row.group("numbers"))
            if len(values) < 2:
                sys.exit("%s: unparsed row: %s" % (path, line.rstrip()))
            current[current["section"]].append((values[-2], values[-1], row.group("pin"), row.group("master")))
            continue
        other = LINE.match(line)
        if not other or not other.group("numbers").strip():
            continue
        text = other.group("text").strip()
        values = numbers(other.group("numbers"))
        if text.startswith("data arrival time"):
            current["section"] = "capture"
        elif text.startswith("slack"):
            current["slack"] = values[-1]
            current["section"] = "done"
        elif text.startswith("clock ") and text.endswith("edge)"):
            current["lines"].setdefault(current["section"] + " edge", values[-1])
        else:
            current["lines"][text] = values[0] if len(values) > 1 else values[-1]
    return [path for path in paths if "slack" in path]


def makeup(path):
    """Launch and capture latency, the launching cell, logic by threshold, wire and the margins."""
    result = {"start": path["start"].split()[0], "end": path["end"].split()[0], "slack": path["slack"],
              "cells": {}, "wire": 0.0, "stages": 0}
    launch_edge = path["lines"].get("launch edge", 0.0)
    capture_edge = path["lines"].get("capture edge", 0.0)
    rows = path["launch"]
    start = result["start"]
    # The launch point is the start register's clock pin, or the input port
    index = next((i for i, row in enumerate(rows) if instance(row[2]) == start and i + 1 < len(rows)
                  and instance(rows[i + 1][2]) == start), None)
    if index is not None:
        result["launch_latency"] = rows[index][1] - launch_edge
        result["launch_cell"] = (rows[index + 1][0], rows[index + 1][3])
        data = rows[index + 1:]
    else:
        result["launch_latency"] = path["lines"].get("input external delay", 0.0)
        result["launch_cell"] = (0.0, "input port")
        first = next(i for i, row in enumerate(rows) if row[3] == "in" and instance(row[2]) == start)
        data = rows[first:]
    previous = None
    for row in data[1:]:
        if previous is not None and instance(row[2]) == instance(previous[2]) and row[3] not in ("in", "out"):
            kind = vt(row[3])
            result["cells"][kind] = result["cells"].get(kind, 0.0) + row[0]
            result["stages"] += 1
        else:
            result["wire"] += row[0]
        previous = row
    capture = path["capture"]
    result["capture_latency"] = (capture[-1][1] - capture_edge) if capture else 0.0
    result["setup"] = path["lines"].get("library setup time", 0.0)
    result["output_delay"] = path["lines"].get("output external delay", 0.0)
    result["uncertainty"] = path["lines"].get("clock uncertainty", 0.0)
    result["pessimism"] = path["lines"].get("clock reconvergence pessimism", 0.0)
    return result


# Path groups of the ECO plan, by the endpoint's name (and the start's for paths between slices)
GROUPS = {
    "hhd_slice": [
        ("counter add and forward", r"u_lane\.(g_bank\[\d\]\.u_ram\.u_macro/wdata|forward_|update_)"),
        ("counter read address (hash)", r"u_ram\.u_macro/raddr"),
        ("minimum estimate", r"u_crossing\."),
        ("candidate table", r"u_table\."),
        ("statistics", r"u_stats\."),
        ("other", r"."),
    ],
    "hhd_top": [
        ("slice to slice or top", r"^u_slice_\d"),
        ("reporter discount sums", r"u_reporter\.u_discount\."),
        ("reporter heavy-set compare", r"u_reporter\.u_heavy\."),
        ("reporter walk and queue", r"u_reporter\.(u_walk|u_queue)\."),
        ("reporter statistics counters", r"u_reporter\.(u_regs|u_records)\."),
        ("west end: headers, timer, root", r"u_west\."),
        ("other", r"."),
    ],
}


def group_of(level, path):
    end = path["launch"][-1][2] if path["launch"] else path["end"].split()[0]
    for name, pattern in GROUPS[level]:
        if re.search(pattern, end) or (name.startswith("slice") and re.search(pattern, path["start"])):
            return name
    return "other"


def groups(level, paths):
    """Failing endpoints, WNS and TNS by group, with the make-up of each group's worst path."""
    print("group | failing ends | WNS | TNS | worst path: launch / capture latency, launch, logic L / R / SL (stages), wire")
    table = {}
    for path in paths:
        table.setdefault(group_of(level, path), []).append(path)
    for name, _ in GROUPS[level]:
        if name not in table:
            continue
        members = table[name]
        failing = [path for path in members if path["slack"] < 0]
        worst = min(members, key=lambda path: path["slack"])
        part = makeup(worst)
        cells = part["cells"]
        print("%s | %d | %+.1f | %.1f | %.1f / %.1f, %.1f %s, %.1f / %.1f / %.1f (%d), %.1f | %s -> %s" % (
            name, len(failing), worst["slack"], sum(path["slack"] for path in failing), part["launch_latency"],
            part["capture_latency"], part["launch_cell"][0], part["launch_cell"][1], cells.get("L", 0.0),
            cells.get("R", 0.0), cells.get("SL", 0.0), part["stages"], part["wire"], part["start"], part["end"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--groups", choices=sorted(GROUPS), help="sum up by the path groups of this level")
    arguments = parser.parse_args()
    paths = read_paths(arguments.report)
    if not paths:
        sys.exit("%s: no path read" % arguments.report)
    if arguments.groups:
        groups(arguments.groups, paths)
        return 0
    print("slack | launch lat | capture lat | launch cell | logic L / R / SL | stages | wire | setup | start -> end")
    for path in paths[:arguments.count]:
        part = makeup(path)
        cells = part["cells"]
        print("%+.1f | %.1f | %.1f | %.1f %s | %.1f / %.1f / %.1f | %d | %.1f | %.1f | %s -> %s" % (
            part["slack"], part["launch_latency"], part["capture_latency"], part["launch_cell"][0],
            part["launch_cell"][1], cells.get("L", 0.0), cells.get("R", 0.0), cells.get("SL", 0.0),
            part["stages"], part["wire"], part["setup"] or part["output_delay"], part["start"], part["end"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
