#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def say(text):
    print(text, flush=True)


def apply_patch(patch, folder):
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                             "-d", str(folder), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def read_inputs(map_file):
    inputs = {}
    for line in open(map_file):
        fields = line.split()
        if fields and fields[0] == "input":
            inputs[int(fields[1])] = (fields[3], int(fields[2]))
    return inputs


def output_names(map_file):
    names = {}
    for line in open(map_file):
        fields = line.split()
        if fields and fields[0] == "output":
            names[int(fields[1])] = fields[3]
    return [names[index] for index in sorted(names)]


def failed_output(text, names):
    found = re.findall(r"Output (\d+) of miter", text)
    index = int(found[-1]) if found else 0
    return names[index] if index < len(names) else "bad"


# Turn the engine's witness (the start state, then the inputs of each cycle)
# into a table of the unit's inputs, one line a cycle
def write_trace(witness, map_file, trace_file, reset_cycles):
    inputs_count = len(read_inputs(map_file))
    lines = [line.strip() for line in open(witness) if line.strip() and not line.startswith("#")]
    frames = [line for line in lines[1:] if len(line) == inputs_count]
    if not frames:
        raise RuntimeError("the counterexample file holds no input frames")
    inputs = read_inputs(map_file)
    names = sorted({name for name, offset in inputs.values()
                    if not name.startswith("start_state") and not name.startswith("$") and name != "clk"})
    rows = []
    for cycle, frame in enumerate(frames):
        values = {name: 0 for name in names}
        for index, (name, offset) in inputs.items():
            if name in values and index < len(frame) and frame[index] == "1":
                values[name] |= 1 << offset
        note = "forced reset" if cycle < reset_cycles else ""
        fields = [f"{name}={values[name]:#x}" for name in names]
        rows.append(f"cycle {cycle:3d} {note:12s} " + " ".join(fields))
    open(trace_file, "w").write("\n".join(rows) + "\n")
    return len(frames)


def build(job, work, remaining):
    (work / "job.json").write_text(json.dumps(job, indent=2))
    with open(work / "miter.log", "w") as log:
        try:
            status = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-y",
                                     str(ROOT / "scripts" / "mutant_miter.py")],
                                    env=dict(os.environ, MUTANT_MITER_JOB=str(work / "job.json")),
                                    stdout=log, stderr=subprocess.STDOUT, timeout=max(1, remaining()))
        except subprocess.TimeoutExpired:
            return None
    for line in open(work / "miter.log"):
        if line.startswith("mutant miter:"):
            say(f"  {line.rstrip()}")
    return status.returncode == 0 and (work / "miter.aig").exists()


def abc(script, log_file, remaining):
    with open(log_file, "w") as log:
        try:
            subprocess.run(["stdbuf", "-oL", "yosys-abc", "-c", script], stdout=log,
                           stderr=subprocess.STDOUT, timeout=max(1, remaining()))
        except subprocess.TimeoutExpired:
            log.write("\nmutant proof: wall-clock budget spent\n")
    return log_file.read_text()


# Prove the entry's invariants on the original unit alone, under the same
# environment and reset, before the miter assumes them
def prove_invariants(proof, job, work, remaining):
    name = proof["name"]
    folder = work / "invariants"
    folder.mkdir()
    check = dict(job, mode="invariants", work=str(folder), lemmas=[])
    say(f"mutant proof {name}: building the invariant check of {proof['unit']}")
    built = build(check, folder, remaining)
    if not built:
        say(f"mutant proof {name}: the invariant check was not built, see {folder / 'miter.log'}")
        return "invariants not built"
    # The invariants are written to be inductive: check the first frames after
    # reset, then the inductive step over up to four frames
    depth = int(proof.get("invariant_frames", 4))
    say(f"mutant proof {name}: bounded check of the invariants over {2 * depth} frames, "
        f"then induction over up to {depth}")
    text = abc(f"read_aiger {folder / 'miter.aig'}; print_stats; bmc3 -F {2 * depth} -v; "
               f"write_cex -a {folder / 'counterexample.aiw'}", folder / "base.log", remaining)
    if not re.search(r"was asserted in frame", text):
        text += abc(f"read_aiger {folder / 'miter.aig'}; ind -F {depth} -v", folder / "step.log", remaining)
        if re.search(rf"No output asserted in {2 * depth} frames", text) and "Networks are equivalent" in text:
            say(f"mutant proof {name}: invariants hold from reset")
            return None
    if re.search(r"was asserted in frame", text) and (folder / "counterexample.aiw").exists():
        length = write_trace(folder / "counterexample.aiw", folder / "miter.map", folder / "trace.txt",
                             job["reset_cycles"])
        say(f"mutant proof {name}: an invariant fails, trace of {length} cycles in {folder / 'trace.txt'}")
        return f"invariant fails at {length} cycles"
    return "invariants undecided"


