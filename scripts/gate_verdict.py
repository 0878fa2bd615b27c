#!/usr/bin/env python3
"""Judge one netlist simulation from its log and print one verdict line.

A run passes when it ended in time, its testbench printed a pass line and the simulator exited 0. A run with SDF
must also show the simulator's annotation summary with every cell found, and a timing check summary of no
violation beside an empty report of violations. A run that must fail passes as a self-test when it ended in
time with a fail line and every line named by --require is in its log (or, for --require-report, in the report).
--damage reads what a damaged input must show, as scan_sim.py prints it: each damaged chain named in a fail line,
or the damaged flop named with its chain, and in a run with SDF also in the timing check report.
A missing log or report, a time-out and a log without its result or summary lines always fail.

The simulator's own summary lines are matched by the patterns given on the command line. --self-test judges
damaged copies of a passing run with SDF, each of which must fail.
"""

import argparse
import re
import sys
import tempfile
from pathlib import Path

TIME_OUT = 124
SHOWN = re.compile(r"^(scan|capture|bist|reset): ")
RESULT = re.compile(r"^GATE (PASS|FAIL)\b")
FAILURE = re.compile(r"^FAIL\b")
SHOWN_FAILURES = 8


def judge(args, log, report, status):
    """Problems that stop a pass, and whether the run ended with its testbench failing."""
    if not log.is_file():
        return [f"no log {log}"], False, []
    lines = log.read_text(errors="replace").splitlines()
    shown = [line for line in lines if SHOWN.match(line)] + [line for line in lines if FAILURE.match(line)][:SHOWN_FAILURES]
    problems = []
    if status == TIME_OUT:
        problems.append(f"time-out after {args.timeout} s")
    results = [match.group(1) for match in map(RESULT.match, lines) if match]
    if len(results) != 1:
        problems.append(f"{len(results)} result lines in the log (exit {status})")
    failed = results == ["FAIL"]
    if results == ["PASS"] and status != 0:
        problems.append(f"exit {status} after a pass line")
    if results == ["PASS"] and any(FAILURE.match(line) for line in lines):
        problems.append("fail lines before a pass line")
    if failed and status == 0:
        problems.append("exit 0 after a fail line")

    violations = 0
    if report is not None:
        summary = [line for line in lines if re.search(args.sdf_summary, line)]
        if not summary:
            problems.append("no SDF annotation summary")
        elif not all(re.search(args.sdf_complete, line) for line in summary):
            problems.append("SDF not annotated in full: " + summary[0][:160])
        counts = [match.group(1) for match in (re.search(args.checks_count, line) for line in lines) if match]
        if len(counts) != 1:
            problems.append(f"{len(counts)} timing check summaries in the log")
        elif not report.is_file():
            problems.append(f"no timing check report {report}")
        else:
            violations = int(counts[0])
            rows = [row for row in report.read_text(errors="replace").splitlines()[1:] if row.strip()]
            if len(rows) != violations:
                problems.append(f"the summary counts {violations} timing check violations and the report lists {len(rows)}")
            if violations:
                failed = True
                shown.append(f"timing checks: {violations} violations, the first: {' '.join(rows[0].split()) if rows else '?'}")
    return problems, failed, shown


def damage_patterns(path):
    """Lines that a run on a damaged input must show, and the damaged flops, from scan_sim.py's account."""
    if not path.is_file():
        sys.exit(f"gate_verdict.py: no account of the damage {path}")
    patterns = []
    flops = []
    for line in path.read_text().splitlines():
        if line.startswith("damaged chains: "):
            patterns += [rf"^FAIL.*: chain {chain} \(" for chain in line.split(":", 1)[1].split()]
        match = re.fullmatch(r"damaged flop (\S+) of chain (\d+)", line)
        if match:
            patterns.append(rf"^FAIL.*: capture: flop {re.escape(match.group(1))} of chain {match.group(2)} ")
            flops.append(match.group(1))
    if not patterns:
        sys.exit(f"gate_verdict.py: {path} names no damaged chain or flop")
    return patterns, flops


