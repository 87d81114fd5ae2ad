#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import os
import re
import sys


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def eco_commit(table):
    """The commit and date that the ECO script wrote on its run line."""
    if not table or not os.path.exists(table):
        return "not recorded (no round table)"
    for line in open(table):
        match = re.match(r"run commit (\S+) date \{?([^}]*)\}?", line)
        if match:
            return "%s (ECO run of %s)" % (match.group(1), match.group(2))
    return "not recorded (no run line in %s)" % table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--checkout", required=True, help="commit of the checkout that assembles the hand-off")
    parser.add_argument("--eco-table", help="rounds.txt of the ECO run behind a B0 or C0 database")
    parser.add_argument("--entry", nargs=5, action="append", default=[],
                        metavar=("FILE", "CONTENT", "SOURCE", "LOG", "BUILT_BY"),
                        help="BUILT_BY: flow, eco or handoff")
    arguments = parser.parse_args()

    commits = {
        "flow": "not recorded by the flow",
        "eco": eco_commit(arguments.eco_table),
        "handoff": arguments.checkout,
    }
    rows = [["file", "content", "sha256", "source", "source date (UTC)", "run log", "commit"]]
    missing = 0
    for name, content, source, log, built_by in arguments.entry:
        path = os.path.join(arguments.folder, name)
        if not os.path.exists(path):
            print("FAIL hand-off %s %s: no file %s" % (arguments.revision, arguments.level, path))
            missing += 1
            continue
        run = "%s (%s)" % (log, stamp(log)) if os.path.exists(log) else "no log at %s" % log
        rows.append([name, content, sha256(path), source, stamp(source) if os.path.exists(source) else "-",
                     run, commits[built_by]])

    with open(os.path.join(arguments.folder, "MANIFEST.tsv"), "w") as manifest:
        manifest.write("# %s %s, assembled %s at commit %s\n" % (
            arguments.revision, arguments.level,
            datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"), arguments.checkout))
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print("hand-off %s %s: %d files" % (arguments.revision, arguments.level, len(rows) - 1))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
