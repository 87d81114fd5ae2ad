#!/usr/bin/env python3
# Fails on any routed signal wire below the lowest signal layer of a routed DEF.
# Path segments and patch wires of the NETS section count, vias do not.
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ONE_VALUE = {"USE", "SOURCE", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "SHIELDNET", "XTALK",
             "ESTCAP", "WEIGHT", "FREQUENCY"}


class DefError(Exception):
    pass


def open_text(path):
    with open(path, "rb") as probe:
        gzipped = probe.read(2) == b"\x1f\x8b"
    if gzipped:
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def split_line(line):
    if '"' in line:
        tokens = re.findall(r'"[^"]*"|\S+', line)
    else:
        tokens = line.split()
    for index, token in enumerate(tokens):
        if token.startswith("#"):
            return tokens[:index]
    return tokens


# LEF
# Routing layers in their order, and the routing layers of each fixed via.
def read_lef(paths, layer_order, via_layers):
    for path in paths:
        block = None
        kind = None
        layer_type = None
        with open_text(path) as lef:
            for line in lef:
                tokens = split_line(line)
                if not tokens:
                    continue
                if block is None:
                    if tokens[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        kind, block = tokens[0], tokens[0]
                    elif tokens[0] in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "MACRO", "SITE") and len(tokens) > 1:
                        kind, block = tokens[0], tokens[1]
                        layer_type = None
                        if kind == "VIA":
                            via_layers[block] = []
                    continue
                if tokens[:2] == ["END", block]:
                    if kind == "LAYER" and layer_type == "ROUTING":
                        layer_order.append(block)
                    block = None
                    continue
                if kind == "LAYER" and tokens[0] == "TYPE" and layer_type is None and len(tokens) > 1:
                    layer_type = tokens[1]
                elif kind == "VIA" and tokens[0] == "LAYER" and len(tokens) > 1:
                    via_layers[block].append(tokens[1])
        if block is not None:
            raise DefError("%s: %s %s has no END" % (path, kind, block))
    if paths and not layer_order:
        raise DefError("no routing layers in %s" % " ".join(paths))


class Layers:
    def __init__(self, order):
        self.order = {name: index for index, name in enumerate(order)}

    def rank(self, name):
        if self.order:
            if name not in self.order:
                raise DefError("layer %s is not a routing layer of the LEF" % name)
            return self.order[name]
        match = re.fullmatch(r"(?:M|metal)(\d+)", name, re.IGNORECASE)
        if not match:
            raise DefError("layer %s has no number to order it by; give the technology LEF with --lef" % name)
        return int(match.group(1))

    def is_routing(self, name):
        if self.order:
            return name in self.order
        return re.fullmatch(r"(?:M|metal)\d+", name, re.IGNORECASE) is not None


class Tokens:
    """Tokens of one DEF section with their line numbers, one statement ahead."""

    def __init__(self, lines, first_line):
        self.lines = lines
        self.line_number = first_line
        self.pending = []
        self.ended = False

    def _fill(self):
        while not self.pending:
            line = next(self.lines, None)
            if line is None:
                return False
            self.line_number += 1
            self.pending = [(token, self.line_number) for token in split_line(line)]
        return True

    def peek(self):
        if not self._fill():
            return None, self.line_number
        return self.pending[0]

    def take(self):
        if not self._fill():
            raise DefError("the file ends inside the section")
        return self.pending.pop(0)

    def expect(self, wanted):
        token, line = self.take()
        if token != wanted:
            raise DefError("line %d: '%s' where '%s' belongs" % (line, token, wanted))
        return line


def integer(token, line):
    try:
        return int(token)
    except ValueError:
        raise DefError("line %d: '%s' is not a coordinate" % (line, token))


