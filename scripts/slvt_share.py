#!/usr/bin/env python3
"""SLVT share of the whole block"""

import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP_NETLIST = os.environ.get("SLVT_TOP_NETLIST", os.path.join(ROOT, "build/signoff/cr_top/layout/final.v"))
SLICE_NETLIST = os.environ.get("SLVT_SLICE_NETLIST", os.path.join(ROOT, "build/signoff/cr_slice/layout/final.v"))
OUT = os.environ.get("SLVT_OUT", os.path.join(ROOT, "build/flat_timing"))

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
FLAVOR = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# Cells with no logic function, kept out of the share, by kind
PHYSICAL = {"TAPCELL": "tap", "FILLER": "filler", "DECAP": "decap", "TIEHI": "tie", "TIELO": "tie"}
MACROS = {"fakeregfile_128x64"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


class Failure(Exception):
    pass


def count(path, module):
    """Instances by master in one module of a netlist"""
    if not os.path.isfile(path):
        raise Failure(f"missing netlist {path}")
    masters = collections.Counter()
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 2)
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(r"[\w$]+", words[1]).group(0) == module
                found = found or inside
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if not inside or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line)
            if match:
                masters[match.group(1)] += 1
    if not found:
        raise Failure(f"no module {module} in {path}")
    if not masters:
        raise Failure(f"no instance in module {module} of {path}")
    return masters


def classify(masters, level):
    """Logic cells by flavor, the cells left out, and the blocks inside"""
    logic = collections.Counter()
    left_out = collections.Counter()
    blocks = collections.Counter()
    for master, number in masters.items():
        flavor = CELL.match(master)
        kind = [name for prefix, name in PHYSICAL.items() if master.startswith(prefix)]
        if flavor and kind:
            left_out[kind[0]] += number
        elif flavor:
            logic[FLAVOR[flavor.group(1)]] += number
        elif master in MACROS or master == "cr_slice":
            blocks[master] += number
        else:
            raise Failure(f"{level}: unknown master {master} ({number} instances)")
    return logic, left_out, blocks


def describe(level, logic, left_out, blocks):
    total = sum(logic.values())
    flavors = ", ".join(f"{flavor} {logic[flavor]}" for flavor in ("LVT", "RVT", "SLVT"))
    others = ", ".join(f"{name} {number}" for name, number in sorted(left_out.items())) or "none"
    inside = ", ".join(f"{name} {number}" for name, number in sorted(blocks.items())) or "none"
    return [f"{level}: {total} logic cells ({flavors}); left out: {others}; blocks: {inside}"]


def main():
    limit = float(os.environ.get("SLVT_limit", "32"))
    print(f"slvt_share: top {TOP_NETLIST}")
    print(f"slvt_share: copy {SLICE_NETLIST}")
    top_logic, top_left_out, top_blocks = classify(count(TOP_NETLIST, "cr_top"), "cr_top")
    slice_logic, slice_left_out, slice_blocks = classify(count(SLICE_NETLIST, "cr_slice"), "cr_slice")
    copies = top_blocks["cr_slice"]
    if copies == 0:
        raise Failure(f"no cr_slice instance in {TOP_NETLIST}")

    lines = describe("cr_top, own cells", top_logic, top_left_out, top_blocks)
    lines += describe("cr_slice, one copy", slice_logic, slice_left_out, slice_blocks)
    block = collections.Counter()
    for flavor in FLAVOR.values():
        block[flavor] = top_logic[flavor] + copies * slice_logic[flavor]
    total = sum(block.values())
    share = 100.0 * block["SLVT"] / total
    lines.append(f"whole block, top plus {copies} copies: {total} logic cells, "
                 f"LVT {block['LVT']}, RVT {block['RVT']}, SLVT {block['SLVT']}")
    lines.append("Logic cells are the standard cells with a function, clock, repair and hold buffers "
                 "included. Tap, filler, decap and tie cells are left out, and so are the SRAMs.")
    verdict = "PASS" if share <= limit else "FAIL"
    relation = "within" if verdict == "PASS" else "above"
    summary = (f"slvt_share: {share:.2f}% SLVT ({block['SLVT']} of {total} logic cells, top plus "
               f"{copies} copies), {relation} the limit of {limit:g}%: {verdict}")

    os.makedirs(OUT, exist_ok=True)
    with open(os.path.join(OUT, "slvt_share.txt"), "w") as handle:
        handle.write("SLVT share of cr_top with its copies\n\n")
        handle.write(f"top netlist  {TOP_NETLIST}\ncopy netlist {SLICE_NETLIST}\n\n")
        handle.write("\n".join(lines) + "\n\n" + summary[len("slvt_share: "):] + "\n")
    for line in lines:
        print(f"slvt_share: {line}")
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError) as error:
        print(f"slvt_share: FAIL, {error}")
        sys.exit(1)
