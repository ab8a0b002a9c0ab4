#!/usr/bin/env python3
# Design description at other clock periods or bench runs

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], help="PORT=NS, once for each clock")
    parser.add_argument("--runs", help="file of bench runs, one line of plusargs each, that replace the listed runs")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Take the runs of the file, and keep the periods unless others are given
    if args.runs:
        with open(args.runs) as handle:
            runs = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
        if not runs:
            sys.exit(f"design clocks: {args.runs} lists no run")
        design["bench"]["plusargs"] = runs
        print(f"design clocks: {len(runs)} bench runs from {args.runs}")
        if not args.period:
            with open(args.out, "w") as handle:
                json.dump(design, handle, indent=2)
            print(f"design clocks: wrote {args.out}")
            return

    # Take every clock's new period, and refuse a clock that is not listed or not known
    periods = {}
    for entry in args.period:
        port, _, value = entry.partition("=")
        periods[port] = float(value)
    ports = [clock["port"] for clock in design["clocks"]]
    if sorted(periods) != sorted(ports):
        sys.exit(f"design clocks: periods given for {sorted(periods)}, the design has {sorted(ports)}")

    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
        print(f"design clocks: {clock['port']} at {clock['period_ns']} ns")

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
    print(f"design clocks: wrote {args.out}")


if __name__ == "__main__":
    main()