def verdict(args, log, report, status):
    """The verdict line and whether it is a pass."""
    problems, failed, shown = judge(args, log, report, status)
    if args.expect_fail:
        if problems:
            return shown, f"{args.name}: FAIL, the run that must fail did not end cleanly: {'; '.join(problems)}", False
        if not failed:
            return shown, f"{args.name}: FAIL, the run passed", False
        text = log.read_text(errors="replace")
        for pattern in args.require:
            if not re.search(pattern, text, re.MULTILINE):
                return shown, f"{args.name}: FAIL, the run failed for another reason: no line matches '{pattern}'", False
        for pattern in args.require_report:
            if report is None or not report.is_file() or not re.search(pattern, report.read_text(errors="replace"), re.MULTILINE):
                return shown, f"{args.name}: FAIL, the timing check report has no row matching '{pattern}'", False
        return shown, f"{args.name}: PASS, the run failed as it must", True
    if problems:
        return shown, f"{args.name}: FAIL, {'; '.join(problems)}", False
    if failed:
        first = next((line for line in shown if FAILURE.match(line) or line.startswith("timing checks")), "")
        return shown, f"{args.name}: FAIL, {first}", False
    extra = ", 0 timing check violations" if report is not None else ""
    return shown, f"{args.name}: PASS{extra}", True


def self_test(args):
    """A passing run with SDF, then damaged copies of it that must each fail."""
    _, line, passed = verdict(args, args.log, args.report, args.status)
    if not passed:
        sys.exit(f"gate_verdict.py: self-test needs a passing run with SDF: {line}")
    lines = args.log.read_text(errors="replace").splitlines()
    header = args.report.read_text(errors="replace").splitlines()[0]
    cases = {
        "missing log": (None, None, 0),
        "missing report": (lines, None, 0),
        "time-out": (lines, [header], TIME_OUT),
        "exit 1": (lines, [header], 1),
        "no result line": ([line for line in lines if not RESULT.match(line)], [header], 0),
        "no SDF summary": ([line for line in lines if not re.search(args.sdf_summary, line)], [header], 0),
        "no timing check summary": ([line for line in lines if not re.search(args.checks_count, line)], [header], 0),
        "a report row": (lines, [header, "a planted violation"], 0),
        "a fail line": (lines + ["FAIL at 1.000 ns: a planted failure"], [header], 0),
    }
    missed = []
    with tempfile.TemporaryDirectory() as folder:
        for name, (log_lines, report_lines, status) in cases.items():
            log = Path(folder) / "run.log"
            report = Path(folder) / "checks.txt"
            log.unlink(missing_ok=True)
            report.unlink(missing_ok=True)
            if log_lines is not None:
                log.write_text("\n".join(log_lines) + "\n")
            if report_lines is not None:
                report.write_text("\n".join(report_lines) + "\n")
            _, line, passed = verdict(args, log, report, status)
            print(f"gate_verdict.py: self-test '{name}': {line}")
            if passed:
                missed.append(name)
    if missed:
        sys.exit(f"gate_verdict.py: self-test passed a damaged run: {', '.join(missed)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--name", required=True, help="the run, as the verdict names it")
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--timeout", type=int, default=0, help="the run's limit in seconds, for the verdict")
    parser.add_argument("--seconds", type=int, help="the run's wall time, for the verdict")
    parser.add_argument("--report", type=Path, help="timing check report of a run with SDF")
    parser.add_argument("--sdf-summary", default="", help="pattern of the simulator's annotation summary")
    parser.add_argument("--sdf-complete", default="", help="pattern that the summary shows when every cell is annotated")
    parser.add_argument("--checks-count", default="", help="pattern of the timing check summary, the count as its group")
    parser.add_argument("--expect-fail", action="store_true", help="the run must fail")
    parser.add_argument("--require", action="append", default=[], help="a line that the failing run's log must hold")
    parser.add_argument("--require-report", action="append", default=[], help="a row that its timing check report must hold")
    parser.add_argument("--damage", type=Path, help="scan_sim.py's account of a damaged input, whose chains or flop the run must name")
    parser.add_argument("--self-test", action="store_true", help="judge damaged copies of this passing run")
    args = parser.parse_args()
    if args.report is not None and not (args.sdf_summary and args.sdf_complete and args.checks_count):
        sys.exit("gate_verdict.py: a run with SDF needs --sdf-summary, --sdf-complete and --checks-count")

    if args.damage:
        patterns, flops = damage_patterns(args.damage)
        args.require += patterns
        if args.report is not None:
            args.require_report += [re.escape(flop) for flop in flops]
    if args.self_test:
        if args.report is None:
            sys.exit("gate_verdict.py: --self-test needs a run with SDF")
        self_test(args)
        return
    shown, line, passed = verdict(args, args.log, args.report, args.status)
    for text in shown:
        print(text)
    print(line + (f" ({args.seconds} s)" if args.seconds is not None else ""))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
