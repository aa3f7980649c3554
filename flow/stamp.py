#!/usr/bin/env python3
"""Stage stamps"""

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE | NAME=VALUE]...")
    stamp, inputs = sys.argv[1], sys.argv[2:]
    digest = hashlib.sha256()
    # Each input's own digest, written beside the stamp on every run with the
    # stage's output (STAMP_OUTPUT), so that a check can tell from contents
    # whether a checkpoint was built from the files that are there now
    record = []
    for item in inputs:
        if os.path.isfile(item):
            digest.update(item.encode() + b"\0")
            own = hashlib.sha256()
            with open(item, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
                    own.update(chunk)
            record.append(f"file {own.hexdigest()} {item}")
        elif "=" in item and not os.path.exists(item):
            digest.update(b"=" + item.encode() + b"\0")
            record.append(f"setting {item}")
        else:
            sys.exit(f"stamp: {item} is neither a file nor a setting")
    if os.environ.get("STAMP_OUTPUT"):
        record.append(f"output {os.environ['STAMP_OUTPUT']}")
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".inputs.tmp", "w") as handle:
        handle.write("\n".join(record) + "\n")
    os.replace(stamp + ".inputs.tmp", stamp + ".inputs")
    # Rewrite the stamp only when the hash differs, so that make redoes a
    # stage when what it reads has changed, not when a file was touched
    line = digest.hexdigest() + "\n"
    try:
        with open(stamp) as handle:
            if handle.read() == line:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: inputs of {os.path.basename(stamp)} changed")


if __name__ == "__main__":
    main()
