#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)', re.S)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Adds each cell of a Liberty file to cells: its pins, functions and state."""
    depth = 0
    cell = None
    group = None
    with open_text(path) as lines:
        for line in lines:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).replace('"', "").strip()
                if depth == 1 and kind == "cell":
                    cell = {"pins": {}, "ff": None, "latch": None, "statetable": False}
                    cells[name] = cell
                elif depth == 2 and cell is not None:
                    if kind == "pin":
                        group = cell["pins"].setdefault(name, {})
                    elif kind in ("ff", "latch"):
                        group = cell[kind] = {"names": [part.strip() for part in name.split(",")]}
                    elif kind == "statetable":
                        cell["statetable"] = True
                        group = None
                    else:
                        group = None
                depth += line.count("{") - line.count("}")
                continue
            if depth == 3 and group is not None:
                match = ATTRIBUTE.match(line)
                if match:
                    group[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth <= 1:
                cell = None
            if depth <= 2:
                group = None


def expression(text):
    """Liberty's Boolean syntax in Verilog."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b1'?b?([01])\b", r"1'b\1", text)
    return text


def direction(cell, pin):
    return cell["pins"][pin].get("direction")


def model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin in pins if direction(cell, pin) == "input")
    outputs = sorted(pin for pin in pins if direction(cell, pin) == "output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]

    # The storage variables stand in for the Liberty's internal names.
    if cell["ff"]:
        ff = cell["ff"]
        state, inverse = ff["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        clock = ff["clocked_on"]
        events = [f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"]
        update = f"{state} <= {expression(ff['next_state'])};"
        for kind, value in (("preset", "1'b1"), ("clear", "1'b0")):
            if kind in ff:
                lines.append(f"  wire {kind} = {expression(ff[kind])};")
                events.append(f"posedge {kind}")
                update = f"if ({kind}) {state} <= {value}; else {update}"
        lines.append(f"  always @({' or '.join(events)}) {update}")
    if cell["latch"]:
        latch = cell["latch"]
        state, inverse = latch["names"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @* if ({expression(latch['enable'])}) {state} <= {expression(latch['data_in'])};")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


# The integrated clock gate is a statetable in its Liberty, which is not read. Its
# latch opens while CLK is low and holds ENA | SE, and GCLK is CLK and the latch.
CLOCK_GATE = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @* if (~CLK) IQ <= ENA | SE;
  assign GCLK = CLK & IQ;
endmodule"""


def netlist_cells(paths):
    """Each master named in the netlists, with whether any instance connects a pin."""
    found = {}
    for path in paths:
        with open(path) as text:
            statement = ""
            for line in text:
                statement += line
                if ";" not in line:
                    continue
                match = INSTANCE.match(statement)
                statement = ""
                if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                    continue
                connected = "(" in match.group(3).rstrip().rstrip(";").rstrip().rstrip(")")
                found[match.group(1)] = found.get(match.group(1), False) or connected
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist whose pinless physical cells get empty modules")
    parser.add_argument("--defined", action="append", default=[],
                        help="file whose modules are not to be generated, such as macro models")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_liberty(path, cells)

    defined = set()
    for path in arguments.defined:
        with open(path) as text:
            defined.update(re.findall(r"^\s*module\s+(\w+)", text.read(), re.M))

    text = []
    for name in sorted(cells):
        cell = cells[name]
        if name in defined:
            continue
        if name.startswith("ICG") and cell["statetable"]:
            text.append(CLOCK_GATE.format(name=name))
        elif cell["statetable"]:
            continue
        else:
            text.append(model(name, cell))

    # TAPCELL, FILLER and DECAP have no Liberty, and no pins in a netlist.
    for name, connected in sorted(netlist_cells(arguments.netlist).items()):
        if name in cells or name in defined or not name.endswith(tuple(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))):
            continue
        if connected:
            sys.exit(f"FAIL cell models: {name} is connected in a netlist and has no Liberty view")
        text.append(f"module {name} ();\nendmodule")

    with open(arguments.output, "w") as output:
        output.write("\n\n".join(text) + "\n")
    print(f"{len(text)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
