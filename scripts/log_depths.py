#!/usr/bin/env python3
"""Runs the bench built at one LOG_DEPTH and sums its counts, or tables every depth."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time

COUNTS = re.compile(
    r"^counts: passes (\d+) fails (\d+) aged (\d+) skipped (\d+) write_errors (\d+)$", re.M)
WRAP = re.compile(r"^wrap: sets (\d+) to (\d+): \d+ passes, \d+ fails \((\d+) aged, \d+ skipped\)", re.M)
AGING = re.compile(r"^aging: .*\((\d+) aged, \d+ skipped\)$", re.M)
COUNT_NAMES = ["passes", "fails", "aged", "skipped", "write_errors"]
WRAP_SET = 1024
RUN_TIMEOUT_S = 1800
BENCH_STOP_PERIOD_NS = "7.14"


def judge_log(text, code):
    """Pass, counts and first failure of one finished run."""
    lines = [line for line in text.rstrip().splitlines() if not line.startswith("- ")]
    last = lines[-1] if lines else ""
    failures = [line for line in lines if line.startswith(("BENCH FAIL", "%Error"))]
    counts = COUNTS.findall(text)
    if failures:
        failure = failures[0]
    elif last != "BENCH PASS":
        failure = f"last line: {last}"
    elif code != 0:
        failure = f"exit code {code}"
    elif not counts:
        failure = "no counts line"
    else:
        failure = ""
    return {
        "passed": not failure,
        "counts": dict(zip(COUNT_NAMES, map(int, counts[-1]))) if counts else None,
        "failure": failure,
    }


def run_bench(bench, out_dir, name, test, seed, plusargs):
    log_path = out_dir / f"{name}.log"
    start = time.monotonic()
    command = [bench, f"+test={test}", f"+seed={seed}"] + plusargs
    try:
        with log_path.open("w") as log:
            code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    row = judge_log(log_path.read_text(errors="replace"), code)
    if code == "timeout":
        row["passed"] = False
        row["failure"] = f"no end after {RUN_TIMEOUT_S} s"
    row.update(name=name, test=test, seed=seed, seconds=round(time.monotonic() - start, 1))

    # Entries aged where the read-back runs past the log: the aging run's phase, and the
    # window of set_wrap that crosses set 1,024
    text = log_path.read_text(errors="replace")
    if test == "aging":
        phase = AGING.findall(text)
        row["phase_aged"] = int(phase[-1]) if phase else None
    if test == "set_wrap":
        windows = [w for w in WRAP.findall(text) if int(w[0]) < WRAP_SET < int(w[1])]
        row["phase_aged"] = int(windows[0][2]) if windows else None
    return [row]


def run_stop_restart(script, bench, out_dir, seeds, period_ns):
    folder = out_dir / "stop_restart"
    period = ["--period-ns", period_ns] if period_ns else []
    try:
        output = subprocess.run([sys.executable, str(script), "--bench", bench, "--out", str(folder)]
                                + period + ["--seeds"] + [str(s) for s in seeds],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT_S * len(seeds)).stdout
    except subprocess.TimeoutExpired:
        output = ""
    verdicts = {int(seed): (verdict, float(seconds)) for seed, verdict, seconds
                in re.findall(r"^seed (\d+): (pass|FAIL) \(([\d.]+) s\)$", output, re.M)}
    rows = []
    for seed in seeds:
        log_path = folder / f"seed_{seed}.log"
        if log_path.exists():
            row = judge_log(log_path.read_text(errors="replace"), 0)
        else:
            row = {"passed": False, "counts": None, "failure": f"no log {log_path}"}
        verdict, seconds = verdicts.get(seed, ("missing", 0.0))
        if verdict != "pass" and row["passed"]:
            row["passed"] = False
            row["failure"] = f"{pathlib.Path(script).name} gave {verdict} for this seed"
        row.update(name=f"stop_restart_{seed}", test="stop_restart", seed=seed, seconds=seconds)
        rows.append(row)
    return rows


def depth_checks(rows):
    """Reasons the depth fails beyond failed runs: a run that should age entries and aged none."""
    problems = []
    phases = [row for row in rows if row["test"] in ("aging", "set_wrap")]
    for row in phases:
        where = "its aging: line" if row["test"] == "aging" else f"the wrap: line across set {WRAP_SET}"
        if row["phase_aged"] is None:
            problems.append(f"{row['name']}: no aged entry, {where} is missing")
        elif row["phase_aged"] == 0:
            problems.append(f"{row['name']}: no aged entry in {where}")
    if not phases:
        problems.append("neither aging nor set_wrap was run, so aging was not judged")
    return problems


def command_run(args):
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+period_ns={args.period_ns}"]
    start = time.monotonic()

    # Longest first: set_wrap, then the stop-restart seeds, then the runs
    jobs = [(run_bench, (args.bench, out_dir, f"set_wrap_{seed}", "set_wrap", seed,
                         plusargs + args.wrap_args)) for seed in args.wrap_seeds]
    if args.stop_seeds:
        jobs.append((run_stop_restart, (args.stop_restart, args.bench, out_dir, args.stop_seeds,
                                        args.stop_period_ns)))
    jobs += [(run_bench, (args.bench, out_dir, test, test, args.seed, plusargs)) for test in args.runs]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(function, *job_args) for function, job_args in jobs]
        rows = [row for future in futures for row in future.result()]

    problems = depth_checks(rows)
    result = {
        "depth": args.depth,
        "bench": args.bench,
        "period_ns": args.period_ns,
        "seconds": round(time.monotonic() - start, 1),
        "rows": rows,
        "problems": problems,
        "passed": all(row["passed"] for row in rows) and not problems,
    }
    (out_dir / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    for row in rows:
        counts = " ".join(f"{k} {v}" for k, v in row["counts"].items()) if row["counts"] else "counts -"
        verdict = "pass" if row["passed"] else "FAIL"
        print(f"{verdict}  LOG_DEPTH {args.depth}  {row['name']}  ({row['seconds']} s)  {counts}"
              + ("" if row["passed"] else f": {row['failure']}"))
    for problem in problems:
        print(f"FAIL  LOG_DEPTH {args.depth}  {problem}")
    return 0 if result["passed"] else 1


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def command_summary(args):
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    results = {}
    for depth in args.depths:
        path = out_dir / str(depth) / "run" / "result.json"
        results[depth] = json.loads(path.read_text()) if path.exists() else None

    # One row a depth
    body = []
    for depth, result in results.items():
        if result is None:
            body.append([depth, "-", "-", "-", "-", "-", "-", "-", "FAIL, not run to the end"])
            continue
        rows = result["rows"]
        sums = [sum(r["counts"][name] for r in rows if r["counts"]) for name in COUNT_NAMES]
        passed = sum(1 for r in rows if r["passed"])
        body.append([depth, passed, len(rows) - passed] + [f"{s:,}" for s in sums]
                    + ["pass" if result["passed"] else "FAIL"])
    periods = sorted({result.get("period_ns", "-") for result in results.values() if result})
    text = ["LOG_DEPTH runs", "==============", "",
            f"Bench tree {args.bench_tree}, RTL tree {args.rtl_tree}, wall time {args.seconds} s.",
            f"core_clk at {' and '.join(periods) or '-'} ns, wclk at the bench's 22.72 ns.", ""]
    text += table(["LOG_DEPTH", "Runs passed", "Runs failed", "Passes", "Fails", "Aged", "Skipped",
                   "Write errors", "Result"], body)
    text.append("")

    # Aged entries where the runs must show them, and every miss
    for depth, result in results.items():
        if result is None:
            text += [f"LOG_DEPTH {depth}: no result, the tree copy, the build or the runs stopped.", ""]
            continue
        aged = [f"{r['name']} {'-' if r['phase_aged'] is None else r['phase_aged']}"
                for r in result["rows"] if r["test"] in ("aging", "set_wrap")]
        text.append(f"LOG_DEPTH {depth}, runs in {result['seconds']} s. Aged while the read-back runs "
                    f"past the log: {', '.join(aged) or 'none judged'}.")
        misses = [f"- ``{r['name']}``: ``{r['failure']}``" for r in result["rows"] if not r["passed"]]
        misses += [f"- {problem}" for problem in result["problems"]]
        if misses:
            text += [""] + misses
        text.append("")
    passed = all(result is not None and result["passed"] for result in results.values())
    text.append(f"Result: {'every depth passed' if passed else 'FAILED'}.")
    summary = out_dir / "summary.rst"
    summary.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    print(f"summary: {summary}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="every run of the bench at one depth")
    run.add_argument("--depth", type=int, required=True)
    run.add_argument("--bench", required=True, help="the built testbench")
    run.add_argument("--out", required=True, help="folder for the logs and result.json")
    run.add_argument("--runs", nargs="*", default=[])
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--period-ns", default="7.14")
    run.add_argument("--wrap-seeds", type=int, nargs="*", default=[])
    run.add_argument("--wrap-args", nargs="*", default=[])
    run.add_argument("--stop-restart", help="the bench's stop_restart.py, or a script that takes --period-ns")
    run.add_argument("--stop-period-ns", help="core period that the stop-restart script is given as --period-ns")
    run.add_argument("--stop-seeds", type=int, nargs="*", default=[])
    run.add_argument("--jobs", type=int, default=4)

    summary = commands.add_parser("summary", help="table of every depth's result.json")
    summary.add_argument("--out", required=True, help="folder with a folder DEPTH/run for each depth")
    summary.add_argument("--depths", type=int, nargs="+", required=True)
    summary.add_argument("--bench-tree", default="-")
    summary.add_argument("--rtl-tree", default="-")
    summary.add_argument("--seconds", default="-")

    args = parser.parse_args()
    if args.command == "run" and args.stop_seeds and not args.stop_restart:
        parser.error("--stop-seeds needs --stop-restart")

    # The bench's own stop_restart.py always runs at 7.14 ns, so another period needs a script
    # that takes it, or the seeds would run at a period apart from the other runs
    if args.command == "run" and args.stop_seeds:
        stop_period = args.stop_period_ns or BENCH_STOP_PERIOD_NS
        if float(stop_period) != float(args.period_ns):
            parser.error(f"the stop-restart seeds would run at {stop_period} ns and the other runs at "
                         f"{args.period_ns} ns; give --stop-period-ns with a script that takes it")
    return command_run(args) if args.command == "run" else command_summary(args)


if __name__ == "__main__":
    sys.exit(main())