def run_proof(proof, folder, work_root, source):
    name = proof["name"]
    work = work_root / name
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    budget = float(proof["budget_s"])
    began = time.monotonic()
    remaining = lambda: budget - (time.monotonic() - began)
    record = {"name": name, "expect": proof["expect"], "engine": proof.get("engine", "dprove"),
              "result": "failed", "depth": "", "seconds": 0.0}

    # Copies of the RTL, one with the mutant patched in. An entry without a patch
    # is a lemma: its invariants are proved on the original copy alone.
    design = json.load(open(ROOT / "design.json"))
    files = [path for path in design["files"] if not path.endswith("clock_gate.sv")]
    lemma = "patch" not in proof
    for side in ("gold",) if lemma else ("gold", "gate"):
        for path in files:
            target = work / side / path
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(source / path, target)
    if not lemma:
        apply_patch(folder / proof["patch"], work / "gate")
        changed = [path for path in files
                   if (work / "gold" / path).read_bytes() != (work / "gate" / path).read_bytes()]
        if not changed:
            raise RuntimeError(f"{proof['patch']} changes nothing")
        say(f"mutant proof {name}: {proof['patch']} changes {', '.join(changed)}")
    sources = [str(folder / path) for path in proof.get("sources", [])]

    environment = proof.get("environment")
    job = {
        "unit": proof["unit"],
        "parameters": proof.get("parameters", {}),
        "boxes": str(ROOT / "scripts" / "mutant_boxes.v"),
        "gold": [str(work / "gold" / path) for path in files] + sources,
        "gate": [str(work / "gate" / path) for path in files] + sources,
        "clock": proof.get("clock", "clk"),
        "reset": proof.get("reset", "rst_n"),
        "reset_cycles": int(proof.get("reset_cycles", 2)),
        "environment": str(folder / environment) if environment else "",
        "environment_top": proof.get("environment_top", ""),
        "lemmas": proof.get("lemma", []),
        "invariants": [{"file": str(folder / invariant["file"]), "top": invariant["top"],
                        "signals": invariant.get("signals", {})} for invariant in proof.get("invariant", [])],
        "work": str(work),
    }

    # Prove the invariants first, since the miter assumes them
    if lemma and not job["invariants"]:
        raise RuntimeError("an entry without a patch needs an invariant")
    if job["invariants"]:
        failure = prove_invariants(proof, job, work, remaining)
        if lemma:
            record["result"] = ("holds" if failure is None
                                else "counterexample" if failure.startswith("invariant fails") else "undecided")
            record["engine"] = "bmc3" if record["result"] == "counterexample" else "ind"
            record["depth"] = "unbounded" if failure is None else failure
            record["seconds"] = time.monotonic() - began
            return record
        if failure is not None:
            record["result"] = "undecided"
            record["depth"] = failure
            record["seconds"] = time.monotonic() - began
            return record

    # Build the miter
    say(f"mutant proof {name}: building the miter of {proof['unit']}")
    built = build(job, work, remaining)
    if built is None:
        record["result"] = "undecided"
        record["depth"] = "miter not built"
        return record
    if not built:
        say(f"mutant proof {name}: the miter build failed, see {work / 'miter.log'}")
        return record

    # Merge the registers that induction shows equal in both copies, which leaves
    # the engines only the logic that the mutant reaches. Then look for a short
    # counterexample, then prove.
    engine = record["engine"]
    reduce = f"read_aiger {work / 'miter.aig'}; print_stats; &get; &scorr -F 2 -v; &put; print_stats"
    names = output_names(work / "miter.map")
    if job["invariants"]:
        # Move the constraint that the invariants and the environment hold to the last
        # output, where the engine takes it as a constraint, and let induction use it
        swaps = []
        for index in (names.index("zz_constraint"), len(names) - 1):
            if index != 0:
                swaps.append(f"swappos -N {index}")
                names[0], names[index] = names[index], names[0]
        names.pop()
        reduce = (f"read_aiger {work / 'miter.aig'}; print_stats; {'; '.join(swaps + [''])}constr -N 1; "
                  f"scorr -c -F 2 -v; fold; print_stats")
    if engine not in ("dprove", "pdr"):
        raise RuntimeError(f"unknown engine {engine}")
    say(f"mutant proof {name}: merging equal registers with {int(remaining())} s left of {budget:.0f} s")
    text = abc(f"{reduce}; write_aiger {work / 'reduced.aig'}", work / "reduce.log", remaining)
    if not (work / "reduced.aig").exists():
        record["result"] = "undecided"
        record["depth"] = "registers not merged"
        record["seconds"] = time.monotonic() - began
        return record
    read = f"read_aiger {work / 'reduced.aig'}; print_stats"
    search = min(int(proof.get("search_s", 120)), max(1, int(remaining() / 4)))
    steps = [("bmc3", f"{read}; bmc3 -v -T {search}; write_cex -a {work / 'counterexample.aiw'}"),
             (engine, f"{read}; {engine} -v -T {{limit}}; write_cex -a {work / 'counterexample.aiw'}")]

    for step, script in steps:
        limit = max(1, int(remaining()) - 5)
        say(f"mutant proof {name}: {step} with {limit} s left of {budget:.0f} s")
        (work / "counterexample.aiw").unlink(missing_ok=True)
        text += abc(script.format(limit=limit), work / f"{step}.log", remaining)
        record["engine"] = step
        if re.search(r"was asserted in frame", text) or remaining() < 10:
            break
    (work / "proof.log").write_text(text)
    record["seconds"] = time.monotonic() - began

    # Depth cleared: frames of the bounded check, or the last frame of the reachability run
    frames = re.findall(r"No output (?:failed|asserted) in (\d+) frames", text)
    frames += re.findall(r"^\s*(\d+) : [\d ]+\s[\d.]+ sec$", text, re.MULTILINE)
    if re.search(r"Networks are equivalent|Property proved|Running CEC\.\s+UNSATISFIABLE", text):
        record["result"] = "equivalent"
        record["depth"] = "unbounded"
    elif re.search(r"NOT EQUIVALENT|[Oo]utput \d+ (?:of miter )?.*(?:asserted|was asserted)|"
                   r"Counter-example", text) and (work / "counterexample.aiw").exists():
        length = write_trace(work / "counterexample.aiw", work / "miter.map", work / "trace.txt",
                             job["reset_cycles"])
        output = failed_output(text, names)
        if output == "bad":
            record["result"] = "counterexample"
            record["depth"] = f"{length} cycles"
            say(f"mutant proof {name}: counterexample of {length} cycles in {work / 'trace.txt'}")
        else:
            # A lemma that fails proves nothing about the outputs
            record["result"] = "undecided"
            record["depth"] = f"lemma fails at {length} cycles"
            say(f"mutant proof {name}: a lemma fails, trace of {length} cycles in {work / 'trace.txt'}")
    else:
        record["result"] = "undecided"
        record["depth"] = f"{max(map(int, frames))} frames clear" if frames else "no depth reported"
    return record


