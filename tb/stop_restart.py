#!/usr/bin/env python3
"""Runs the stop-restart simulation for several seeds and writes its report."""

import argparse
import pathlib
import re
import subprocess
import sys
import time

SEED_FILE = pathlib.Path("tests/cases/stop_restart_seeds.txt")

SUMMARY = re.compile(
    r"model: (\d+) sets written, (\d+) cut, (\d+) new CQs, (\d+) passes, (\d+) fails "
    r"\((\d+) aged, (\d+) skipped\), (\d+) rewrites, (\d+) write errors, (\d+) releases")
WRITE_BACK = re.compile(r"write domain back: first sync mark (-?\d+) wclk cycles")
READ_BACK = re.compile(r"read group (\d) back: st_rclk_up (\d+) rclk cycles")
CYCLES = re.compile(r"FIGURE cycles (\d+)")


def read_seeds(path):
    seeds = []
    for line in path.read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            seeds.append(int(line))
    return seeds


def run_seed(bench, seed, out_dir):
    log_path = out_dir / f"seed_{seed}.log"
    start = time.monotonic()
    with log_path.open("w") as log:
        code = subprocess.run(
            [bench, "+test=stop_restart", f"+seed={seed}", "+period_ns=7.14"],
            stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
    seconds = time.monotonic() - start
    text = log_path.read_text()
    lines = [l for l in text.rstrip().splitlines() if not l.startswith("- ")]
    last = lines[-1] if lines else ""
    passed = code == 0 and last == "BENCH PASS" and "BENCH FAIL" not in text
    row = {"seed": seed, "passed": passed, "last": last, "seconds": seconds, "log": log_path}
    summary = SUMMARY.search(text)
    keys = ["sets", "cut", "new", "passes", "fails", "aged", "skipped", "rewrites", "errors",
            "releases"]
    row.update(dict(zip(keys, (int(v) for v in summary.groups()))) if summary else {})
    write_back = [int(v) for v in WRITE_BACK.findall(text)]
    read_back = [int(v) for _, v in READ_BACK.findall(text)]
    cycles = CYCLES.search(text)
    row["cycles"] = int(cycles.group(1)) if cycles else 0
    row["write_stops"] = len(write_back)
    row["write_worst"] = max(write_back) if write_back else None
    row["read_stops"] = len(read_back)
    row["read_worst"] = max(read_back) if read_back else None
    row["failures"] = [l for l in lines if l.startswith("BENCH FAIL")][:5]
    return row


def table(header, rows):
    widths = [max(len(str(c)) for c in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def write_report(rows, path):
    all_passed = all(r["passed"] for r in rows)
    header = ["Seed", "Result", "Core cycles", "Sets", "Cut", "Rewrites", "Releases",
              "Write stops", "Worst wclk", "Signal losses", "Worst rclk"]
    body = []
    for r in rows:
        body.append([
            r["seed"], "pass" if r["passed"] else "FAIL", r["cycles"], r.get("sets", "-"),
            r.get("cut", "-"), r.get("rewrites", "-"), r.get("releases", "-"), r["write_stops"],
            "-" if r["write_worst"] is None else r["write_worst"], r["read_stops"],
            "-" if r["read_worst"] is None else r["read_worst"]])
    text = [
        "Stop-restart simulation",
        "=======================",
        "",
        "The run ``stop_restart`` of the testbench drives the sustained workload for 40,000",
        "core cycles. In that time wclk stops at random for 50 to 2,000 core cycles with",
        "``write_stop`` high, and each rclk stops at random for 50 to 2,000 core cycles with its",
        "``sig_lost`` bit high. The run then stops opening data sets and waits until every open",
        "slot is released.",
        "",
        "Each seed checks that every frame written is correct, that every CQ is verified or",
        "rewritten as the reference model says (target channel, distance, attempt and order),",
        "that no data set is released before all 512 of its CQs verified, that no CQ is lost,",
        "and that each domain is back in service within 16 of its own cycles after its release.",
        "For wclk this is the first sync mark on ``ws_sym`` after ``write_stop`` falls, and for",
        "each rclk it is ``st_rclk_up`` rising after ``sig_lost`` falls. The worst columns give",
        "the largest of these delays in the domain's own cycles.",
        "",
        table(header, body),
        "",
    ]
    failed = [r for r in rows if not r["passed"]]
    if failed:
        text.append("Failures")
        text.append("--------")
        text.append("")
        for r in failed:
            text.append(f"Seed {r['seed']} ended with ``{r['last']}``.")
            text.append("")
            for line in r["failures"]:
                text.append(f"- ``{line}``")
            text.append("")
    text.append(f"Result: {'every seed passed' if all_passed else 'FAILED'}.")
    text.append("")
    path.write_text("\n".join(text))
    return all_passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="the built testbench")
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    parser.add_argument("--seeds", type=int, nargs="*", help="seeds instead of the seed file")
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    seeds = args.seeds or read_seeds(SEED_FILE)
    rows = []
    for seed in seeds:
        row = run_seed(args.bench, seed, out_dir)
        rows.append(row)
        print(f"seed {seed}: {'pass' if row['passed'] else 'FAIL'} ({row['seconds']:.1f} s)")
    report = out_dir / "stop_restart.rst"
    ok = write_report(rows, report)
    print(f"report: {report}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
