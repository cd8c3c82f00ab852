#!/usr/bin/env python3
"""Runs the stop-restart seeds with core_clk at a given period and writes their report."""

import argparse
import importlib.util
import pathlib
import subprocess
import sys
import types

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH_SCRIPT = ROOT / "tb" / "stop_restart.py"
SEED_FILE = ROOT / "tests" / "cases" / "stop_restart_seeds.txt"
BENCH_PERIOD_ARG = "+period_ns=7.14"
WCLK_PERIOD_NS = "22.72"


def load_bench_script(path):
    # The bench folder is locked, so the import must not leave a bytecode cache in it
    sys.dont_write_bytecode = True
    spec = importlib.util.spec_from_file_location("stop_restart", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def set_period(module, period_ns):
    """Makes the bench script's runs start the bench at period_ns instead of its own 7.14 ns."""
    def run(command, **kwargs):
        if command.count(BENCH_PERIOD_ARG) != 1:
            raise RuntimeError(f"the bench script no longer passes {BENCH_PERIOD_ARG}: {command}")
        command = [f"+period_ns={period_ns}" if arg == BENCH_PERIOD_ARG else arg for arg in command]
        return subprocess.run(command, **kwargs)

    module.subprocess = types.SimpleNamespace(run=run, STDOUT=subprocess.STDOUT)


def failed_row(seed, out_dir, reason):
    return {"seed": seed, "passed": False, "last": reason, "seconds": 0.0,
            "log": out_dir / f"seed_{seed}.log", "cycles": 0, "write_stops": 0, "write_worst": None,
            "read_stops": 0, "read_worst": None, "failures": []}


def run_seed(module, bench, seed, out_dir):
    try:
        row = module.run_seed(bench, seed, out_dir)
    except (OSError, subprocess.TimeoutExpired) as error:
        return failed_row(seed, out_dir, f"the bench did not run: {error}")

    # The bench script passes a seed without its model summary, which we count as a fail
    if "sets" not in row:
        row["passed"] = False
        row["failures"].append("no model summary line in the log")
    return row


def add_period(report, period_ns):
    lines = report.read_text().splitlines()
    title_end = next(i for i, line in enumerate(lines) if line.startswith("====")) + 1
    lines[title_end:title_end] = [
        "",
        f"Every seed ran with core_clk at {period_ns} ns (``+period_ns={period_ns}``). The bench",
        f"keeps wclk at its own {WCLK_PERIOD_NS} ns, and the read clocks at their own periods too.",
    ]
    report.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    parser.add_argument("--period-ns", required=True, help="core_clk period in ns")
    parser.add_argument("--seeds", type=int, nargs="*", help="seeds instead of the seed file")
    parser.add_argument("--seed-file", default=str(SEED_FILE))
    parser.add_argument("--bench-script", default=str(BENCH_SCRIPT),
                        help="the bench's stop_restart.py, whose runs and report are used")
    args = parser.parse_args()

    try:
        period = float(args.period_ns)
    except ValueError:
        period = 0.0
    if not period > 0.0:
        print(f"FAIL  the core period {args.period_ns!r} is not a positive number of ns")
        return 1
    module = load_bench_script(args.bench_script)
    set_period(module, args.period_ns)

    if args.seeds:
        seeds = args.seeds
    else:
        seed_file = pathlib.Path(args.seed_file)
        if not seed_file.is_file():
            print(f"FAIL  no seed file {seed_file}")
            return 1
        seeds = module.read_seeds(seed_file)
    if not seeds:
        print("FAIL  no seeds to run")
        return 1

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    rows = []
    for seed in seeds:
        row = run_seed(module, args.bench, seed, out_dir)
        rows.append(row)
        print(f"seed {seed}: {'pass' if row['passed'] else 'FAIL'} ({row['seconds']:.1f} s)")

    report = out_dir / "stop_restart.rst"
    passed = module.write_report(rows, report)
    add_period(report, args.period_ns)
    print(f"core_clk {args.period_ns} ns, wclk {WCLK_PERIOD_NS} ns: "
          f"{'every seed passed' if passed else 'FAILED'}")
    print(f"report: {report}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
