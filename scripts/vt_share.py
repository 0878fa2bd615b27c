#!/usr/bin/env python3
"""Share of SLVT cells among the placed cells of a DEF, against the specification's limit."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


class Failure(Exception):
    pass


def count(def_path):
    inside = False
    seen_end = False
    cells = 0
    slvt = 0
    macros = 0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                seen_end = True
                break
            if not inside or not line.strip().startswith("-"):
                continue
            match = COMPONENT.match(line)
            if not match:
                raise Failure(f"unread component line: {line.strip()}")
            master = match.group(2)
            if master.startswith(PHYSICAL):
                continue
            if not master.endswith(("_R", "_L", "_SL")):
                macros += 1
                continue
            cells += 1
            if master.endswith("_SL"):
                slvt += 1
    if not seen_end:
        raise Failure(f"{def_path} has no complete COMPONENTS section")
    if cells == 0:
        raise Failure(f"{def_path} has no standard cells")
    return cells, slvt, macros


def judge(def_path, limit):
    cells, slvt, macros = count(def_path)
    share = 100.0 * slvt / cells
    print(f"  {slvt} SLVT cells of {cells} ({share:.2f}%), {macros} macros left out, limit {limit}%")
    if share > limit:
        raise Failure(f"SLVT share {share:.2f}% is above {limit}%")
    return share


def self_test(def_path, limit):
    # a copy with every cell turned into its SLVT twin must fail
    text = Path(def_path).read_text()
    damaged = re.sub(r"^(\s*-\s+\S+\s+\S+?)_(R|L)\b", r"\1_SL", text, flags=re.M)
    with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as handle:
        handle.write(damaged)
    try:
        judge(handle.name, limit)
    except Failure as failure:
        print(f"caught every cell in SLVT: {failure}")
    else:
        raise Failure("self-test: a design of SLVT cells alone passed")
    finally:
        Path(handle.name).unlink()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()
    try:
        if options.self_test:
            self_test(options.def_path, options.limit)
        judge(options.def_path, options.limit)
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        return 1
    print("PASS vt share")
    return 0


if __name__ == "__main__":
    sys.exit(main())
