#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import cell_models

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|\d+|\S")

Instance = collections.namedtuple("Instance", "name master pins")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # bit name: direction
        self.instances = []
        self.assigns = []        # (target, source)
        self.loads = None

    def index(self, directions):
        """Loads of every net: (instance, pin) for cell and module inputs, and assigns."""
        self.loads = collections.defaultdict(list)
        for instance in self.instances:
            for pin, net in instance.pins.items():
                if net is not None and directions(instance.master, pin) == "input":
                    self.loads[net].append((instance, pin))
        for target, source in self.assigns:
            self.loads[source].append((None, target))


def net_name(tokens, position):
    """A net at tokens[position], with its bit select; returns the name and the next position."""
    name = tokens[position].rstrip()
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        name += "[" + tokens[position + 1] + "]"
        position += 3
    if name.startswith("\\"):
        name = name[1:]
    return name, position


def expand(tokens, position):
    """Bits of a connection: a net, a constant or a concatenation, most significant first."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = expand(tokens, position)
            bits += more
        return bits, position + 1
    if "'" in tokens[position]:
        width = int(tokens[position].split("'")[0])
        return [None] * width, position + 1
    name, position = net_name(tokens, position)
    return [name], position


def read_netlists(paths, modules):
    for path in paths:
        with open(path) as text:
            source = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text.read(), flags=re.S)
        tokens = TOKEN.findall(source)
        widths = {}
        module = None
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                widths = {}
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in ("input", "output", "inout"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position].lstrip("\\")
                        if width:
                            high, low = width
                            for bit in range(min(high, low), max(high, low) + 1):
                                module.ports[f"{name}[{bit}]"] = token
                            widths[name] = width
                        else:
                            module.ports[name] = token
                    position += 1
                position += 1
            elif token in ("wire", "reg", "supply0", "supply1", "tri"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if width and tokens[position] != ",":
                        widths[tokens[position].lstrip("\\")] = width
                    position += 1
                position += 1
            elif token == "assign":
                target, position = net_name(tokens, position + 1)
                sources, position = expand(tokens, position + 1)
                module.assigns.append((target, sources[0]))
                position += 1
            elif module is not None:
                master = token.lstrip("\\")
                name, position = net_name(tokens, position + 1)
                pins = {}
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1].lstrip("\\")
                        if tokens[position + 3] == ")":
                            bits = []
                            position += 4
                        else:
                            bits, position = expand(tokens, position + 3)
                            position += 1
                        if len(bits) == 1 and bits[0] in widths:
                            high, low = widths[bits[0]]
                            step = -1 if high >= low else 1
                            bits = [f"{bits[0]}[{bit}]" for bit in range(high, low + step, step)]
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(reversed(bits)):
                                pins[f"{pin}[{offset}]"] = bit
                    else:
                        position += 1
                module.instances.append(Instance(name, master, pins))
                position += 2
            else:
                position += 1


class Tracer:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.inversion = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin)
        cell = self.cells.get(master)
        if cell is None:
            return None
        bare = pin.split("[")[0]
        return cell["pins"].get(bare, {}).get("direction")

    def kind(self, master):
        cell = self.cells.get(master)
        if cell is None:
            return None
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]
        if cell["ff"] and "SI" in inputs:
            return "flop"
        if cell["latch"]:
            return "latch"
        if len(inputs) == 1 and len(outputs) == 1 and not cell["ff"] and not cell["statetable"]:
            return "buffer"
        return None

    def inverts(self, master, pin_in):
        """Whether a buffer, a latch or a scan flop (with SE high) inverts from pin_in."""
        if master in self.inversion:
            return self.inversion[master]
        cell = self.cells[master]
        outputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "output"]

        def evaluate(text, values):
            expression = cell_models.expression(text)
            expression = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(values.get(word.group(0), 0)), expression)
            return eval(expression.replace("1'b", "")) & 1

        results = []
        for value in (0, 1):
            values = {pin_in: value, "SE": 1}
            for storage in ("ff", "latch"):
                if cell[storage]:
                    state, inverse = cell[storage]["names"]
                    text = cell[storage]["next_state"] if storage == "ff" else cell[storage]["data_in"]
                    values[state] = evaluate(text, values)
                    values[inverse] = 1 - values[state]
            results.append(evaluate(cell["pins"][outputs[0]]["function"], values))
        if results[0] == results[1]:
            raise ValueError(f"{master}: output does not follow {pin_in}")
        self.inversion[master] = results[0] == 1
        return self.inversion[master]

    def output_net(self, instance):
        for pin, net in instance.pins.items():
            if self.direction(instance.master, pin) == "output" and net is not None:
                return net
        return None

    def sinks(self, context, net, inverted):
        """Scan sinks reached from a net through buffers, assigns and module borders."""
        found = []
        queue = collections.deque([(context, net, inverted)])
        seen = set()
        while queue:
            context, net, inverted = queue.popleft()
            if (context, net) in seen:
                continue
            seen.add((context, net))
            module = self.modules[context[-1][1]]
            for instance, pin in module.loads.get(net, []):
                if instance is None:
                    queue.append((context, pin, inverted))
                    continue
                if instance.master in self.modules:
                    child = self.modules[instance.master]
                    queue.append((context + ((instance.name, child.name),), pin, inverted))
                    continue
                kind = self.kind(instance.master)
                if kind == "buffer":
                    after = self.output_net(instance)
                    if after is not None:
                        queue.append((context, after, inverted ^ self.inverts(instance.master, pin)))
                elif kind == "flop" and pin == "SI":
                    found.append(("flop", context, instance, inverted))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", context, instance, inverted))
            if module.ports.get(net) == "output":
                if len(context) > 1:
                    parent = self.modules[context[-2][1]]
                    instance_name = context[-1][0]
                    instance = next(item for item in parent.instances if item.name == instance_name)
                    outer = instance.pins.get(net)
                    if outer is not None:
                        queue.append((context[:-1], outer, inverted))
                elif net.startswith("scan_out["):
                    found.append(("port", context, net, inverted))
        return found

    def trace(self, top, port):
        context = ((None, top),)
        net = port
        inverted = False
        flops = []
        latches = 0
        visited = set()
        while True:
            found = self.sinks(context, net, inverted)
            if not found:
                where = flops[-1] if flops else port
                return None, flops, latches, inverted, f"breaks after {where}: no scan input follows"
            if len(found) > 1:
                names = ", ".join(self.name(item) for item in found[:4])
                return None, flops, latches, inverted, f"forks after {flops[-1] if flops else port}: {names}"
            kind, context, item, inverted = found[0]
            if kind == "port":
                return item, flops, latches, inverted, None
            pin = "SI" if kind == "flop" else "D"
            inverted ^= self.inverts(item.master, pin)
            name = self.name(found[0])
            if name in visited:
                return None, flops, latches, inverted, f"loops back to {name}"
            visited.add(name)
            if kind == "flop":
                flops.append(name)
            else:
                latches += 1
            net = self.output_net(item)
            if net is None:
                return None, flops, latches, inverted, f"breaks at {name}: its output is open"

    @staticmethod
    def name(found):
        context, item = found[1], found[2]
        path = [part[0] for part in context[1:]]
        return "/".join(path + [item.name if hasattr(item, "name") else item])

    def all_flops(self, top, context=()):
        names = []
        for instance in self.modules[top].instances:
            if instance.master in self.modules:
                names += self.all_flops(instance.master, context + (instance.name,))
            elif self.kind(instance.master) == "flop":
                names.append("/".join(context + (instance.name,)))
        return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chains' lengths")
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cell_models.read_liberty(path, cells)
    modules = {}
    read_netlists(arguments.netlist, modules)
    tracer = Tracer(cells, modules)
    for module in modules.values():
        module.index(tracer.direction)

    failed = False
    lengths = []
    inversions = []
    chained = collections.Counter()
    for chain in range(arguments.chains):
        end, flops, latches, inverted, fault = tracer.trace(arguments.top, f"scan_in[{chain}]")
        chained.update(flops)
        if fault:
            print(f"FAIL scan chain {chain}: {fault} ({len(flops)} flops traced)")
            failed = True
        elif end != f"scan_out[{chain}]":
            print(f"FAIL scan chain {chain}: ends at {end}")
            failed = True
        else:
            print(f"chain {chain}: {len(flops)} flops, {latches} lockup latches, "
                  f"{'inverting' if inverted else 'not inverting'}")
        lengths.append(len(flops))
        inversions.append(int(inverted))

    every = tracer.all_flops(arguments.top)
    missing = [name for name in every if name not in chained]
    twice = [name for name, count in chained.items() if count > 1]
    print(f"{len(every)} scan flops, {sum(chained.values())} on chains")
    if missing:
        print(f"FAIL scan chains: {len(missing)} scan flops on no chain, such as {missing[0]}")
        failed = True
    if twice:
        print(f"FAIL scan chains: {len(twice)} flops on two chains, such as {twice[0]}")
        failed = True

    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {arguments.chains};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
