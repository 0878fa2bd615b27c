#!/usr/bin/env python3
"""Mutants of the memory BIST schedule table, run against the bench's TAP run.

The controller's schedule is two constants of rtl/oen_mbist.sv: MACRO_GROUP gives each macro's walk,
MACRO_HALF the half of the walk in which each 128-word macro works. A sampled mutant draw may hold no
change to them, so this script makes one mutant for every bit that the schedule uses: each of the
MACRO_GROUP bits, and the MACRO_HALF bit of each 128-word macro (the 256-word macros take the whole
walk, so their MACRO_HALF bits do not act and give no mutant). Each mutant is built with the level's
bench and runs its TAP run (+test=tap), which stops the BIST in each walk and reads what it left in
the macros. The unchanged design must pass that run and every mutant must fail it; a mutant that
passes survives, and the script fails.

--self-test builds the bench with its stopped-run checks (the check_bist_stop calls) taken out and
must see the first mutant survive, so that a bench that does not look at the schedule fails here.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

MBIST = "oen_mbist.sv"
CONSTANT = r"(localparam\s+logic\s*\[MACROS-1:0\]\s*{name}\s*=\s*)(\d+)'b([01_]+)(\s*;)"
SINGLE_PORT = re.compile(r"localparam\s+int\s+SINGLE_PORT\s*=\s*(\d+)\s*;")
STOP_CHECKS = ("    check_bist_stop(0);\n", "    check_bist_stop(1);\n")


class Failure(Exception):
    pass


def read_table(text):
    """MACRO_GROUP and MACRO_HALF as lists of bits (index m is macro m) and the count of 256-word macros."""
    table = {}
    for name in ("MACRO_GROUP", "MACRO_HALF"):
        found = re.findall(CONSTANT.format(name=name), text)
        if len(found) != 1:
            raise Failure(f"{MBIST} holds {len(found)} {name} lines, not one")
        width, digits = int(found[0][1]), found[0][2].replace("_", "")
        if len(digits) != width:
            raise Failure(f"{MBIST}: {name} has {len(digits)} digits for width {width}")
        table[name] = [int(digit) for digit in reversed(digits)]
    single = SINGLE_PORT.findall(text)
    if len(single) != 1:
        raise Failure(f"{MBIST} holds {len(single)} SINGLE_PORT lines, not one")
    if len(table["MACRO_GROUP"]) != len(table["MACRO_HALF"]):
        raise Failure(f"{MBIST}: MACRO_GROUP and MACRO_HALF differ in width")
    return table, int(single[0])


def with_bit_flipped(text, name, macro):
    """The controller's text with one bit of one constant inverted."""
    def flip(match):
        width = int(match.group(2))
        bits = list(match.group(3).replace("_", ""))
        position = width - 1 - macro
        bits[position] = "1" if bits[position] == "0" else "0"
        return f"{match.group(1)}{width}'b{''.join(bits)}{match.group(4)}"
    changed, count = re.subn(CONSTANT.format(name=name), flip, text)
    if count != 1:
        raise Failure(f"{MBIST}: {name} not found once")
    return changed


def mutants(text):
    table, single_port = read_table(text)
    result = []
    for macro in range(len(table["MACRO_GROUP"])):
        result.append((f"group{macro}", f"MACRO_GROUP bit {macro} inverted (macro {macro} in walk "
                       f"{2 - table['MACRO_GROUP'][macro]})", with_bit_flipped(text, "MACRO_GROUP", macro)))
    for macro in range(single_port, len(table["MACRO_HALF"])):
        half = "upper" if table["MACRO_HALF"][macro] == 0 else "lower"
        result.append((f"half{macro}", f"MACRO_HALF bit {macro} inverted (macro {macro} in the {half} half)",
                       with_bit_flipped(text, "MACRO_HALF", macro)))
    return result


def build(design, rtl, bench_files, obj, threads):
    models = sorted(Path(design["models"]).glob("*.v"))
    if not models:
        raise Failure(f"no macro model in {design['models']}")
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "--top-module", design["bench"]["top"], "-j", str(threads), "-Mdir", str(obj)]
    command += [f"-I{path}" for path in design["bench"]["inc"]]
    command += [str(path) for path in rtl + models + bench_files]
    log = obj.parent / (obj.name + ".build.log")
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    binary = obj / f"V{design['bench']['top']}"
    if result.returncode != 0 or not binary.is_file():
        raise Failure(f"the build failed, see {log}")
    return binary


