#!/usr/bin/env python3
# Lists the GDS layers on which two layouts differ, by an XOR of the merged
# shapes of each layer over the flattened top cell, and fails where one of them
# lies at or below M1 and V0.
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers above V0, the only ones a metal-only revision may change
METAL_ONLY = re.compile(r"(M[2-9]|V[1-9])")


class CompareError(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name each number and datatype ("19 / 0 M1 drawing").
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CompareError("layer table %s: %s" % (path, error))
    names = {}
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        label = properties.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        text = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(\S.*?)\s*", label)
        if match and text:
            names[(int(match.group(1)), int(match.group(2)))] = text.group(3)
    if not names:
        raise CompareError("layer table %s names no layer" % path)
    return names


def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError("%s: no such file" % path)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError("%s: %s" % (path, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError("%s has %d top cells, one expected" % (path, len(tops)))
    return layout


def layers_of(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


# XOR BY LAYER
# Deep mode keeps the hierarchy, so cells that both layouts share cancel once
# rather than in every placement.
def xor_layer(old, new, old_index, new_index, store):
    if old_index is None:
        old_region = db.Region()
    else:
        old_region = db.Region(old.top_cell().begin_shapes_rec(old_index), store)
    if new_index is None:
        new_region = db.Region()
    else:
        new_region = db.Region(new.top_cell().begin_shapes_rec(new_index), store)
    difference = old_region ^ new_region
    if difference.is_empty():
        return 0, 0.0
    flat = difference.flatten()
    return flat.count(), flat.area() * old.dbu * old.dbu


def main():
    parser = argparse.ArgumentParser(description="Lists the mask layers that differ between two GDS files.")
    parser.add_argument("old_gds")
    parser.add_argument("new_gds")
    parser.add_argument("--layers", help="kit layer properties (.lyp) for the layer names; "
                        "default $PLATFORM_DIR or $FLOW_HOME/platforms/asap7, KLayout/asap7.lyp")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", help="file for the list of differing layers")
    arguments = parser.parse_args()

    layer_file = arguments.layers
    if layer_file is None:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
        layer_file = os.path.join(platform, "KLayout", "asap7.lyp")

    start = time.time()
    try:
        names = read_layer_names(layer_file)
        old = read_layout(arguments.old_gds)
        new = read_layout(arguments.new_gds)
        if abs(old.dbu - new.dbu) > 1e-12:
            raise CompareError("database units differ: %g and %g um" % (old.dbu, new.dbu))
        if old.top_cell().name != new.top_cell().name:
            raise CompareError("top cells differ: %s and %s" % (old.top_cell().name, new.top_cell().name))
        old_layers = layers_of(old)
        new_layers = layers_of(new)
        store = db.DeepShapeStore()
        store.threads = arguments.threads

        rows = []
        for key in sorted(set(old_layers) | set(new_layers)):
            begin = time.time()
            shapes, area = xor_layer(old, new, old_layers.get(key), new_layers.get(key), store)
            name = names.get(key, "not in the kit's layer table")
            allowed = METAL_ONLY.fullmatch(name.split()[0]) is not None and key in names
            rows.append((key, name, shapes, area, allowed, time.time() - begin))
    except (CompareError, RuntimeError) as error:
        print("FAIL: %s" % error)
        return 1

    # REPORT
    print("%s against %s, top cell %s, deep mode, %d threads" % (
        arguments.new_gds, arguments.old_gds, old.top_cell().name, arguments.threads))
    print("%-8s %-26s %10s %14s %8s  %s" % ("layer", "name", "shapes", "area um2", "seconds", "state"))
    for key, name, shapes, area, allowed, seconds in rows:
        state = "same"
        if shapes:
            state = "differs" if allowed else "DIFFERS, not allowed"
        print("%-8s %-26s %10d %14.6f %8.1f  %s" % ("%d/%d" % key, name, shapes, area, seconds, state))

    differing = [row for row in rows if row[2]]
    forbidden = [row for row in differing if not row[4]]
    masks = []
    for key, name, shapes, area, allowed, seconds in differing:
        words = name.split()
        if words[1:] == ["drawing"] and words[0] not in masks:
            masks.append(words[0])
    listing = ["# masks to order: %s against %s" % (arguments.new_gds, arguments.old_gds),
               "# layer\tname\tshapes\tarea um2"]
    listing += ["%d/%d\t%s\t%d\t%.6f" % (key + (name, shapes, area)) for key, name, shapes, area, allowed, seconds in differing]
    listing.append("masks: %s" % (" ".join(masks) if masks else "none"))
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write("\n".join(listing) + "\n")

    print("%d layers compared, %d differ, in %.1f s" % (len(rows), len(differing), time.time() - start))
    print("masks to order: %s" % (" ".join(masks) if masks else "none"))
    if forbidden:
        for key, name, shapes, area, allowed, seconds in forbidden:
            print("FAIL: %d/%d %s differs (%d shapes, %.6f um2), at or below M1 and V0 or not a metal layer"
                  % (key + (name, shapes, area)))
        return 1
    print("PASS: only metal and via layers above V0 differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
