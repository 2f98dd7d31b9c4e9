#!/usr/bin/env python3
# =============================================================================
# stamp.py    Content stamp of a build step's inputs
# =============================================================================

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Write the SHA-256 of each input to STAMP, and touch STAMP only when a sum or a text line changes.")
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[], help="a setting or version that the step also depends on")
    arguments = parser.parse_args()

    missing = [str(path) for path in arguments.inputs if not path.is_file()]
    if missing:
        print(f"stamp: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 1
    if not arguments.inputs:
        print("stamp: no inputs given", file=sys.stderr)
        return 1

    lines = [f"text  {text}" for text in arguments.text]
    lines += [f"{digest(path)}  {path}" for path in arguments.inputs]
    content = "\n".join(lines) + "\n"

    stamp = arguments.stamp
    if stamp.is_file() and stamp.read_text() == content:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
