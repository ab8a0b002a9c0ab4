#!/usr/bin/env python3
"""Design description of the ECO's patched sources"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched rtl/ and tb/, from the project root")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="run a clock at another period in simulation, its target kept")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point sources and model at the patched copy
    def moved(path):
        if not (path.startswith("rtl/") or path.startswith("tb/")):
            raise SystemExit(f"eco design: {path} is outside rtl/ and tb/")
        return f"{args.source}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])

    # Set the simulated periods
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for setting in args.period:
        port, _, period = setting.partition("=")
        if port not in clocks:
            raise SystemExit(f"eco design: no clock {port}")
        clocks[port]["period_ns"] = float(period)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    periods = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in design["clocks"])
    print(f"eco design: {len(design['files'])} sources, {len(design['bench']['plusargs'])} bench runs, {periods} in {args.out}")


if __name__ == "__main__":
    main()
