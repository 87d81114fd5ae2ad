#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_makeup  # noqa: E402

NOT_RUN = "not run"
MOVES = {
    "a0": "none (A0)",
    "vt_swap": "threshold swaps",
    "vt_swap size": "swaps, sizing",
    "vt_swap size buffer": "swaps, sizing, buffers",
}
TOKEN = re.compile(r"\{[^}]*\}|\S+")


def read_rounds(path):
    """The run, round, stop and result lines that the ECO script writes, as key and value."""
    run = {}
    rounds = []
    stop = None
    result = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            tokens = TOKEN.findall(line)
            if not tokens:
                continue
            kind = tokens[0]
            if kind in ("run", "result"):
                tokens = tokens[1:]
            if kind == "result" and len(tokens) == 1:
                result = tokens[0]
                continue
            fields = dict(zip(tokens[::2], [token.strip("{}") for token in tokens[1::2]]))
            if len(tokens) % 2 or kind not in ("run", "round", "stop"):
                sys.exit("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            if kind == "run":
                run = fields
            elif kind == "stop":
                stop = fields
            else:
                rounds.append(fields)
    if result is None:
        sys.exit("%s: no result line; the ECO did not finish" % path)
    return run, rounds, stop, result


def sha256(path, length=None):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:length] if length else digest.hexdigest()


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")


def count(fields, key):
    """A count with its share of the level's instances."""
    if key not in fields:
        return NOT_RUN
    if "instances" not in fields:
        return fields[key]
    share = 100.0 * int(fields[key]) / int(fields["instances"])
    return "%s (%.2f%%)" % (fields[key], share)


def slack(fields, wns, tns):
    if wns not in fields or tns not in fields:
        return NOT_RUN
    return "%+.1f / %.1f" % (float(fields[wns]), float(fields[tns]))


def slvt(fields):
    if "slvt_pct" not in fields or "slvt" not in fields:
        return NOT_RUN
    return "%s%% (%s)" % (fields["slvt_pct"], fields["slvt"])


def equivalence(folder, netlist):
    """The result that the equivalence script left for one netlist."""
    result = os.path.join(folder, "result.txt")
    if not os.path.exists(result) or not os.path.exists(netlist):
        return NOT_RUN
    lines = dict(line.rstrip("\n").split(" ", 1) for line in open(result) if " " in line)
    candidate = lines.get("candidate", "").split()
    if len(candidate) < 2 or candidate[-1] != sha256(netlist, 16):
        return "%s (of another netlist)" % NOT_RUN
    return "%s (%s, %s)" % (lines.get("result", NOT_RUN), folder, lines.get("date", stamp(result)))


def signoff(reports, database):
    """The verdict of the first sign-off report that judged this database."""
    if not os.path.exists(database):
        return NOT_RUN
    digest = sha256(database)
    for report in reports:
        if not os.path.exists(report):
            continue
        data = json.load(open(report))
        if digest not in data.get("inputs", {}).values():
            continue
        verdict = data.get("verdict", NOT_RUN)
        failed = [name for name, check in data.get("checks", {}).items() if check.get("status") not in ("pass", "n/a")]
        if failed:
            verdict += " on " + ", ".join(failed)
        left = data.get("not_run", [])
        if left:
            total = len(data.get("checks", {})) + len(left)
            verdict += ", %d of %d checks run" % (total - len(left), total)
        return "%s (%s, %s)" % (verdict, os.path.dirname(report), stamp(report))
    return NOT_RUN


def makeup_table(report):
    """The make-up of the worst setup paths that the repair left."""
    if not os.path.exists(report):
        return ["The worst paths' make-up is %s: no %s." % (NOT_RUN, report), ""]
    paths = path_makeup.read_paths(report)
    if not paths:
        sys.exit("%s: no path read" % report)
    lines = [
        "The worst setup paths left (%s), in ps: the launch and capture clock latency, the launching"
        % report,
        "register or macro, and the logic by threshold (LVT, RVT, SLVT) and wire.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        row(["Slack", "Launch / capture latency", "Launch", "Logic L / R / SL (stages)", "Wire", "Start", "End"]),
    ]
    for path in paths[:3]:
        part = path_makeup.makeup(path)
        cells = part["cells"]
        lines.append(row([
            "%+.1f" % part["slack"], "%.1f / %.1f" % (part["launch_latency"], part["capture_latency"]),
            "%.1f (%s)" % part["launch_cell"],
            "%.1f / %.1f / %.1f (%d)" % (cells.get("L", 0.0), cells.get("R", 0.0), cells.get("SL", 0.0),
                                         part["stages"]),
            "%.1f" % part["wire"], "``%s``" % part["start"], "``%s``" % part["end"]]))
    lines.append("")
    return lines


