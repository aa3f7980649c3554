#!/usr/bin/env python3
"""Copy a netlist with one scan flop taken out of its chain."""

import argparse
import re
import sys


def instance_name(report_name):
    return report_name.replace("\\[", "[").replace("\\]", "]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    # Pick the flop in the middle of the chain and the one after it
    rows = []
    for line in open(args.report):
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit() and int(fields[0]) == args.chain:
            rows.append(instance_name(fields[3]))
    if len(rows) < 3:
        sys.exit(f"scan_shift_bad: chain {args.chain} has {len(rows)} flops in {args.report}")
    skipped, following = rows[len(rows) // 2], rows[len(rows) // 2 + 1]

    # Find each one's SI connection in the netlist
    text = open(args.netlist).read()
    pins = {}
    for name in (skipped, following):
        pattern = re.compile(r"^\s*\S+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
        match = pattern.search(text)
        scan_pin = match and re.search(r"\.SI\(([^()]*)\)", match.group(1))
        if not scan_pin:
            sys.exit(f"scan_shift_bad: no SI pin of {name} in {args.netlist}")
        pins[name] = (match, scan_pin)

    # Feed the next flop from the skipped flop's own input, so that the
    # chain is one flop shorter and its polarity turns over
    match, scan_pin = pins[following]
    start = match.start(1) + scan_pin.start(1)
    end = match.start(1) + scan_pin.end(1)
    feed = pins[skipped][1].group(1)
    open(args.output, "w").write(text[:start] + feed + text[end:])
    print(f"scan_shift_bad: chain {args.chain} skips {skipped}, "
          f"{following} now reads SI from {feed.strip()}")


if __name__ == "__main__":
    main()
