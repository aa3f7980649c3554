#!/usr/bin/env python3
"""Manifest of the hand-off views"""

import argparse
import datetime
import hashlib
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def views(level):
    """Each view of a level with the routed file that it comes from"""
    listed = [(f"{level}.gds", "6_final.gds"), (f"{level}.lef", "6_final.odb"),
              (f"{level}_keepouts.tsv", "6_final.odb")]
    listed += [(f"{level}_{corner}.lib", "6_final.odb") for corner in CORNERS]
    listed += [(f"{level}_{corner}_clocks.tsv", "6_final.odb") for corner in CORNERS]
    if level == "cr_top":
        listed += [(f"{level}_{corner}_ports.tsv", "6_final.odb") for corner in CORNERS]
    listed += [(f"{level}.v", "6_final.odb"), (f"{level}_physical.v", "6_final.odb"),
               (f"{level}.spef", "6_final.spef")]
    listed += [(f"{level}_{mode}.sdc", "6_final.odb") for mode in MODES]
    return listed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True).stdout
    return f"{head} dirty" if status.strip() else head


def check(out, levels):
    """Count the views that are missing, empty, unlisted or changed"""
    manifest = os.path.join(out, "manifest.tsv")
    if not os.path.isfile(manifest):
        print(f"handoff_manifest: FAIL, no {manifest}")
        return 1
    listed = {}
    with open(manifest) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            listed[(row["level"], row["view"])] = row
    errors = 0
    for level in levels:
        for view, _ in views(level):
            path = os.path.join(out, level, view)
            row = listed.get((level, view))
            if not os.path.isfile(path):
                problem = "missing"
            elif os.path.getsize(path) == 0:
                problem = "empty"
            elif row is None:
                problem = "not in the manifest"
            elif sha256(path) != row["sha256"]:
                problem = "changed since the manifest was written"
            elif not row.get("run") or not row.get("commit"):
                problem = "listed without its run or commit"
            else:
                print(f"handoff_manifest: {level} {view} {row['bytes']} bytes, from {row['source']} "
                      f"of {row['source_date']}, run {row['run']}, commit {row['commit']}")
                continue
            print(f"handoff_manifest: FAIL {path} {problem}")
            errors += 1
    total = sum(len(views(level)) for level in levels)
    print(f"handoff_manifest: {'PASS' if errors == 0 else 'FAIL'}, {total - errors} of {total} views present and unchanged")
    return 1 if errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", help="folder with the routed levels")
    parser.add_argument("--run", help="name of the run that routed the levels, as in runs/")
    parser.add_argument("--out", required=True, help="folder with the views")
    parser.add_argument("--check", action="store_true", help="check the views against the manifest")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    if args.check:
        sys.exit(check(args.out, args.levels))
    if not args.source or not args.run:
        parser.error("--source and --run are needed to write the manifest")

    # Hash each routed file once
    sources = {}
    for level in args.levels:
        for _, source in views(level):
            path = os.path.join(args.source, level, source)
            if path not in sources:
                if not os.path.isfile(path):
                    sys.exit(f"handoff_manifest: missing {path}")
                stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
                sources[path] = (stamp.strftime("%Y-%m-%dT%H:%M:%SZ"), sha256(path))
                print(f"handoff_manifest: {path} of {sources[path][0]}, sha256 {sources[path][1][:12]}")

    # List each view with its source
    revision = commit()
    rows = []
    for level in args.levels:
        for view, source in views(level):
            path = os.path.join(args.out, level, view)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"handoff_manifest: view {path} is missing or empty")
            source_path = os.path.join(args.source, level, source)
            date, digest = sources[source_path]
            rows.append([level, view, str(os.path.getsize(path)), sha256(path), source_path, date, digest, revision,
                         args.run])

    manifest = os.path.join(args.out, "manifest.tsv")
    with open(manifest + ".part", "w") as handle:
        handle.write("level\tview\tbytes\tsha256\tsource\tsource_date\tsource_sha256\tcommit\trun\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    os.replace(manifest + ".part", manifest)
    print(f"handoff_manifest: {len(rows)} views of run {args.run}, commit {revision}, wrote {manifest}")


if __name__ == "__main__":
    main()