def read_point(tokens, previous):
    """Reads ( x y [ext] ) after its opening parenthesis."""
    values = []
    while True:
        token, line = tokens.take()
        if token == ")":
            break
        values.append((token, line))
    if len(values) not in (2, 3):
        raise DefError("line %d: a point has %d values" % (line, len(values)))
    point = []
    for axis, (token, line) in enumerate(values[:2]):
        if token == "*":
            if previous is None:
                raise DefError("line %d: '*' with no point before it" % line)
            point.append(previous[axis])
        else:
            point.append(integer(token, line))
    if len(values) == 3:
        integer(*values[2])
    return tuple(point)


# VIAS
# Generated vias name their layers, either by LAYERS or by their shapes.
def read_vias(tokens, layers, via_layers):
    while True:
        token, line = tokens.take()
        if token == "END":
            tokens.expect("VIAS")
            return
        if token != "-":
            continue
        name, _ = tokens.take()
        found = []
        while True:
            token, line = tokens.take()
            if token == ";":
                break
            if token == "LAYERS":
                found += [tokens.take()[0] for _ in range(3)]
            elif token in ("RECT", "POLYGON"):
                found.append(tokens.take()[0])
        via_layers[name] = found


def via_metals(name, layers, via_layers):
    metals = sorted({layer for layer in via_layers.get(name, []) if layers.is_routing(layer)}, key=layers.rank)
    return metals if len(metals) == 2 else None


# NETS
class Nets:
    def __init__(self, tokens, layers, via_layers, lowest):
        self.tokens = tokens
        self.layers = layers
        self.via_layers = via_layers
        self.lowest = layers.rank(lowest)
        self.segments = Counter()
        self.low_wires = defaultdict(list)
        self.count = 0

    def wire(self, net, layer, line):
        if layer is None:
            raise DefError("line %d: a wire follows via %s, whose layers are not in the DEF or a LEF given" % (line, self.via))
        self.segments[layer] += 1
        if self.layers.rank(layer) < self.lowest:
            self.low_wires[net].append((layer, line))

    def routing(self, net):
        tokens = self.tokens
        layer = None
        previous = None
        starting = True
        while True:
            token, line = tokens.peek()
            if token in (None, "+", ";", "END") or token in WIRING:
                return
            tokens.take()
            if starting:
                layer = token
                self.layers.rank(layer)
                previous = None
                starting = False
                while tokens.peek()[0] in ("TAPER", "TAPERRULE", "STYLE"):
                    keyword, _ = tokens.take()
                    if keyword != "TAPER":
                        tokens.take()
                continue
            if token == "NEW":
                starting = True
            elif token == "(":
                point = read_point(tokens, previous)
                if previous is not None:
                    self.wire(net, layer, line)
                previous = point
            elif token == "VIRTUAL":
                # The jump to a virtual point is no wire, but the path goes on from it.
                tokens.expect("(")
                previous = read_point(tokens, previous)
            elif token == "MASK":
                tokens.take()
            elif token == "RECT":
                if previous is None:
                    raise DefError("line %d: RECT with no point before it" % line)
                tokens.expect("(")
                values = [tokens.take() for _ in range(4)]
                for value, value_line in values:
                    integer(value, value_line)
                tokens.expect(")")
                self.wire(net, layer, line)
            elif re.fullmatch(r"[A-Za-z_][^\s()*]*", token):
                if previous is None:
                    raise DefError("line %d: via %s with no point before it" % (line, token))
                if tokens.peek()[0] in ORIENTATIONS:
                    tokens.take()
                self.via = token
                metals = via_metals(token, self.layers, self.via_layers)
                if metals and layer in metals:
                    layer = metals[1] if layer == metals[0] else metals[0]
                else:
                    layer = None
            else:
                raise DefError("line %d: '%s' in the routing of %s" % (line, token, net))

    def connections(self):
        tokens = self.tokens
        while tokens.peek()[0] == "(":
            tokens.take()
            while tokens.take()[0] != ")":
                pass

    def net(self):
        tokens = self.tokens
        name, line = tokens.take()
        self.count += 1
        self.connections()
        while True:
            token, line = tokens.take()
            if token == ";":
                return
            if token != "+":
                raise DefError("line %d: '%s' in net %s" % (line, token, name))
            keyword, line = tokens.take()
            if keyword in WIRING:
                self.routing(name)
            elif keyword in ONE_VALUE:
                tokens.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while tokens.peek()[0] not in ("+", ";", None):
                    tokens.take()
            elif keyword == "VPIN":
                tokens.take()
                if tokens.peek()[0] == "LAYER":
                    tokens.take()
                    tokens.take()
                for _ in range(2):
                    tokens.expect("(")
                    read_point(tokens, None)
                if tokens.peek()[0] in ("PLACED", "FIXED", "COVER"):
                    tokens.take()
                    tokens.expect("(")
                    read_point(tokens, None)
                    tokens.take()
            elif keyword == "SUBNET":
                tokens.take()
                self.connections()
                while True:
                    token, line = tokens.peek()
                    if token == "NONDEFAULTRULE":
                        tokens.take()
                        tokens.take()
                    elif token in WIRING:
                        tokens.take()
                        self.routing(name)
                    else:
                        break
            else:
                raise DefError("line %d: '+ %s' in net %s" % (line, keyword, name))

    def read(self):
        while True:
            token, line = self.tokens.take()
            if token == "END":
                self.tokens.expect("NETS")
                return
            if token != "-":
                raise DefError("line %d: '%s' where a net belongs" % (line, token))
            self.net()


