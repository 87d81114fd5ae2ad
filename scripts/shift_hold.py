#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

import cell_models
from scan_shift import read_netlists

HOLD_NAME = re.compile(r"hold\d+$")
HOLD_MASTER = re.compile(r"(HB\d+xp67|BUF)")
SCAN_PORT = re.compile(r"scan_out(\[\d+\])?$")
SCAN_PIN = re.compile(r"scan_in(\[\d+\])?$")


def buffer_pins(cell):
    """Input and output of a cell that only repeats its input, or None."""
    if cell is None or cell["ff"] or cell["latch"] or cell["statetable"]:
        return None
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    if cell["pins"][outputs[0]].get("function", "").replace(" ", "").strip("()") != inputs[0]:
        return None
    return inputs[0], outputs[0]


def shift_sink(instance, pin, cells):
    master = instance.master
    if master.startswith("SDFH") and pin == "SI":
        return True
    if master.startswith("DLL") and "lockup" in instance.name and pin == "D":
        return True
    # A block below the level, such as a slice at the top, has no Liberty cell here.
    return master not in cells and SCAN_PIN.match(pin) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--list", required=True, help="file for the class of every hold cell")
    parser.add_argument("--reference", type=int, help="shift-only hold cells of the reference netlist")
    parser.add_argument("--share", type=float, default=0.5, help="largest share of the reference allowed")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    tag = f"shift hold {arguments.top}"

    cells = {}
    for path in arguments.liberty:
        cell_models.read_liberty(path, cells)
    modules = {}
    read_netlists([arguments.netlist], modules)
    module = modules.get(arguments.top)
    if module is None or not module.instances:
        print(f"FAIL {tag}: no module {arguments.top} with instances in {arguments.netlist}")
        sys.exit(1)

    # CONNECTIONS BY NET
    connections = collections.defaultdict(list)
    for instance in module.instances:
        for pin, net in instance.pins.items():
            if net is not None:
                connections[net].append((instance, pin))
    assigned = collections.defaultdict(list)
    for target, source in module.assigns:
        assigned[source].append(target)

    # HOLD CELLS
    holds = [instance for instance in module.instances if HOLD_NAME.match(instance.name)]
    if not holds:
        print(f"FAIL {tag}: no hold cell (hold<N>) in {arguments.netlist}")
        sys.exit(1)
    odd = [item for item in holds
           if not HOLD_MASTER.match(item.master) or buffer_pins(cells.get(item.master)) is None]
    if odd:
        print(f"FAIL {tag}: {len(odd)} hold cells are not buffers or delay cells of the kit, "
              f"such as {odd[0].name} ({odd[0].master})")
        sys.exit(1)

    # SINKS OF EACH HOLD CELL
    # The walk goes on through buffers and delay cells, and the first other sink
    # that does not serve the shift makes the cell functional.
    failed = False
    classes = {}
    for hold in holds:
        _, output = buffer_pins(cells[hold.master])
        queue = collections.deque([hold.pins.get(output)])
        seen = set()
        sinks = 0
        functional = None
        while queue and functional is None:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            queue.extend(assigned.get(net, []))
            if module.ports.get(net) == "output":
                sinks += 1
                if not SCAN_PORT.match(net):
                    functional = f"port {net}"
            for instance, pin in connections.get(net, []):
                cell = cells.get(instance.master)
                if cell is not None and cell["pins"].get(pin.split("[")[0], {}).get("direction") == "output":
                    continue
                repeater = buffer_pins(cell)
                if repeater is not None and pin == repeater[0]:
                    queue.append(instance.pins.get(repeater[1]))
                    continue
                sinks += 1
                if not shift_sink(instance, pin, cells):
                    functional = f"{instance.name}/{pin}"
                    break
        if sinks == 0:
            print(f"FAIL {tag}: {hold.name} reaches no sink")
            failed = True
        classes[hold.name] = (hold.master, "functional" if functional else "shift", functional or "")

    # RESULTS
    shift = sum(1 for item in classes.values() if item[1] == "shift")
    functional = len(classes) - shift
    with open(arguments.list, "w") as listing:
        for name in sorted(classes, key=lambda item: int(item[4:])):
            master, kind, reason = classes[name]
            listing.write(f"{name} {master} {kind} {reason}".rstrip() + "\n")
    masters = collections.Counter(item.master for item in holds)
    print(f"{tag}: {len(holds)} hold cells, {shift} on shift-only paths, {functional} on functional paths")
    print(f"{tag} by master: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    others = collections.Counter(item.master for item in module.instances
                                 if item.master.startswith("HB") and not HOLD_NAME.match(item.name))
    if others:
        print(f"{tag}: {sum(others.values())} delay cells of other names not counted "
              f"({', '.join(f'{master} {count}' for master, count in sorted(others.items()))})")

    if arguments.reference is not None:
        limit = math.floor(arguments.reference * arguments.share)
        if shift > limit:
            print(f"FAIL {tag}: {shift} hold cells on shift-only paths, more than {limit} "
                  f"({arguments.share:g} of the reference {arguments.reference})")
            failed = True
        else:
            print(f"{tag}: {shift} on shift-only paths against at most {limit} "
                  f"({arguments.share:g} of the reference {arguments.reference})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
