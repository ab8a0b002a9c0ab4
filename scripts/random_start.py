#!/usr/bin/env python3
# Bench runs from a random start

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gates  # noqa: E402

ROOT = gates.ROOT
DESIGN = ROOT / "design.json"
BAD_PATCH = ROOT / "tests/cases/random_start/unguarded_bucket_assertion.patch"
BAD_PATCH_MESSAGE = "more buckets in use than exist"


def say(message):
    print(f"random-start: {message}", flush=True)


def bench_files(root, folder):
    settings = json.loads(DESIGN.read_text())
    bench = settings["bench"]
    design = [root / path for path in settings["files"]]
    testbench = [ROOT / path for path in bench["files"]]
    macros = [ROOT / path for path in gates.MACRO_MODELS]
    models = gates.write_cell_models(folder / "models")
    files = models + macros + design + testbench
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise RuntimeError(f"files missing: {', '.join(missing)}")
    tests = [arg.split("=", 1)[1] for arg in bench["plusargs"] if arg.startswith("+test=")]
    if not tests:
        raise RuntimeError("design.json lists no bench runs")
    return files, tests


def run_one(folder, run_script, test, seed, timeout):
    log_path = folder / f"{test}.seed{seed}.log"
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", str(run_script), str(folder.resolve()), test, str(seed)],
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return test, seed, "time-out", [], time.monotonic() - started
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if "error" in line.lower() or "FAIL" in line]
    if code == 0 and "BENCH PASS" in text and not errors:
        verdict = "pass"
    else:
        verdict = f"fail (exit {code})"
    return test, seed, verdict, errors, time.monotonic() - started


def check(args, root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    files, tests = bench_files(root, folder)
    if args.tests:
        tests = args.tests
    (folder / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    say(f"{len(tests)} runs x {len(args.seeds)} random starts, {args.jobs} at a time, logs in {folder}")
    jobs = [(test, seed) for seed in args.seeds for test in tests]
    failed = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = pool.map(lambda job: run_one(folder, args.run_script, job[0], job[1], args.timeout), jobs)
        for test, seed, verdict, errors, seconds in results:
            say(f"  {test:14s} seed {seed}: {verdict}, {seconds:.0f} s")
            for line in errors[:3]:
                print(f"    {line}", flush=True)
            if verdict != "pass":
                failed.append((test, seed, errors))
    return failed


def self_test(args):
    folder = args.work / "self_test"
    copy = folder / "rtl_copy"
    say(f"self-test: copying the RTL to {copy} and applying {BAD_PATCH.name}")
    if copy.exists():
        shutil.rmtree(copy)
    settings = json.loads(DESIGN.read_text())
    for path in settings["files"]:
        target = copy / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, target)
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(BAD_PATCH)],
                             capture_output=True, text=True)
    if applied.returncode != 0:
        say(f"self-test FAIL: the patch does not apply: {applied.stderr.strip() or applied.stdout.strip()}")
        return 1
    failed = check(args, copy, folder / "runs")
    caught = [job for job in failed if any(BAD_PATCH_MESSAGE in line for line in job[2])]
    if not caught:
        say("self-test FAIL: the unguarded assertion stayed silent from every random start")
        return 1
    say(f"self-test PASS: the unguarded assertion fired in {len(caught)} of the runs")
    return 0


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="Run the bench on the RTL from random starts")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--tests", nargs="+")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--run-script", type=Path, default=ROOT / "tools/random_start.sh")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--design", type=Path, default=DESIGN, help="design description, for a patched copy")
    args = parser.parse_args()
    DESIGN = args.design.resolve()
    if not args.run_script.is_file():
        say(f"FAIL: simulation script {args.run_script} is missing")
        return 1
    try:
        if args.self_test:
            return self_test(args)
        failed = check(args, ROOT, args.work)
    except RuntimeError as error:
        say(f"FAIL: {error}")
        return 1
    if failed:
        say(f"FAIL: {len(failed)} runs failed from a random start")
        return 1
    say("PASS: every run passed from every random start")
    return 0


if __name__ == "__main__":
    sys.exit(main())