def check(path, lowest, lefs):
    layer_order = []
    via_layers = {}
    read_lef(lefs, layer_order, via_layers)
    layers = Layers(layer_order)
    layers.rank(lowest)
    nets = None
    declared = None
    with open_text(path) as lines:
        line_number = 0
        for line in lines:
            line_number += 1
            tokens = split_line(line)
            if tokens[:1] == ["VIAS"]:
                section = Tokens(lines, line_number)
                read_vias(section, layers, via_layers)
                line_number = section.line_number
            elif tokens[:1] == ["NETS"]:
                if len(tokens) < 3 or tokens[2] != ";":
                    raise DefError("line %d: a NETS header without its count" % line_number)
                declared = integer(tokens[1], line_number)
                section = Tokens(lines, line_number)
                nets = Nets(section, layers, via_layers, lowest)
                nets.read()
                break
    if nets is None:
        raise DefError("no NETS section")
    if nets.count != declared:
        raise DefError("NETS declares %d nets and holds %d" % (declared, nets.count))
    return nets


def main():
    parser = argparse.ArgumentParser(description="Fails on a routed signal wire below the lowest signal layer.")
    parser.add_argument("--lowest", required=True, help="lowest signal layer, such as M2")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for layer order and vias")
    parser.add_argument("--show", type=int, default=10, help="nets to list on failure")
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    try:
        nets = check(arguments.def_file, arguments.lowest, arguments.lef)
    except (DefError, OSError, EOFError, UnicodeError) as error:
        print("FAIL: %s: %s" % (arguments.def_file, error))
        return 1

    print("%s: %d nets" % (arguments.def_file, nets.count))
    print("%-6s %10s" % ("layer", "segments"))
    for layer in sorted(nets.segments, key=nets.layers.rank):
        print("%-6s %10d" % (layer, nets.segments[layer]))
    if not nets.segments:
        print("FAIL: no routed signal wire, so the DEF is not routed")
        return 1
    if nets.low_wires:
        total = sum(len(wires) for wires in nets.low_wires.values())
        print("FAIL: %d signal wire segment%s below %s, on %d net%s" % (
            total, "s" if total > 1 else "", arguments.lowest, len(nets.low_wires), "s" if len(nets.low_wires) > 1 else ""))
        for net in list(nets.low_wires)[:arguments.show]:
            wires = nets.low_wires[net]
            print("  %s: %d on %s, first at line %d" % (net, len(wires), wires[0][0], wires[0][1]))
        return 1
    print("PASS: no signal wire below %s" % arguments.lowest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
