#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"generate.py: {message}")


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        fail(f"{what}: expected exactly one match of {old!r}, found {text.count(old)}")
    return text.replace(old, new)


# MUTANT 4
# The draw's netlist shows the source compare of entry 1 (levels 4 and 3) stuck at 1, so
# only that iteration of the loop is changed.
# Entry 14 (levels 0 and 4) with the same fault is not equivalent, and serves to show that the
# reporter proof finds a difference when there is one.
def mutant_4(rtl):
    package = (rtl / "hhd_pkg.sv").read_text()
    match = re.search(r"  function automatic logic \[4:0\] node_of_levels\(.*?endfunction\n", package, re.S)
    if not match:
        fail("node_of_levels not found in hhd_pkg.sv")
    functions = []
    for name, entry in (("node_of_levels_mutant", 1), ("node_of_levels_wrong", 14)):
        function = replace_once(match.group(0), "node_of_levels(", f"{name}(", "mutant 4")
        function = replace_once(function, "if (NODE_SRC_LEVEL[i] == src_level && ",
                                f"if ((i == {entry} ? 1'b1 : NODE_SRC_LEVEL[i] == src_level) && ", "mutant 4")
        functions.append(function)
    return "package hhd_mutant_pkg;\n  import hhd_pkg::*;\n\n" + "\n".join(functions) + "\nendpackage\n"


# States of the discount, as defines, because a hierarchical path can't name an enum member.
def discount_states(rtl):
    text = (rtl / "hhd_discount.sv").read_text()
    match = re.search(r"typedef enum logic \[(\d+):0\] \{(.*?)\} state_t;", text, re.S)
    if not match:
        fail("state_t not found in hhd_discount.sv")
    width = int(match.group(1)) + 1
    names = [name.strip() for name in match.group(2).split(",")]
    if any("=" in name for name in names):
        fail("state_t has explicit values")
    return "".join(f"`define DISCOUNT_{name} {width}'d{value}\n" for value, name in enumerate(names))


# MUTANT 7
# rst_n is stuck at 1 only in the enable of bank 1's load from the pending copy, for node 0.
# That load comes last in the always block, so in a reset cycle it wins over the reset value.
def mutant_7(rtl):
    text = (rtl / "hhd_slice_ctrl.sv").read_text()
    text = replace_once(text, "module hhd_slice_ctrl\n", "module hhd_slice_ctrl_mutant\n", "mutant 7")
    start = text.index("for (genvar n = 0; n < NODES_PER_SLICE; n++) begin : g_threshold")
    end = text.index("assign thresholds_a", start)
    block = text[start:end]
    anchor = "            bank[b] <= pending;\n          end\n        end\n      end\n"
    mutation = ("      if (n == 0 && !rst_n && !(hit && live) && boundary && window == 1'b1) begin\n"
                "        bank[1] <= pending;\n"
                "      end\n")
    block = replace_once(block, anchor, anchor + mutation, "mutant 7")
    return text[:start] + block + text[end:]


# MUTANT 19
# ans_valid_q feeds only cand_push in the walk, so the mutant is that expression with
# ans_valid at 1, read through a hierarchical path. The same expression with ans_found at 1
# is not equivalent, and serves to show that the top proof finds a difference.
def mutant_19(rtl):
    text = (rtl / "hhd_walk.sv").read_text()
    match = re.search(r"^\s*assign cand_push = (.*?);\s*$", text, re.M)
    if not match:
        fail("cand_push not found in hhd_walk.sv")
    expression = match.group(1)
    if len(re.findall(r"\bans_valid\b", expression)) != 1:
        fail("mutant 19: ans_valid is not a single term of cand_push")
    if len(re.findall(r"\bans_found\b", expression)) != 1:
        fail("mutant 19: ans_found is not a single term of cand_push")
    mutant = re.sub(r"(?<![\w'.`])([a-z_]\w*)", r"`WALK.\1", re.sub(r"\bans_valid\b", "1'b1", expression))
    wrong = re.sub(r"(?<![\w'.`])([a-z_]\w*)", r"`WALK.\1", re.sub(r"\bans_found\b", "1'b1", expression))
    return f"`define CAND_PUSH_MUTANT ({mutant})\n`define CAND_PUSH_WRONG ({wrong})\n"


# FORMAL MODEL OF THE HEAVY SET
# Each member has its own clock gate. The proofs have one clock, so the gated clock becomes
# the gate's enable on clk, which is what the gate does with scan_en low.
def heavy_set(rtl):
    text = (rtl / "hhd_heavy_set.sv").read_text()
    text = replace_once(text, "    always_ff @(posedge member_clk[m]) begin\n",
                        "    always_ff @(posedge clk) if (join_set && free_slot[m]) begin\n", "heavy set")
    return text


# BLACK BOXES
# The port lists of the macro models and of the clock gate cell, without their bodies.
def boxes(models):
    text = ""
    for path in models:
        match = re.search(r"^module \w+\s*\(.*?\);", path.read_text(), re.S | re.M)
        if not match:
            fail(f"no module header in {path}")
        text += match.group(0) + "\nendmodule\n\n"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench", default="tb")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rtl = pathlib.Path(arguments.rtl)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    files = {
        "hhd_mutant_pkg.sv": mutant_4(rtl),
        "hhd_slice_ctrl_mutant.sv": mutant_7(rtl),
        "mutant_19.svh": mutant_19(rtl),
        "discount_states.svh": discount_states(rtl),
        "hhd_heavy_set.sv": heavy_set(rtl),
        "boxes.v": boxes(sorted(pathlib.Path(arguments.bench).glob("models/*.v"))
                         + [pathlib.Path(arguments.bench) / "hhd_tb_clock_gate_cell.sv"]),
    }
    for name, text in files.items():
        (out / name).write_text(text)
        print(f"wrote {out / name}")


if __name__ == "__main__":
    main()
