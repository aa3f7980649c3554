#!/usr/bin/env python3
"""Keep-outs cut out of an abstract's blockages"""

import argparse
import re
import sys


def tech_layers(path):
    with open(path) as handle:
        return re.findall(r"^LAYER\s+(\S+)", handle.read(), re.MULTILINE)


def read_keepouts(path):
    boxes = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:4] != ["x0_um", "y0_um", "x1_um", "y1_um"]:
            sys.exit(f"handoff_lef: {path} has no keep-out header")
        for line in handle:
            if line.strip():
                fields = line.split("\t")
                boxes.append((tuple(float(value) for value in fields[:4]), fields[4].strip().split(",")))
    if not boxes:
        sys.exit(f"handoff_lef: {path} lists no keep-out")
    return boxes


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def subtract(rect, hole):
    """Pieces of rect outside hole, as up to four rectangles"""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    low, high = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, low, h0, high))
    if h1 < x1:
        pieces.append((h1, low, x1, high))
    return pieces


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("keepouts")
    parser.add_argument("tech_lef")
    parser.add_argument("out")
    args = parser.parse_args()

    # Cut every layer up to the highest keep-out layer, implants and cuts included
    order = tech_layers(args.tech_lef)
    keepouts = read_keepouts(args.keepouts)
    holes = {}
    for box, layers in keepouts:
        missing = [layer for layer in layers if layer not in order]
        if missing:
            sys.exit(f"handoff_lef: keep-out layers {missing} are not in {args.tech_lef}")
        highest = max(order.index(layer) for layer in layers)
        for layer in order[: highest + 1]:
            holes.setdefault(layer, []).append(box)

    with open(args.lef) as handle:
        lines = handle.read().splitlines()
    result = []
    in_obs = False
    layer = None
    cut = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and words[:1] == ["RECT"] and layer in holes:
            if len(words) != 6 or words[5] != ";":
                sys.exit(f"handoff_lef: cannot read '{line.strip()}' in {args.lef}")
            pieces = [tuple(float(value) for value in words[1:5])]
            for hole in holes[layer]:
                pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
            indent = line[: len(line) - len(line.lstrip())]
            result.extend(f"{indent}RECT  {' '.join(microns(value) for value in piece)} ;" for piece in pieces)
            cut += 1
            continue
        result.append(line)
    if not cut:
        sys.exit(f"handoff_lef: no blockage of {args.lef} lies on a keep-out layer")

    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"handoff_lef: {len(keepouts)} keep-outs cut from {cut} blockages on {len(holes)} layers, wrote {args.out}")


if __name__ == "__main__":
    main()