def main():
    parser = argparse.ArgumentParser(description="Prove mutants equal to the RTL from reset")
    parser.add_argument("--list", default=str(ROOT / "tests" / "cases" / "mutants" / "proofs.toml"))
    parser.add_argument("--work", default=str(ROOT / "build" / "mutant_proofs"))
    parser.add_argument("--jobs", type=int, default=1, help="proofs run side by side")
    parser.add_argument("--budget", type=float,
                        help="wall-clock budget of each proof in seconds, in place of the list's")
    parser.add_argument("--engine", choices=["dprove", "pdr"],
                        help="engine after the counterexample search, in place of the list's")
    parser.add_argument("--source", default=str(ROOT),
                        help="folder that holds the RTL files of design.json, such as a patched copy")
    parser.add_argument("names", nargs="*", help="proofs to run, all if none")
    arguments = parser.parse_args()

    listing = Path(arguments.list).resolve()
    proofs = tomllib.load(open(listing, "rb"))["proof"]
    if arguments.names:
        wanted = set(arguments.names)
        for proof in proofs:
            if proof["name"] in arguments.names:
                wanted.update(proof.get("requires", []))
        selected = [proof for proof in proofs if proof["name"] in wanted]
        if len(selected) != len(wanted):
            say("mutant proofs: unknown proof name")
            return 1
        proofs = selected
    for proof in proofs:
        if arguments.budget is not None:
            proof["budget_s"] = arguments.budget
        if arguments.engine is not None:
            proof["engine"] = arguments.engine
    source = Path(arguments.source).resolve()
    say(f"mutant proofs: RTL from {source}")
    work_root = Path(arguments.work).resolve()
    work_root.mkdir(parents=True, exist_ok=True)

    def attempt(proof):
        try:
            record = run_proof(proof, listing.parent, work_root, source)
        except (RuntimeError, OSError) as error:
            say(f"mutant proof {proof['name']}: {error}")
            record = {"name": proof["name"], "expect": proof["expect"], "engine": proof.get("engine", "dprove"),
                      "result": "failed", "depth": "", "seconds": 0.0}
        record["passed"] = record["result"] == record["expect"]
        say(f"mutant proof {record['name']}: {record['result'].upper()} ({record['engine']}, "
            f"{record['depth']}, {record['seconds']:.0f} s), expected {record['expect']}: "
            f"{'PASS' if record['passed'] else 'FAIL'}")
        return record

    # Run the entries that require lemmas after the others, and fail one whose
    # lemma does not hold
    passed_names = set()

    def attempt_after_lemmas(proof):
        missing = [name for name in proof.get("requires", []) if name not in passed_names]
        if missing:
            say(f"mutant proof {proof['name']}: lemma {', '.join(missing)} not proved")
            record = {"name": proof["name"], "expect": proof["expect"], "engine": proof.get("engine", "dprove"),
                      "result": "failed", "depth": f"lemma {', '.join(missing)} not proved",
                      "seconds": 0.0, "passed": False}
            say(f"mutant proof {record['name']}: FAILED, expected {record['expect']}: FAIL")
            return record
        return attempt(proof)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        records = list(pool.map(attempt, [proof for proof in proofs if not proof.get("requires")]))
        passed_names.update(record["name"] for record in records if record["passed"])
        records += list(pool.map(attempt_after_lemmas, [proof for proof in proofs if proof.get("requires")]))

    (work_root / "summary.json").write_text(json.dumps(records, indent=2))
    say("")
    say(f"{'proof':36s} {'result':15s} {'engine':8s} {'depth':24s} {'time':>6s}")
    for record in records:
        say(f"{record['name']:36s} {record['result']:15s} {record['engine']:8s} "
            f"{record['depth']:24s} {record['seconds']:5.0f}s")
    passed = sum(record["passed"] for record in records)
    say(f"mutant proofs: {passed} passed, {len(records) - passed} failed")
    return 0 if passed == len(records) else 1


if __name__ == "__main__":
    sys.exit(main())
