#!/usr/bin/env python3
import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_hash.py STAMP INPUT... (a file, or NAME=VALUE for a setting)")
    stamp = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        digest.update(item.encode() + b"\0")
        if "=" in item and not os.path.exists(item):
            continue
        if not os.path.isfile(item):
            sys.exit(f"stage_hash.py: input {item} is missing")
        with open(item, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    value = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    # Rewrite the stamp only on a new hash, so that make sees no newer input otherwise.
    if old != value:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value)


if __name__ == "__main__":
    main()
