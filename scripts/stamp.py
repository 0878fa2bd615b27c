#!/usr/bin/env python3
"""Rewrite a stamp file only when the content of a stage's inputs changes.

A make rule that depends on the stamp is then redone after an edit that changes an input, and not after a
checkout or touch that leaves every byte as it was. The stamp holds one digest line per input, so that a
change can be traced to its file.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path, help="files whose content the stage reads")
    parser.add_argument("--text", action="append", default=[], help="a setting that the stage also depends on")
    args = parser.parse_intermixed_args()

    missing = [str(path) for path in args.inputs if not path.is_file()]
    if missing:
        sys.exit(f"stamp.py: missing inputs for {args.stamp}: {' '.join(missing)}")
    if not args.inputs and not args.text:
        sys.exit(f"stamp.py: {args.stamp} names no input")

    lines = [f"text {text}" for text in args.text]
    lines += [f"{digest(path)} {path}" for path in sorted(set(args.inputs))]
    content = "\n".join(lines) + "\n"
    if args.stamp.is_file() and args.stamp.read_text() == content:
        return
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    print(f"stamp.py: {args.stamp} changed")


if __name__ == "__main__":
    main()