def run(binary, log, time_limit):
    """PASS or FAIL of the bench's TAP run, with its first reason."""
    try:
        with open(log, "w") as stream:
            subprocess.run([str(binary), "+test=tap", "+verilator+error+limit+100000"], stdout=stream,
                           stderr=subprocess.STDOUT, timeout=time_limit)
    except subprocess.TimeoutExpired:
        return "FAIL", "time-out"
    lines = log.read_text(errors="replace").splitlines()
    passed = [line for line in lines if line.startswith("BENCH PASS")]
    failed = [line for line in lines if line.startswith("BENCH FAIL")]
    checks = [line.strip() for line in lines if "CHECK FAIL" in line]
    if failed or checks:
        return "FAIL", "; ".join((checks + failed)[:2])
    if len(passed) != 1:
        return "NONE", "no verdict of the bench in the log"
    return "PASS", passed[0]


def one(design, rtl_files, bench_files, name, mbist_text, bench_text, out, threads, time_limit):
    """Build a variant of the design (and of the bench's runs file when bench_text is given) and run it."""
    scratch = out / name
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    rtl = []
    for path in rtl_files:
        if path.name == MBIST:
            copy = scratch / MBIST
            copy.write_text(mbist_text)
            rtl.append(copy)
        else:
            rtl.append(path)
    if bench_text is not None:
        # a copy of the bench's folder with the changed runs file, so that no include finds the original
        source = Path(design["bench"]["inc"][0])
        shutil.copytree(source, scratch / "tb")
        (scratch / "tb" / "oen_tb_runs.svh").write_text(bench_text)
        bench_files = [scratch / "tb" / path.relative_to(source) for path in bench_files]
        design = dict(design, bench=dict(design["bench"], inc=[str(scratch / "tb")]))
    binary = build(design, rtl, bench_files, scratch / "obj", threads)
    verdict, detail = run(binary, out / f"{name}.log", time_limit)
    shutil.rmtree(scratch / "obj")
    return verdict, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", type=Path, required=True)
    parser.add_argument("--models", required=True, help="folder of the macro models")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=900)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if shutil.which("verilator") is None:
            raise Failure("the simulator's open stand-in, verilator, is not installed")
        design = json.loads(args.design.read_text())
        design["models"] = args.models
        rtl_files = [Path(name) for name in design["files"]]
        bench_files = [Path(name) for name in design["bench"]["files"]]
        mbist = [path for path in rtl_files if path.name == MBIST]
        if len(mbist) != 1 or not mbist[0].is_file():
            raise Failure(f"the design names {len(mbist)} readable {MBIST}, not one")
        text = mbist[0].read_text()
        table = mutants(text)
        args.out.mkdir(parents=True, exist_ok=True)

        if args.self_test:
            if len(design["bench"]["inc"]) != 1:
                raise Failure(f"the bench has {len(design['bench']['inc'])} include folders, not one")
            runs_files = [Path(design["bench"]["inc"][0]) / "oen_tb_runs.svh"]
            if not runs_files[0].is_file():
                raise Failure(f"no bench runs file {runs_files[0]}")
            bench_text = runs_files[0].read_text()
            for line in STOP_CHECKS:
                if bench_text.count(line) != 1:
                    raise Failure(f"the bench calls {line.strip()} {bench_text.count(line)} times, not once")
                bench_text = bench_text.replace(line, "")
            name, description, mutant_text = table[0]
            verdict, detail = one(design, rtl_files, bench_files, f"self_test.{name}", mutant_text, bench_text,
                                  args.out, args.threads, args.time_limit)
            if verdict != "PASS":
                raise Failure(f"self-test: the bench without its stopped-run checks gave {verdict} on {description}: "
                              f"{detail}; the mutant should survive it")
            print(f"schedule-mutants self-test: PASS, without the stopped-run checks {description} survives")
            return 0

        verdict, detail = one(design, rtl_files, bench_files, "unchanged", text, None, args.out, args.threads,
                              args.time_limit)
        print(f"schedule-mutants unchanged: {verdict}: {detail}")
        if verdict != "PASS":
            raise Failure("the unchanged design does not pass the TAP run")
        survivors = []
        for name, description, mutant_text in table:
            verdict, detail = one(design, rtl_files, bench_files, name, mutant_text, None, args.out, args.threads,
                                  args.time_limit)
            killed = verdict == "FAIL"
            print(f"schedule-mutants {name}: {'killed' if killed else 'SURVIVED' if verdict == 'PASS' else 'NO VERDICT'}"
                  f" ({description}): {detail}")
            if not killed:
                survivors.append(name)
        print(f"schedule-mutants: {'PASS' if not survivors else 'FAIL'}, {len(table) - len(survivors)} of "
              f"{len(table)} mutants killed" + (f"; not killed: {' '.join(survivors)}" if survivors else ""))
        return 1 if survivors else 0
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"schedule-mutants: FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
