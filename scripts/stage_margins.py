#!/usr/bin/env python3
"""Stage margins against routed timing"""

import os
import subprocess
import re
import sys

TOLERANCE_PS = 20.0

# Stage, metrics file and key of its setup WNS at the slow corner
STAGES = [
    ("place", "3_place", "wns_ps"),
    ("cts", "4_cts", "setup_ss_ps"),
    ("grt", "5_1_grt", "setup_ss_ps"),
]
ROUTED = ("6_final", "setup_ss_ps")


class InputError(Exception):
    pass


def read_metrics(path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


def figure(path, key):
    figures = read_metrics(path)
    if key not in figures:
        raise InputError(f"{path}: no {key}")
    try:
        value = float(figures[key])
    except ValueError:
        raise InputError(f"{path}: {key} is '{figures[key]}', not a number")
    if value != value:
        raise InputError(f"{path}: {key} is not a number")
    return value


def read_margins(path):
    if not os.path.exists(path):
        raise InputError(f"missing {path}")
    margins = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+tech_setup_margin\((\w+)\)\s+(\S+)\s*$", line)
            if match:
                try:
                    margins[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise InputError(f"{path}: margin of {match.group(1)} is '{match.group(2)}'")
    return margins


def main():
    level = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("LEVEL")
    if not level:
        print("stage_margins: FAIL no level given (argument or LEVEL)")
        return 2
    level_dir = os.environ.get("LEVEL_DIR", os.path.join("build", level))
    tech_dir = os.environ.get("TECH_DIR", os.path.join("build", "tech"))
    reports = os.path.join(level_dir, "reports")
    print(f"stage_margins: {level} from {reports} and {tech_dir}/stage_margins_{level}.tcl")

    # Read the routed WNS, then each stage's WNS and margin
    try:
        routed = figure(os.path.join(reports, ROUTED[0] + ".metrics"), ROUTED[1])
        margins = read_margins(os.path.join(tech_dir, f"stage_margins_{level}.tcl"))
        rows = []
        for stage, name, key in STAGES:
            if stage not in margins:
                raise InputError(f"{tech_dir}/stage_margins_{level}.tcl: no tech_setup_margin({stage})")
            wns = figure(os.path.join(reports, name + ".metrics"), key)
            rows.append((stage, name, wns, margins[stage]))

        # Figures of an unfinished rebuild mix two builds. Whether the
        # checkpoints and their figures are one build is read from the
        # contents that make recorded (scripts/same_run.py), since a stage
        # run again with a byte-equal result leaves later stages older.
        names = [name for _, name, _ in STAGES] + [ROUTED[0]]
        level_dir = os.path.dirname(reports.rstrip("/"))
        wanted = [os.path.join(level_dir, name + ".odb") + "=" + os.path.join(reports, name + ".metrics")
                  for name in names]
        result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                              "same_run.py"), level_dir] + wanted,
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            raise InputError("the checkpoints are not one build (same_run above)")
    except InputError as error:
        print(f"stage_margins: FAIL {error}")
        return 2

    # Compare each prediction with the routed WNS
    print(f"{'stage':6} {'metrics':8} {'WNS':>8} {'margin':>7} {'WNS-margin':>11} {'routed':>8}"
          f" {'difference':>11}")
    failures = []
    for stage, name, wns, margin in rows:
        predicted = wns - margin
        difference = predicted - routed
        print(f"{stage:6} {name:8} {wns:8.1f} {margin:7.1f} {predicted:11.1f} {routed:8.1f}"
              f" {difference:+11.1f}")
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{stage}: WNS {wns:.1f} less margin {margin:.1f} is {difference:+.1f} ps "
                            f"from routed {routed:.1f} ps, limit {TOLERANCE_PS:.0f}")
    worst = max(rows, key=lambda row: abs(row[2] - row[3] - routed))
    print(f"stage_margins: {level} worst difference {worst[2] - worst[3] - routed:+.1f} ps at {worst[0]}, "
          f"{len(rows) - len(failures)} of {len(rows)} stages within {TOLERANCE_PS:.0f} ps")
    for failure in failures:
        print(f"stage_margins: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
