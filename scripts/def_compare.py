#!/usr/bin/env python3
# Compares two DEFs of one level for a metal-only change: nets whose wiring or
# connections differ, against a list of nets that may change, and every change
# of cells, pins, supplies, outline, rows and tracks.
import argparse
import fnmatch
import sys
from collections import Counter

from signal_layers import open_text, split_line

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "SOURCE", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "SHIELDNET", "XTALK",
               "ESTCAP", "WEIGHT", "FREQUENCY"}
COMPONENT_OPTIONS = {"SOURCE": 1, "EEQMASTER": 1, "WEIGHT": 1, "REGION": 1, "MASKSHIFT": 1}

# Sections whose statements are held as text by name, and what a change does
NAMED_SECTIONS = {"PINS": "fail", "SPECIALNETS": "fail", "NONDEFAULTRULES": "fail", "VIAS": "vias",
                  "STYLES": "fail", "FILLS": "fail", "SLOTS": "fail", "REGIONS": "report",
                  "GROUPS": "report", "SCANCHAINS": "report", "PINPROPERTIES": "report",
                  "BLOCKAGES": "report", "PROPERTYDEFINITIONS": "report"}
TOP_STATEMENTS = {"DESIGN": "fail", "UNITS": "fail", "DIEAREA": "fail", "ROW": "fail", "TRACKS": "fail",
                  "COMPONENTMASKSHIFT": "fail", "GCELLGRID": "report", "VERSION": "report",
                  "DIVIDERCHAR": "report", "BUSBITCHARS": "report", "TECHNOLOGY": "report",
                  "HISTORY": "report"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# STATEMENTS
# Yields (tokens, first line) for each statement up to its semicolon, and
# (["END", SECTION], line) for the end of a section.
def statements(path):
    pending = []
    first = 0
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            tokens = split_line(line)
            if not tokens:
                continue
            if not pending:
                first = number
                if tokens[0] == "END":
                    if len(tokens) != 2:
                        raise DefError("line %d: '%s'" % (number, line.strip()))
                    yield tokens, number
                    continue
            for token in tokens:
                if token == ";":
                    yield pending, first
                    pending = []
                    first = number
                elif token.endswith(";") and not token.startswith('"'):
                    raise DefError("line %d: '%s' runs into its semicolon" % (number, token))
                else:
                    pending.append(token)
    if pending:
        raise DefError("the file ends inside a statement from line %d" % first)


def integer(token, line):
    try:
        return int(token)
    except ValueError:
        raise DefError("line %d: '%s' is not a number" % (line, token))


class Reader:
    def __init__(self, tokens, line):
        self.tokens = tokens
        self.line = line
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            raise DefError("statement at line %d ends early" % self.line)
        self.index += 1
        return self.tokens[self.index - 1]

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            raise DefError("statement at line %d: '%s' where '%s' belongs" % (self.line, token, wanted))

    def number(self):
        return integer(self.take(), self.line)

    def point(self, previous):
        self.expect("(")
        values = []
        while self.peek() != ")":
            values.append(self.take())
        self.take()
        if len(values) not in (2, 3):
            raise DefError("statement at line %d: a point has %d values" % (self.line, len(values)))
        for axis, value in enumerate(values):
            if value == "*" and axis < 2:
                if previous is None:
                    raise DefError("statement at line %d: '*' with no point before it" % self.line)
            else:
                integer(value, self.line)
        return values


# COMPONENTS
def read_component(reader):
    reader.expect("-")
    name = reader.take()
    master = reader.take()
    placement = ("UNPLACED",)
    others = []
    while reader.peek() is not None:
        reader.expect("+")
        keyword = reader.take()
        if keyword in ("PLACED", "FIXED", "COVER"):
            x, y = reader.point(None)[:2]
            orientation = reader.take()
            if orientation not in ORIENTATIONS:
                raise DefError("statement at line %d: '%s' is no orientation" % (reader.line, orientation))
            placement = (keyword, int(x), int(y), orientation)
        elif keyword == "UNPLACED":
            placement = ("UNPLACED",)
        elif keyword in COMPONENT_OPTIONS:
            others.append("%s %s" % (keyword, reader.take()))
        elif keyword == "HALO":
            values = [reader.take()]
            if values[0] == "SOFT":
                values.append(reader.take())
            values += [reader.take() for _ in range(3)]
            for value in values[-4:]:
                integer(value, reader.line)
            others.append("HALO " + " ".join(values))
        elif keyword == "ROUTEHALO":
            others.append("ROUTEHALO %d %s %s" % (reader.number(), reader.take(), reader.take()))
        elif keyword == "PROPERTY":
            values = []
            while reader.peek() not in ("+", None):
                values.append(reader.take())
            others.append("PROPERTY " + " ".join(values))
        else:
            raise DefError("statement at line %d: '+ %s' in component %s" % (reader.line, keyword, name))
    return name, (master, placement, tuple(sorted(others)))


# NETS
# A net's wiring is held as its paths, each the text from its layer to the next
# NEW. Paths are sorted, since their order carries no meaning, while the points
# inside a path keep theirs ('*' repeats the point before).
def read_path(reader, status, paths):
    tokens = [reader.take()]
    if tokens[0] in WIRING or tokens[0] in ("NEW", "+", "(") or tokens[0].isdigit():
        raise DefError("statement at line %d: '%s' where a layer belongs" % (reader.line, tokens[0]))
    while reader.peek() in ("TAPER", "TAPERRULE", "STYLE"):
        keyword = reader.take()
        tokens.append(keyword)
        if keyword != "TAPER":
            tokens.append(reader.take())
    previous = None
    while reader.peek() not in (None, "+", "NEW"):
        token = reader.peek()
        if token == "(":
            point = reader.point(previous)
            tokens += ["("] + point + [")"]
            previous = point
        elif token in ("RECT", "VIRTUAL"):
            reader.take()
            if previous is None:
                raise DefError("statement at line %d: %s with no point before it" % (reader.line, token))
            reader.expect("(")
            values = [reader.take() for _ in range(4 if token == "RECT" else 2)]
            reader.expect(")")
            for value in values:
                if value != "*":
                    integer(value, reader.line)
            tokens += [token, "("] + values + [")"]
        elif token == "MASK":
            reader.take()
            tokens += ["MASK", str(reader.number())]
        elif token[0].isalpha() or token[0] == "_":
            reader.take()
            if previous is None:
                raise DefError("statement at line %d: via %s with no point before it" % (reader.line, token))
            tokens.append(token)
            if reader.peek() in ORIENTATIONS:
                tokens.append(reader.take())
        else:
            raise DefError("statement at line %d: '%s' in a wiring path" % (reader.line, token))
    paths.append((status, " ".join(tokens)))


def read_net(reader):
    reader.expect("-")
    name = reader.take()
    if name == "MUSTJOIN":
        raise DefError("statement at line %d: MUSTJOIN nets are not read" % reader.line)
    connections = []
    while reader.peek() == "(":
        reader.take()
        instance = reader.take()
        pin = reader.take()
        if reader.peek() == "+":
            reader.take()
            reader.expect("SYNTHESIZED")
        reader.expect(")")
        connections.append((instance, pin))
    options = []
    paths = []
    while reader.peek() is not None:
        reader.expect("+")
        keyword = reader.take()
        if keyword in WIRING:
            read_path(reader, keyword, paths)
            while reader.peek() == "NEW":
                reader.take()
                read_path(reader, keyword, paths)
        elif keyword in NET_OPTIONS:
            options.append("%s %s" % (keyword, reader.take()))
        elif keyword == "FIXEDBUMP":
            options.append(keyword)
        elif keyword == "PROPERTY":
            values = []
            while reader.peek() not in ("+", None):
                values.append(reader.take())
            options.append("PROPERTY " + " ".join(values))
        else:
            raise DefError("statement at line %d: '+ %s' in net %s is not read by this comparison" % (reader.line, keyword, name))
    return name, (tuple(sorted(connections)), tuple(sorted(options)),
                  tuple(sorted(text for status, text in paths)), tuple(sorted(paths)))


# WHOLE FILE
class Design:
    def __init__(self, path):
        self.path = path
        self.top = {}
        self.sections = {}
        self.components = {}
        self.nets = {}
        self.clock = set()
        try:
            self.read()
        except DefError as error:
            raise DefError("%s: %s" % (path, error))

    def read(self):
        section = None
        declared = 0
        count = 0
        ended = False
        for tokens, line in statements(self.path):
            if ended:
                raise DefError("line %d: '%s' after END DESIGN" % (line, " ".join(tokens[:3])))
            keyword = tokens[0]
            if section is None:
                if keyword == "END":
                    if tokens[1] != "DESIGN":
                        raise DefError("line %d: END %s outside its section" % (line, tokens[1]))
                    ended = True
                elif keyword in ("COMPONENTS", "NETS") or keyword in NAMED_SECTIONS:
                    section = keyword
                    declared = integer(tokens[1], line) if len(tokens) > 1 else None
                    count = 0
                    if len(tokens) > 2 or (declared is None and keyword != "PROPERTYDEFINITIONS"):
                        raise DefError("line %d: '%s' is no section header" % (line, " ".join(tokens)))
                    if section in self.sections or (section == "COMPONENTS" and self.components) \
                            or (section == "NETS" and self.nets):
                        raise DefError("line %d: a second %s section" % (line, section))
                    if section in NAMED_SECTIONS:
                        self.sections[section] = {}
                elif keyword in TOP_STATEMENTS:
                    # Rows are keyed by name, tracks and grids by their direction and layer.
                    if keyword == "ROW":
                        key = "ROW " + tokens[1]
                    elif keyword in ("TRACKS", "GCELLGRID"):
                        key = " ".join([keyword, tokens[1]] + (tokens[tokens.index("LAYER"):] if "LAYER" in tokens else []))
                    else:
                        key = keyword
                    text = " ".join(tokens)
                    if key in self.top:
                        text = self.top[key] + " | " + text
                    self.top[key] = text
                else:
                    raise DefError("line %d: '%s' is not read by this comparison" % (line, keyword))
                continue

            if keyword == "END":
                if tokens[1] != section:
                    raise DefError("line %d: END %s inside %s" % (line, tokens[1], section))
                if declared is not None and count != declared:
                    raise DefError("%s declares %d and holds %d" % (section, declared, count))
                section = None
                continue
            count += 1
            reader = Reader(tokens, line)
            if section == "COMPONENTS":
                name, record = read_component(reader)
                target = self.components
            elif section == "NETS":
                name, record = read_net(reader)
                target = self.nets
                if "USE CLOCK" in record[1]:
                    self.clock.add(plain(name))
            else:
                if section == "PROPERTYDEFINITIONS":
                    name = " ".join(tokens[:2])
                elif tokens[0] != "-":
                    raise DefError("line %d: '%s' where a statement of %s begins" % (line, tokens[0], section))
                elif section in ("BLOCKAGES", "FILLS", "SLOTS"):
                    name = " ".join(tokens)
                else:
                    name = tokens[1]
                record = " ".join(tokens)
                target = self.sections[section]
            if name in target:
                if section not in ("BLOCKAGES", "FILLS", "SLOTS"):
                    raise DefError("line %d: %s appears twice in %s" % (line, name, section))
                target[name + " #%d" % count] = record
            else:
                target[name] = record
        if section is not None:
            raise DefError("the %s section has no END" % section)
        if not ended:
            raise DefError("no END DESIGN")
        if not self.nets:
            raise DefError("no NETS section")


def compare_texts(old, new):
    added = sorted(set(new) - set(old))
    removed = sorted(set(old) - set(new))
    changed = sorted(key for key in set(old) & set(new) if old[key] != new[key])
    return added, removed, changed


def report(text):
    print(text.rstrip())


def show(names, limit):
    names = list(names)
    text = " ".join(names[:limit])
    if len(names) > limit:
        text += " ... (%d more)" % (len(names) - limit)
    return text


def main():
    parser = argparse.ArgumentParser(description="Compares two DEFs of one level for a metal-only change.")
    parser.add_argument("old_def")
    parser.add_argument("new_def")
    parser.add_argument("--allow", nargs="+", action="extend", default=[], metavar="NET",
                        help="nets that may change (after the two DEFs)")
    parser.add_argument("--allow-file", action="append", default=[], help="file of nets that may change, one a line")
    parser.add_argument("--clock-file", action="append", default=[], help="file of further clock nets, one a line")
    parser.add_argument("--clock-pattern", action="append", default=None,
                        help="name pattern of clock nets (default clknet*), besides the nets with USE CLOCK")
    parser.add_argument("--show", type=int, default=40, help="names to list in each line")
    arguments = parser.parse_args()

    # ALLOWED AND CLOCK NETS
    def names_in(paths):
        found = set()
        for path in paths:
            with open(path) as listing:
                for line in listing:
                    line = line.split("#")[0].strip()
                    if line:
                        found.update(plain(word) for word in line.split())
        return found

    try:
        allowed = {plain(name) for name in arguments.allow} | names_in(arguments.allow_file)
        extra_clock = names_in(arguments.clock_file)
        old = Design(arguments.old_def)
        new = Design(arguments.new_def)
    except (DefError, OSError, EOFError, UnicodeError) as error:
        print("FAIL: %s" % error)
        return 1
    patterns = arguments.clock_pattern or ["clknet*"]
    failures = []
    print("%s against %s" % (arguments.new_def, arguments.old_def))

    # NETS
    def is_clock(name):
        name = plain(name)
        return name in old.clock or name in new.clock or name in extra_clock \
            or any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)

    added = sorted(set(new.nets) - set(old.nets))
    removed = sorted(set(old.nets) - set(new.nets))
    kinds = {"wiring": [], "connections": [], "attributes": []}
    status_only = []
    for name in sorted(set(old.nets) & set(new.nets)):
        before = old.nets[name]
        after = new.nets[name]
        if before == after:
            continue
        found = False
        for index, kind in ((2, "wiring"), (0, "connections"), (1, "attributes")):
            if before[index] != after[index]:
                kinds[kind].append(name)
                found = True
        if not found:
            status_only.append(name)
    differing = sorted(set(kinds["wiring"]) | set(kinds["connections"]) | set(kinds["attributes"]) |
                       set(added) | set(removed))
    clock_count = sum(1 for name in set(old.nets) | set(new.nets) if is_clock(name))
    print("nets: %d before, %d after, %d clock nets (USE CLOCK, %s%s)" % (
        len(old.nets), len(new.nets), clock_count, " ".join(patterns), ", clock file" if extra_clock else ""))
    for kind, label in (("wiring", "wiring differs"), ("connections", "connections differ"),
                        ("attributes", "attributes differ")):
        report("  %s: %d %s" % (label, len(kinds[kind]), show(kinds[kind], arguments.show)))
    report("  nets added: %d %s" % (len(added), show(added, arguments.show)))
    report("  nets removed: %d %s" % (len(removed), show(removed, arguments.show)))
    report("  wiring status only (ROUTED, FIXED, COVER), shapes equal: %d %s" % (
        len(status_only), show(status_only, arguments.show)))
    unexpected = [name for name in differing if plain(name) not in allowed]
    clocks = [name for name in differing if is_clock(name)]
    expected = [name for name in differing if plain(name) in allowed]
    print("differing nets: %d, %d of them allowed, %d not allowed, %d clock nets" % (
        len(differing), len(expected), len(unexpected), len(clocks)))
    present = {plain(name) for name in set(old.nets) | set(new.nets)}
    unchanged = sorted(name for name in allowed if name in present and name not in {plain(n) for n in differing})
    missing = sorted(name for name in allowed if name not in present)
    if allowed:
        print("allowed nets: %d, %d changed, %d unchanged, %d in neither DEF" % (
            len(allowed), len(expected), len(unchanged), len(missing)))
        if unchanged:
            print("  unchanged: %s" % show(unchanged, arguments.show))
        if missing:
            print("  in neither DEF: %s" % show(missing, arguments.show))
    if unexpected:
        failures.append("%d nets differ that are not allowed: %s" % (len(unexpected), show(unexpected, arguments.show)))
    if clocks:
        failures.append("%d clock nets differ: %s" % (len(clocks), show(clocks, arguments.show)))

    # COMPONENTS
    added, removed, changed = compare_texts(old.components, new.components)
    moves = {"master": [], "placement": [], "status": [], "attributes": []}
    for name in changed:
        master, placement, others = old.components[name]
        new_master, new_placement, new_others = new.components[name]
        if master != new_master:
            moves["master"].append(name)
        if placement[0] != new_placement[0]:
            moves["status"].append(name)
        if placement[1:] != new_placement[1:]:
            moves["placement"].append(name)
        if others != new_others:
            moves["attributes"].append(name)
    print("components: %d before, %d after" % (len(old.components), len(new.components)))
    for label, names in (("added", added), ("removed", removed), ("master changed", moves["master"]),
                         ("moved or turned", moves["placement"]), ("placement status changed", moves["status"]),
                         ("other attributes changed", moves["attributes"])):
        report("  %s: %d %s" % (label, len(names), show(names, arguments.show)))
        if names:
            failures.append("%d components %s: %s" % (len(names), label, show(names, arguments.show)))

    # OTHER SECTIONS
    for section in sorted(set(old.sections) | set(new.sections)):
        action = NAMED_SECTIONS[section]
        added, removed, changed = compare_texts(old.sections.get(section, {}), new.sections.get(section, {}))
        if (section in old.sections) != (section in new.sections):
            changed.append("(section only in one DEF)")
        report("%s: %d added, %d removed, %d changed %s" % (
            section, len(added), len(removed), len(changed), show(added + removed + changed, arguments.show)))
        if action == "fail" and (added or removed or changed):
            failures.append("%s differ: %s" % (section, show(added + removed + changed, arguments.show)))
        elif action == "vias" and (removed or changed):
            failures.append("via definitions removed or changed, which moves the wires that use them: %s"
                            % show(removed + changed, arguments.show))
    added, removed, changed = compare_texts(old.top, new.top)
    for action in ("fail", "report"):
        keys = [key for key in added + removed + changed if TOP_STATEMENTS[key.split()[0]] == action]
        groups = Counter(key.split()[0] for key in keys)
        label = "outline, rows and tracks" if action == "fail" else "header and routing grid"
        report("%s: %d differ %s" % (label, len(keys), " ".join("%s %d" % item for item in sorted(groups.items()))))
        if action == "fail" and keys:
            failures.append("%s differ: %s" % (label, show(keys, arguments.show)))

    if failures:
        for failure in failures:
            print("FAIL: %s" % failure)
        return 1
    print("PASS: only allowed nets differ, no clock net, and cells, pins, supplies and outline are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
