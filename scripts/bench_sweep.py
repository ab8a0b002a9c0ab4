#!/usr/bin/env python3
"""Bench sweep over tests and seeds"""

import argparse
import gzip
import os
import re
import signal
import subprocess
import sys
import tempfile
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from pathlib import Path

LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]
TRACE_PREFIX = "port_trace "


def say(message):
    print(f"bench-sweep: {message}", flush=True)


def seed_range(text):
    match = re.fullmatch(r"(\d+)(?:-(\d+))?", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not a seed or a range A-B")
    first = int(match[1])
    last = int(match[2] or match[1])
    if last < first:
        raise argparse.ArgumentTypeError(f"{text} runs backwards")
    return range(first, last + 1)


def plan(tests, seeds):
    """(test, seed) pairs, seed by seed so that every test moves on together"""
    ranges = {}
    for entry in tests:
        name, _, own = entry.partition(":")
        ranges[name] = seed_range(own) if own else seeds
    pairs = [(name, seed) for name, span in ranges.items() for seed in span]
    return sorted(pairs, key=lambda pair: (pair[1], list(ranges).index(pair[0])))


def verdict_of(lines, code, timed_out):
    """Verdict and the first line that says why a run failed"""
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    passed = any(line.startswith("BENCH PASS") for line in lines)
    if timed_out:
        return "timeout", "killed after the time limit"
    if failures or errors:
        return "fail", (failures + errors)[0]
    if code != 0:
        return "fail", f"exit code {code}"
    if not passed:
        return "no verdict", lines[-1] if lines else "no output"
    return "pass", ""


def run_one(args, test, seed):
    log_path = args.out / "logs" / f"{test}.{seed}.log"
    trace_path = args.trace_dir / f"{test}.{seed}.trace.gz" if args.trace_dir else None

    # A coverage build writes its counts when it ends, so each run gets a
    # scratch file for them that is then thrown away
    with tempfile.TemporaryDirectory(dir=args.out / "tmp") as scratch:
        command = [*LIMITS, str(args.bench), f"+verilator+seed+{seed}", f"+test={test}", f"+seed={seed}",
                   *args.extra.split(), f"+verilator+coverage+file+{scratch}/coverage.dat"]
        if trace_path:
            command.append("+port_trace")
        started = time.monotonic()
        process = subprocess.Popen(command, cwd=args.root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, errors="replace", start_new_session=True)
        timer = threading.Timer(args.timeout, os.killpg, (process.pid, signal.SIGKILL))
        timer.start()

        # Split the port trace off the log. The bench may not write files, so
        # it prints the trace with the rest.
        lines = []
        trace = gzip.open(trace_path, "wt") if trace_path else None
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            for line in process.stdout:
                if trace and line.startswith(TRACE_PREFIX):
                    trace.write(line[len(TRACE_PREFIX):])
                    continue
                log.write(line)
                lines.append(line.rstrip("\n"))
        code = process.wait()
        timed_out = not timer.is_alive() and code < 0
        timer.cancel()
        if trace:
            trace.close()
        seconds = time.monotonic() - started
    verdict, reason = verdict_of(lines, code, timed_out)
    return test, seed, verdict, reason, seconds


def write_summary(out, results):
    rows = sorted(results, key=lambda row: (row[0], row[1]))
    with open(out / "summary.tsv", "w") as handle:
        handle.write("test\tseed\tverdict\tfirst failing line\tseconds\n")
        for test, seed, verdict, reason, seconds in rows:
            handle.write(f"{test}\t{seed}\t{verdict}\t{reason}\t{seconds:.1f}\n")

    totals = {}
    for test, _, verdict, _, seconds in rows:
        entry = totals.setdefault(test, {"runs": 0, "pass": 0, "fail": 0, "timeout": 0, "no verdict": 0, "seconds": 0.0})
        entry["runs"] += 1
        entry[verdict] += 1
        entry["seconds"] += seconds
    with open(out / "totals.tsv", "w") as handle:
        handle.write("test\truns\tpassed\tfailed\ttimed out\tno verdict\tmean seconds\n")
        for test, entry in totals.items():
            handle.write(f"{test}\t{entry['runs']}\t{entry['pass']}\t{entry['fail']}\t{entry['timeout']}\t"
                         f"{entry['no verdict']}\t{entry['seconds'] / entry['runs']:.1f}\n")
    return totals


def main():
    parser = argparse.ArgumentParser(description="Run a bench binary over tests and seeds")
    parser.add_argument("--bench", type=Path, required=True, help="bench binary built by the simulator")
    parser.add_argument("--tests", nargs="+", required=True, help="test names, each optionally NAME:A-B for its own seeds")
    parser.add_argument("--seeds", type=seed_range, default=range(1, 2), help="seed range A-B for tests without their own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", type=Path, required=True, help="folder for logs and summaries")
    parser.add_argument("--extra", default="", help="more plusargs for every run, such as '+probes +period_ns=0.909'")
    parser.add_argument("--trace-dir", type=Path, help="write each run's port trace here")
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="folder the runs start in")
    parser.add_argument("--timeout", type=int, default=900, help="seconds before a run is killed")
    args = parser.parse_args()

    args.bench = args.bench.resolve()
    args.out = args.out.resolve()
    if not os.access(args.bench, os.X_OK):
        say(f"FAIL: no bench binary at {args.bench}")
        return 1
    (args.out / "logs").mkdir(parents=True, exist_ok=True)
    (args.out / "tmp").mkdir(exist_ok=True)
    if args.trace_dir:
        args.trace_dir.mkdir(parents=True, exist_ok=True)

    # Run every pair
    pairs = plan(args.tests, args.seeds)
    say(f"{len(pairs)} runs of {args.bench}, {args.jobs} at a time, logs in {args.out / 'logs'}")
    started = time.monotonic()
    results = []
    bad = 0
    step = max(1, len(pairs) // 50)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args, test, seed) for test, seed in pairs]
        for future in as_completed(futures):
            result = future.result()
            results.append(result)
            test, seed, verdict, reason, seconds = result
            if verdict != "pass":
                bad += 1
                say(f"{test} seed {seed}: {verdict}, {reason}")
            if len(results) % step == 0 or len(results) == len(pairs):
                minutes = (time.monotonic() - started) / 60
                rate = len(results) / minutes if minutes > 0 else 0.0
                say(f"{len(results)} of {len(pairs)} runs, {bad} not passed, {rate:.0f} runs a minute")
    (args.out / "tmp").rmdir()

    # Summaries
    wall = time.monotonic() - started
    totals = write_summary(args.out, results)
    for test, entry in totals.items():
        say(f"{test:14s} {entry['runs']:5d} runs, {entry['pass']:5d} passed, {entry['runs'] - entry['pass']:3d} not")
    say(f"{len(results)} runs in {wall / 60:.1f} min, {len(results) / (wall / 60):.0f} runs a minute")
    with open(args.out / "wall.txt", "w") as handle:
        handle.write(f"runs {len(results)}\njobs {args.jobs}\nseconds {wall:.0f}\nruns_per_minute {len(results) / (wall / 60):.1f}\n")
    if bad:
        say(f"FAIL: {bad} of {len(results)} runs failed or gave no verdict, summary in {args.out / 'summary.tsv'}")
        return 1
    say(f"PASS: all {len(results)} runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
