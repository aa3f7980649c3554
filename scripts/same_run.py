#!/usr/bin/env python3
"""Whether a level's checkpoints come from one build, by contents

Usage: same_run.py LEVEL_DIR CHECKPOINT[=COMPANION...]...

Make redoes a stage when the contents of its inputs change (flow/stamp.py),
and flow/stamp.py writes beside each stamp the digest of every input that it
read and the stage's output. The build is one build when, for every stage of
the level, each recorded input still has the recorded digest, and the
stage's output is not older than its stamp, which is rewritten only when the
inputs' contents change. Each CHECKPOINT named must be the output of a
stamped stage; each COMPANION (a file written in the same session, such as
its metrics or SPEF) must not be older than that stamp either. File dates
alone cannot tell this: a stage run again with a byte-equal result leaves
every later stage as it was, and its own files newer than theirs.
"""

import hashlib
import os
import sys


class Mixed(Exception):
    pass


def file_digest(path, cache):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        cache[path] = digest.hexdigest()
    return cache[path]


def read_records(hash_dir):
    """{stamp path: (recorded inputs, output or None)} for every stamp with a record"""
    if not os.path.isdir(hash_dir):
        raise Mixed(f"{hash_dir} does not exist, so no stage's inputs are recorded")
    records = {}
    for name in sorted(os.listdir(hash_dir)):
        if not name.endswith(".inputs"):
            continue
        stamp = os.path.join(hash_dir, name[:-len(".inputs")])
        if not os.path.isfile(stamp):
            raise Mixed(f"{stamp}.inputs has no stamp beside it")
        inputs, output = [], None
        with open(os.path.join(hash_dir, name)) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split(maxsplit=2)
                if not words:
                    continue
                if words[0] == "file" and len(words) == 3:
                    inputs.append((words[2].rstrip("\n"), words[1]))
                elif words[0] == "setting" and len(words) >= 2:
                    continue
                elif words[0] == "output" and len(words) == 2:
                    output = words[1]
                else:
                    raise Mixed(f"{stamp}.inputs line {number} is not understood: {line.strip()}")
        records[stamp] = (inputs, output)
    if not records:
        raise Mixed(f"{hash_dir} holds no record of any stage's inputs; run make once with this flow")
    return records


def check(level_dir, wanted):
    records = read_records(os.path.join(level_dir, ".hash"))
    cache = {}
    stamp_of = {}
    for stamp, (inputs, output) in records.items():
        for path, recorded in inputs:
            if not os.path.isfile(path):
                raise Mixed(f"{os.path.basename(stamp)} read {path}, which is gone")
            if file_digest(path, cache) != recorded:
                raise Mixed(f"{path} changed after {os.path.basename(stamp)} was built from it")
        if output is None:
            continue
        stamp_of[os.path.normpath(output)] = stamp
        if os.path.exists(output) and os.path.getmtime(output) + 1 < os.path.getmtime(stamp):
            raise Mixed(f"{output} is older than the last change of its inputs "
                        f"({os.path.basename(stamp)}), so its stage was not run again")
    for item in wanted:
        checkpoint, *companions = item.split("=")
        key = os.path.normpath(checkpoint)
        if key not in stamp_of:
            raise Mixed(f"no stage's record names {checkpoint} as its output")
        stamp = stamp_of[key]
        for path in [checkpoint] + companions:
            if not os.path.exists(path):
                raise Mixed(f"{path} is missing")
            if os.path.getmtime(path) + 1 < os.path.getmtime(stamp):
                raise Mixed(f"{path} is older than the last change of the inputs of "
                            f"{os.path.basename(stamp)}")
    return len(records), len(cache)


def main():
    if len(sys.argv) < 2:
        print("same_run: FAIL usage: same_run.py LEVEL_DIR CHECKPOINT[=COMPANION...]...")
        return 2
    level_dir, wanted = sys.argv[1], sys.argv[2:]
    try:
        stages, files = check(level_dir, wanted)
    except (Mixed, OSError) as error:
        print(f"same_run: FAIL {error}")
        return 1
    print(f"same_run: {level_dir} is one build: {stages} stages' records, {files} input files "
          f"as recorded, {len(wanted)} checkpoints named")
    return 0


if __name__ == "__main__":
    sys.exit(main())