def row(cells):
    return "   * - " + "\n     - ".join(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stepping", required=True, choices=["b0", "c0"])
    parser.add_argument("--eco", required=True, help="the ECO folder")
    parser.add_argument("--equivalence", required=True, help="folder of the equivalence results by round")
    parser.add_argument("--signoff", action="append", default=[], help="sign-off report.json")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    table = os.path.join(arguments.eco, "rounds.txt")
    if os.path.exists(table):
        run, rounds, stop, result = read_rounds(table)
    else:
        run, rounds, stop, result = {}, [], None, None
    final = os.path.join(arguments.eco, "final")
    stepping = arguments.stepping.upper()
    start = "A0" if stepping == "B0" else "B0"

    title = "%s rounds of %s" % (stepping, arguments.level)
    text = [
        ".. Generated by scripts/eco_record.py (make eco-record) from %s; edits are lost." % arguments.eco,
        "",
        title,
        "=" * len(title),
        "",
    ]
    if not rounds:
        text += ["The ECO has %s: %s holds no round table." % (NOT_RUN, arguments.eco), ""]
    else:
        text += [
            "ECO run of %s at commit %s, in %s, from %s at a core period of %s ps."
            % (run.get("date", stamp(table)), run.get("commit", "unknown"), arguments.eco,
               run.get("start", NOT_RUN), run.get("period", NOT_RUN)),
            "Counts and shares are against A0, of the level's %s instances (cells and macros, fill and taps aside)."
            % rounds[-1].get("instances", NOT_RUN),
            "Slack is in ps from the layout tool's extraction, setup at SS and hold at FF. Round 0 is %s" % start,
            "at this clock. Round %s is the %s database (``final/``), and its sign-off is the one below."
            % (result, stepping),
            "",
            ".. list-table::",
            "   :header-rows: 1",
            "",
            row(["Round", "Moves", "Setup WNS / TNS", "Hold WNS / TNS", "Swapped", "Resized", "Added",
                 "Moved", "SLVT share (cells)", "Equivalence with A0", "Sign-off"]),
        ]
        for fields in rounds:
            number = fields["round"]
            moves = MOVES.get(fields["moves"], fields["moves"])
            if number == "0":
                moves = "none (%s)" % start
                proof = "A0 itself" if start == "A0" else "in the B0 record"
            else:
                proof = equivalence(os.path.join(arguments.equivalence, "round_%s" % number),
                                    os.path.join(arguments.eco, "rounds", "round_%s.v" % number))
            if number == result:
                verdict = signoff(arguments.signoff, os.path.join(final, "final.def"))
                if number == "0":
                    proof = equivalence(os.path.join(arguments.equivalence, "final"),
                                        os.path.join(final, "final.v"))
            else:
                verdict = "not run: round %s is not the result" % number if number != "0" else NOT_RUN
            text.append(row([number, moves, slack(fields, "setup_wns", "setup_tns"),
                             slack(fields, "hold_wns", "hold_tns"), count(fields, "swapped"),
                             count(fields, "resized"), count(fields, "added"), count(fields, "moved"),
                             slvt(fields), proof, verdict]))
        text.append("")
        report = os.path.join(arguments.eco, "rounds", "setup_%s.rpt" % result)
        if stop:
            text += [
                "Round %s (%s) found no move, so the sequence ended there and left no database: "
                "%s, at setup WNS %s ps and hold WNS %s ps."
                % (stop["stop"], MOVES.get(stop["moves"], stop["moves"]), stop.get("reason", NOT_RUN),
                   stop.get("setup_wns", NOT_RUN), stop.get("hold_wns", NOT_RUN)),
                "",
            ]
            report = os.path.join(arguments.eco, "rounds", "setup_stop.rpt")
        text += makeup_table(report)

    with open(arguments.output, "w") as output:
        output.write("\n".join(text))
    print("wrote %s with %d rounds" % (arguments.output, len(rounds)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
