#!/usr/bin/env python3
# Settings of the speed grade trial against the release

import argparse
import re
import sys
from pathlib import Path

# Variables of make itself and of the trial's own calls
IGNORED = {"MAKEFLAGS", "MAKEOVERRIDES", "MFLAGS", "MAKEFILE_LIST", "MAKECMDGOALS", "CURDIR",
           "SPEED_TRIAL_VARIABLES"}


def say(message):
    print(f"settings: {message}", flush=True)


def read_variables(path):
    variables = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*([A-Za-z_.][A-Za-z0-9_.-]*)=(.*)$", line)
        if match and match.group(1) not in IGNORED:
            variables[match.group(1)] = match.group(2).strip()
    if not variables:
        sys.exit(f"settings: no variables in {path}")
    return variables


# Put one name in place of each folder that may differ, longest first
def normalize(value, folders):
    for folder, name in sorted(folders, key=lambda item: -len(item[0])):
        value = value.replace(folder, name)
    return " ".join(value.split())


def compare_variables(args):
    release = read_variables(args.release)
    trial = read_variables(args.trial)
    release_folders = [(str(args.release_build), "<build>"), (str(args.release_sdc), "<constraints>"),
                       (str(args.project), "<project>")]
    trial_folders = [(str(args.trial_build), "<build>"), (str(args.trial_sdc), "<constraints>"),
                     (str(args.trial_root / "constraints"), "<constraints>"), (str(args.trial_root), "<project>")]
    differences = []
    for name in sorted(set(release) | set(trial)):
        if name.startswith("SPEED_TRIAL"):
            continue
        old = normalize(release.get(name, "<unset>"), release_folders)
        new = normalize(trial.get(name, "<unset>"), trial_folders)
        if old != new:
            differences.append(f"{name}: release '{old}', trial '{new}'")
    say(f"{len(set(release) | set(trial))} variables compared, {len(differences)} differ")
    return differences


# Lines that may change, with their release value and the trial's value in ps
def allowed_changes(core_ps):
    return [
        (r"create_clock -name clk_core -period (\d+) ", 1000, core_ps),
        (r"create_clock -name clk_axi -period (\d+) ", 2000, 2 * core_ps),
        (r"set_max_delay (\d+) -ignore_clock_latency ", 1000, core_ps),
    ]


# The two clocks, and the sensor bound in each direction
EXPECTED_CHANGES = 4


def compare_constraints(args):
    differences = []
    changed = 0
    release_files = sorted(path.name for path in args.release_sdc.glob("*.sdc"))
    trial_files = sorted(path.name for path in args.trial_sdc.glob("*.sdc"))
    if release_files != trial_files:
        return [f"constraint files differ: release {release_files}, trial {trial_files}"]
    for name in release_files:
        old_lines = (args.release_sdc / name).read_text().splitlines()
        new_lines = (args.trial_sdc / name).read_text().splitlines()
        if len(old_lines) != len(new_lines):
            differences.append(f"{name}: {len(old_lines)} lines in the release, {len(new_lines)} in the trial")
            continue
        for number, (old, new) in enumerate(zip(old_lines, new_lines), 1):
            if old == new:
                continue
            accepted = False
            for pattern, old_value, new_value in allowed_changes(args.core_ps):
                old_match = re.search(pattern, old)
                new_match = re.search(pattern, new)
                if (old_match and new_match and int(old_match.group(1)) == old_value
                        and int(new_match.group(1)) == new_value
                        and old.replace(old_match.group(0), "") == new.replace(new_match.group(0), "")):
                    accepted = True
            if accepted:
                changed += 1
                say(f"{name}:{number}: {new.strip()}")
            else:
                differences.append(f"{name}:{number}: release '{old.strip()}', trial '{new.strip()}'")
    say(f"{len(release_files)} constraint files compared, {changed} period lines changed")
    if changed != EXPECTED_CHANGES:
        differences.append(f"{changed} period lines changed, expected {EXPECTED_CHANGES}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", type=Path, required=True)
    parser.add_argument("--trial", type=Path, required=True)
    parser.add_argument("--project", type=Path, required=True)
    parser.add_argument("--trial-root", type=Path, required=True)
    parser.add_argument("--release-build", type=Path, required=True)
    parser.add_argument("--trial-build", type=Path, required=True)
    parser.add_argument("--release-sdc", type=Path, required=True)
    parser.add_argument("--trial-sdc", type=Path, required=True)
    parser.add_argument("--core-ps", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    differences = compare_variables(args) + compare_constraints(args)
    with args.out.open("w") as out:
        out.write(f"# trial at {args.core_ps} ps against the release\n")
        for line in differences:
            out.write(line + "\n")
        out.write(f"{len(differences)} differences\n")
    for line in differences:
        say(f"differs: {line}")
    if differences:
        say(f"FAIL: {len(differences)} differences beyond the clock periods, see {args.out}")
        sys.exit(1)
    say(f"PASS: only the clock periods and the sensor bound differ, see {args.out}")


if __name__ == "__main__":
    main()
