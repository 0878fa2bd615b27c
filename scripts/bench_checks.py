#!/usr/bin/env python3
"""Run the bench's runs with the assertions on the packer's internal state compiled beside it.

The sign-off bench refuses a bench that reaches inside the design, so tb/oen_checks.sv, which binds
the assertions into the packer, runs only here. Each run prints one verdict line, and the script fails
when a run fails, prints no verdict of its own, or an assertion fires. --self-test builds the design
once with the body slot enable of review row R22 taken back, and once with the continuation rule of
review row R24 taken back, and must see the body slot and the continuing load assertion fire.
"""

import argparse
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

# each fix taken back: review row, fixed text, text before the fix, run, words of the assertion that must fire
TAKEN_BACK = [
    ("R22", "body_expect & (body_free != '0) & (body_write", "body_expect & (body_write", "+test=pause", "body slot"),
    ("R24", "(~cur_valid | (final_step & (flush | cont_placed)))", "(~cur_valid | final_step)",
     "+test=strings", "continuing loads"),
]


def build(rtl_files, models, obj, threads):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Itb",
               "--top-module", "oen_tb", "-j", str(threads), "-Mdir", str(obj)]
    command += [str(path) for path in rtl_files + models] + ["tb/oen_tb.sv", "tb/oen_checks.sv"]
    log = obj.parent / (obj.name + ".build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not (obj / "Voen_tb").is_file():
        sys.exit(f"bench-checks: the build failed, see {log}")


def run(obj, plusargs, log, time_limit):
    command = [str(obj / "Voen_tb")] + plusargs.split() + ["+verilator+error+limit+100000"]
    try:
        with open(log, "w") as stream:
            subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=time_limit)
    except subprocess.TimeoutExpired:
        return "FAIL", "time-out"
    text = log.read_text(errors="replace")
    passed = [line for line in text.splitlines() if line.startswith("BENCH PASS")]
    failed = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    checks = [line for line in text.splitlines() if "CHECK FAIL" in line]
    reasons = failed[:1] + [line.strip() for line in checks if line.startswith("CHECK FAIL")]
    if not failed and len(passed) != 1:
        reasons.append("no verdict of the bench in the log")
    if checks and not reasons:
        reasons.append(checks[-1].strip())
    if reasons:
        return "FAIL", "; ".join(reasons)
    return "PASS", passed[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=600)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    rtl_files = [Path(name) for name in design["files"]]
    models = sorted(Path("sim").glob("*.v"))
    if not rtl_files or not models:
        sys.exit("bench-checks: no RTL or macro model found")
    args.out.mkdir(parents=True, exist_ok=True)

    if args.self_test:
        for row, fixed, before, plusargs, words in TAKEN_BACK:
            scratch = Path(tempfile.mkdtemp(dir=args.out))
            try:
                changed = []
                for path in rtl_files:
                    text = path.read_text()
                    if fixed in text:
                        text = text.replace(fixed, before)
                        changed.append(path.name)
                    (scratch / path.name).write_text(text)
                if len(changed) != 1:
                    sys.exit(f"bench-checks self-test: the {row} fix was found in {len(changed)} files, not one")
                build([scratch / path.name for path in rtl_files], models, scratch / "obj", args.threads)
                name = plusargs.split("=", 1)[1]
                verdict, detail = run(scratch / "obj", plusargs, args.out / f"self_test.{row}.{name}.log", args.time_limit)
                if verdict == "PASS" or words not in detail:
                    sys.exit(f"bench-checks self-test: FAIL, the design without the {row} fix gave {verdict}: {detail}")
                print(f"bench-checks self-test: PASS, the design without the {row} fix fails: {detail}")
            finally:
                shutil.rmtree(scratch)
        return

    build(rtl_files, models, args.out / "obj", args.threads)
    failures = 0
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.split()[0].split("=", 1)[1]
        verdict, detail = run(args.out / "obj", plusargs, args.out / f"{name}.log", args.time_limit)
        failures += verdict != "PASS"
        print(f"bench-checks {name}: {verdict}: {detail}")
    print(f"bench-checks: {'PASS' if failures == 0 else 'FAIL'}, {failures} of {len(design['bench']['plusargs'])} runs failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
