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
    for item in inputs:
        if os.path.isfile(item):
            digest.update(item.encode() + b"\0")
            with open(item, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
        elif "=" in item and not os.path.exists(item):
            digest.update(b"=" + item.encode() + b"\0")
        else:
            sys.exit(f"stamp: {item} is neither a file nor a setting")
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
