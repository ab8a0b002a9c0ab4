#!/usr/bin/env python3
"""Sensor pin drop"""

import argparse
import csv
import fnmatch
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def find_files(paths):
    """Map each rail to its voltage file, from folders or explicit files."""
    files = {}
    for path in map(Path, paths):
        if path.is_dir():
            for folder in (path, path / "ir"):
                for rail in RAILS:
                    candidate = folder / f"{rail}.voltage.csv"
                    if candidate.is_file() and rail not in files:
                        files[rail] = candidate
        elif path.is_file():
            rail = path.name.split(".")[0]
            if rail not in RAILS:
                raise SystemExit(f"FAIL: cannot tell the rail of {path} (name it VDD.voltage.csv or VSS.voltage.csv)")
            files[rail] = path
        else:
            raise SystemExit(f"FAIL: {path} does not exist")
    missing = [rail for rail in RAILS if rail not in files]
    if missing:
        raise SystemExit(f"FAIL: no voltage file for {', '.join(missing)} in {', '.join(map(str, paths))}")
    return files


def pin_voltages(path, rail, pattern):
    """Voltages of the rail's pins on instances matching the pattern."""
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "Terminal", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise SystemExit(f"FAIL: {path} has no columns {', '.join(sorted(needed))}")
        found = []
        rows = 0
        for row in reader:
            rows += 1
            instance = row["Instance"].replace("\\", "")
            if not fnmatch.fnmatchcase(instance, pattern) or row["Terminal"] != rail:
                continue
            try:
                found.append((instance, float(row["Voltage"])))
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL: {path} line {reader.line_num}: voltage '{row['Voltage']}' is not a number")
    print(f"read {rows} rows from {path}")
    if not found:
        raise SystemExit(f"FAIL: no {rail} pin of an instance matching '{pattern}' in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Static drop at the sensor's supply pins, from the voltage files of an IR analysis.")
    parser.add_argument("inputs", nargs="+",
                        help="sign-off output or ir folder, or VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit", type=float, default=1.0, help="largest drop in percent of the supply")
    parser.add_argument("--instance", default="*u_sensor_macro", help="sensor instance name pattern")
    options = parser.parse_args()

    files = find_files(options.inputs)
    worst = 0.0
    for rail in RAILS:
        for instance, voltage in pin_voltages(files[rail], rail, options.instance):
            drop = options.supply - voltage if rail == "VDD" else voltage
            percent = 100.0 * drop / options.supply
            worst = max(worst, percent)
            print(f"{instance} {rail}: {voltage:.6f} V, drop {1e3 * drop:.3f} mV ({percent:.3f}%)")
    print(f"FIGURE sensor_pin_drop_pct {worst:.3f}")
    if worst > options.limit:
        print(f"FAIL: sensor pin drop {worst:.3f}% is above {options.limit}%")
        return 1
    print(f"PASS: sensor pin drop {worst:.3f}% is within {options.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
