#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

import cell_models
from scan_shift import read_netlists

CLOCK_PORTS = ("clk", "aclk")
SCAN_PORT = re.compile(r"scan_out(\[\d+\])?$")
SCAN_PIN = re.compile(r"scan_in(\[\d+\])?$")


def repeater(cell):
    """Input and output of a cell that only repeats or inverts its input, and whether it inverts."""
    if cell is None or cell["ff"] or cell["latch"] or cell["statetable"]:
        return None
    inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
    outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = cell["pins"][outputs[0]].get("function", "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return inputs[0], outputs[0], False
    if function == "!" + inputs[0]:
        return inputs[0], outputs[0], True
    return None


class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.alias = dict(module.assigns)
        self.ports = collections.defaultdict(list)
        for port, direction in module.ports.items():
            self.ports[self.canonical(port)].append((port, direction))

        # DRIVERS AND LOADS
        # Pins of blocks and macros without a Liberty cell have no direction
        # here, so they are loads, and drivers only of a net that nothing else drives.
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.unknown = collections.defaultdict(list)
        self.nets = {}
        for instance in module.instances:
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = self.canonical(net)
                self.nets[instance.name, pin] = net
                direction = self.direction(instance, pin)
                if direction == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
                    if direction is None:
                        self.unknown[net].append((instance, pin))

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def cell(self, instance):
        return self.cells.get(instance.master)

    def direction(self, instance, pin):
        cell = self.cell(instance)
        if cell is None:
            return None
        return cell["pins"].get(pin.split("[")[0], {}).get("direction")

    def net(self, instance, pin):
        return self.nets.get((instance.name, pin))

    def output(self, instance):
        cell = self.cell(instance)
        for pin, data in cell["pins"].items():
            if data.get("direction") == "output":
                return self.net(instance, pin)
        return None


def clock_network(netlist, clocks):
    """Nets and cells of the clock trees, and any pin reached that is not a clock pin."""
    nets = set()
    cells = set()
    stops = []
    queue = collections.deque(netlist.canonical(port) for port in clocks)
    while queue:
        net = queue.popleft()
        if net is None or net in nets:
            continue
        nets.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cell(instance)
            if cell is None:
                continue
            through = repeater(cell)
            data = cell["pins"].get(pin.split("[")[0], {})
            if through is not None:
                cells.add(instance.name)
                queue.append(netlist.net(instance, through[1]))
            elif data.get("clock_gate_clock_pin") == "true":
                cells.add(instance.name)
                queue.extend(netlist.net(instance, output) for output, item in cell["pins"].items()
                             if item.get("clock_gate_out_pin") == "true")
            elif data.get("clock") != "true":
                stops.append(f"{instance.name}/{pin}")
    return nets, cells, stops


class Classing:
    def __init__(self, netlist, clock_cells):
        self.netlist = netlist
        self.clock_cells = clock_cells
        self.lockups = {}

    def through(self, instance):
        if instance.name in self.clock_cells:
            return None
        return repeater(self.netlist.cell(instance))

    def loads(self, start):
        """Shift sinks and other sinks reached from a net through buffers, delay cells and inverters."""
        shift = 0
        functional = []
        queue = collections.deque([start])
        seen = set()
        while queue:
            net = queue.popleft()
            if net is None or net in seen:
                continue
            seen.add(net)
            for port, direction in self.netlist.ports.get(net, []):
                if direction == "output" and SCAN_PORT.match(port):
                    shift += 1
                elif direction == "output":
                    functional.append(f"port {port}")
            for instance, pin in self.netlist.loads.get(net, []):
                through = self.through(instance)
                if through is not None:
                    queue.append(self.netlist.net(instance, through[1]))
                elif self.shift_sink(instance, pin):
                    shift += 1
                else:
                    functional.append(f"{instance.name}/{pin}")
        return shift, functional

    def lockup(self, instance):
        """A latch whose output serves the shift alone."""
        if instance.name not in self.lockups:
            self.lockups[instance.name] = False
            shift, functional = self.loads(self.netlist.output(instance))
            self.lockups[instance.name] = shift > 0 and not functional
        return self.lockups[instance.name]

    def shift_sink(self, instance, pin):
        cell = self.netlist.cell(instance)
        if cell is None:
            # A block below the level, such as a slice at the top, has no Liberty cell here.
            return SCAN_PIN.match(pin) is not None
        if cell["ff"]:
            return pin == "SI"
        if cell["latch"]:
            return pin == cell["latch"].get("data_in") and self.lockup(instance)
        return False

    def source(self, instance):
        """What feeds a cell, back through buffers and inverters, and whether it is on a chain."""
        seen = set()
        while True:
            seen.add(instance.name)
            net = self.netlist.net(instance, self.through(instance)[0])
            for port, direction in self.netlist.ports.get(net, []):
                if direction == "input":
                    return f"port {port}", SCAN_PIN.match(port) is not None
            if net not in self.netlist.driver:
                pins = [f"{item.name}/{pin}" for item, pin in self.netlist.unknown.get(net, [])]
                scan = [name for name in pins if SCAN_PORT.search(name)]
                return (scan or pins or ["nothing"])[0], bool(scan)
            driver, pin = self.netlist.driver[net]
            if self.through(driver) is None or driver.name in seen:
                cell = self.netlist.cell(driver)
                chained = (cell["ff"] and "SI" in cell["pins"]) or (cell["latch"] and self.lockup(driver))
                return f"{driver.name}/{pin}", bool(chained)
            instance = driver

    def classify(self, instance):
        shift, functional = self.loads(self.netlist.net(instance, self.through(instance)[1]))
        if not shift and not functional:
            return "open", ""
        if not shift:
            return "functional", functional[0]
        if functional:
            return "both", functional[0]
        source, chained = self.source(instance)
        if not chained:
            return "both", f"fed from {source}"
        return "shift", ""

    def inverter_run(self, instance):
        """An inverter that drives, or is driven by, another inverter and nothing else."""
        def alone(first):
            net = self.netlist.output(first)
            loads = self.netlist.loads.get(net, [])
            if len(loads) != 1 or self.netlist.ports.get(net):
                return False
            second = self.through(loads[0][0])
            return second is not None and second[2]

        if alone(instance):
            return True
        driver = self.netlist.driver.get(self.netlist.net(instance, self.through(instance)[0]))
        if driver is None:
            return False
        before = self.through(driver[0])
        return before is not None and before[2] and alone(driver[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--list", required=True, help="file for the class of every buffer and delay cell")
    parser.add_argument("--reference", type=int, help="shift-only cells of the reference netlist")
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
    netlist = Netlist(module, cells)

    # CLOCK TREES
    clocks = [port for port in CLOCK_PORTS if module.ports.get(port) == "input"]
    if not clocks:
        print(f"FAIL {tag}: no clock port ({', '.join(CLOCK_PORTS)}) in {arguments.netlist}")
        sys.exit(1)
    clock_nets, clock_cells, stops = clock_network(netlist, clocks)
    failed = False
    if stops:
        print(f"FAIL {tag}: the clock network reaches {len(stops)} pins that are not clock pins, "
              f"such as {stops[0]}")
        failed = True

    # BUFFERS, DELAY CELLS AND INVERTER PAIRS
    # A lone inverter sets a polarity rather than repeating its input, so it is
    # traced through but not counted.
    classing = Classing(netlist, clock_cells)
    counted = []
    inverters = 0
    for instance in module.instances:
        through = classing.through(instance)
        if through is None:
            continue
        if through[2]:
            if not classing.inverter_run(instance):
                continue
            inverters += 1
        counted.append(instance)
    if not counted:
        print(f"FAIL {tag}: no buffer or delay cell outside the clock trees in {arguments.netlist}")
        sys.exit(1)

    # CLASS OF EACH CELL
    # A cell whose loads include a scan input and functional logic, or whose scan
    # inputs are fed from a functional gate, is counted as both and not as shift-only.
    classes = {}
    for instance in counted:
        kind, reason = classing.classify(instance)
        classes[instance.name] = (instance.master, kind, reason)

    # RESULTS
    with open(arguments.list, "w") as listing:
        for name in sorted(classes):
            master, kind, reason = classes[name]
            listing.write(f"{name} {master} {kind} {reason}".rstrip() + "\n")
    totals = collections.Counter(item[1] for item in classes.values())
    shift = totals["shift"]
    print(f"{tag}: {len(counted)} buffers and delay cells outside the clock trees "
          f"({inverters} inverters in pairs among them), {shift} on shift-only paths, "
          f"{totals['both']} on paths that also serve the function, {totals['functional']} on functional paths, "
          f"{totals['open']} with no load")
    masters = collections.Counter(item[0] for item in classes.values() if item[1] == "shift")
    print(f"{tag} shift-only by master: "
          + (", ".join(f"{master} {count}" for master, count in sorted(masters.items())) or "none"))
    print(f"{tag}: {len(clock_cells)} clock-tree cells on {len(clock_nets)} nets from "
          f"{', '.join(clocks)} left out")

    if arguments.reference is not None:
        limit = math.floor(arguments.reference * arguments.share)
        if shift > limit:
            print(f"FAIL {tag}: {shift} cells on shift-only paths, more than {limit} "
                  f"({arguments.share:g} of the reference {arguments.reference})")
            failed = True
        else:
            print(f"{tag}: {shift} on shift-only paths against at most {limit} "
                  f"({arguments.share:g} of the reference {arguments.reference})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
