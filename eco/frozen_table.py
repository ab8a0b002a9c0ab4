#!/usr/bin/env python3
"""Frozen table and ECO goals from the netlist patch"""

import argparse
import json
import math


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the netlist patch's report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    added = len(report["cells_added"])
    removed = [cell["name"] for cell in report["cells_removed"]]
    touched = report["nets_touched"]
    kinds = {}
    for cell in report["cells_added"]:
        kinds[cell["why"]] = kinds.get(cell["why"], 0) + 1

    # Allow one repair buffer for every ten patch cells, and the router half as
    # many neighbours again as the nets that the patch touches
    lines = [
        "# Frozen layout and ECO goals of release 1.1, written by eco/frozen_table.py from",
        "# the netlist patch's report. Regenerate and commit both after a change of the patch.",
        "",
        "[frozen]",
        'start = "$build/results/asap7/sample_queue/base/6_final.def"',
        'keep = ["pins", "pin_order", "outline", "placement"]',
        "except = [" + ", ".join(f'"{name}"' for name in removed) + "]",
        'reason = "gates of 1.0\'s fan-in cones of the changed registers that drive nothing after the patch, '
        'removed by the netlist patch\'s sweep"',
        "",
        f"# The patch adds {added} cells: " + ", ".join(f"{count} {why}s" for why, count in kinds.items()) + ".",
        "[[goal]]",
        'figure = "cells_added"',
        f"max = {added + math.ceil(added / 10)}",
        "",
        f"# The sweep removes {len(removed)} dead gates and nothing else.",
        "[[goal]]",
        'figure = "cells_removed"',
        f"max = {len(removed)}",
        "",
        "# No cell of 1.0 is moved or resized.",
        "[[goal]]",
        'figure = "cells_moved"',
        "max = 0",
        "",
        "[[goal]]",
        'figure = "cells_resized"',
        "max = 0",
        "",
        f"# The patch touches {touched} nets.",
        "[[goal]]",
        'figure = "nets_rerouted"',
        f"max = {math.ceil(touched * 1.5)}",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen table: {len(removed)} removed cells excepted, goals in {args.out}")


if __name__ == "__main__":
    main()
