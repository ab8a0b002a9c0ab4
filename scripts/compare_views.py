#!/usr/bin/env python3
# Views against flat timing

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BAD_CASE = ROOT / "tests/cases/view_gap"
DESIGN = "sample_queue"
CORNERS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk_core", "clk_axi", "clk_sensor")
LIMIT_PS = 5.0

# Same groups as scripts/view_timing.tcl
INTERFACES = [
    ("in", r"^in_"),
    ("smp", r"^smp_"),
    ("tex", r"^tex_"),
    ("tile", r"^tile_"),
    ("spill", r"^spill_"),
    ("refill", r"^refill_"),
    ("axi", r"^axi_"),
    ("sensor", r"^(rst_sensor_n|scan_in\[7\]|scan_out\[7\])$"),
    ("reset", r"^rst_(core|axi)_n$"),
    ("scan", r"^(scan_in|scan_out)\[[0-6]\]$"),
]

# Gaps between the top and the flat timing that have a known cause, each with the
# range of gaps in ps that it covers. A gap outside its range fails like any other.
EXPLAINED = [
    {
        "corners": ["slow"], "interfaces": ["in"], "directions": ["in"], "kinds": ["setup"],
        "low_ps": -8.0, "high_ps": 0.0,
        "reason": "the worst ingest input ends on the enable of the ingest skid register's clock gate "
                  "(u_ingest.u_gate_skid), a clock-gating check that the view gives as a setup arc "
                  "a few ps pessimistic, so the top is the safer side",
    },
    {
        "corners": ["slow"], "interfaces": ["tile"], "directions": ["in"], "kinds": ["hold"],
        "low_ps": -8.0, "high_ps": 0.0,
        "reason": "tile_ready loads the whole 256-bit output stage (u_reassembly.out_data), and the view "
                  "gives it one hold arc a few ps more pessimistic than the worst flat path, so the top "
                  "is the safer side",
    },
]


class CheckError(Exception):
    pass


def say(message):
    print(f"views: {message}", flush=True)


def read_rows(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = {}
    clocks = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[3]] = (float(fields[4]), float(fields[5]))
            continue
        corner, side, interface, direction, setup, hold, ports = fields
        value = lambda text: None if text == "-" else float(text)
        rows[(interface, direction)] = (value(setup), value(hold))
    if not rows or not clocks:
        raise CheckError(f"{path} holds no interface or no clock")
    return rows, clocks


def signoff_rows(folder, corner):
    """Worst port slack by interface from the sign-off's own timing of the mode func."""
    if folder is None:
        return None, {}
    path = folder / "timing/func" / CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing: run the sign-off's slack group on this layout first")
    worst = {}
    sinks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink" and len(fields) >= 4:
            sinks.setdefault(fields[1], []).append(float(fields[3]) * 1000)
            continue
        if fields[0] != "slack" or len(fields) < 7:
            continue
        kind, value, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
        if kind in ("setup", "hold"):
            port, direction = startpoint, "in"
        elif kind in ("output setup", "output hold"):
            port, direction = endpoint, "out"
        else:
            continue
        for interface, pattern in INTERFACES:
            if re.search(pattern, port):
                column = 0 if kind.endswith("setup") else 1
                key = (interface, direction, column)
                worst[key] = min(worst.get(key, value), value)
                break
    return sinks, worst


def clock_arrivals(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    found = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            found[words[0]] = {"reference": words[1], "early": float(words[2]), "late": float(words[3]),
                               "mean": float(words[4])}
    return found


# Gaps between the top and the sign-off's own flat timing. The sign-off extracts the
# wires itself and counts the budgets from its own reference register, so it differs
# from the views' flat timing by a few ps. Only the pessimistic side is accepted.
EXPLAINED_SIGNOFF = [
    {
        "corners": ["slow", "fast"], "interfaces": [name for name, _ in INTERFACES], "directions": ["in", "out"],
        "kinds": ["setup", "hold"], "low_ps": -10.0, "high_ps": 0.0,
        "reason": "the sign-off's own extraction and reference register; the views are the pessimistic side",
    },
]


# A gap to the sign-off that the flat timing of the same layout shows as well comes
# from the two extractions and reference registers, not from the views. It is
# accepted within these bounds, on either side, and listed.
SAME_LAYOUT_PS = 1.0
EXTRACTION_PS = 16.0


def explanation(corner, interface, direction, kind, gap, table=None):
    for entry in EXPLAINED if table is None else table:
        if (corner in entry["corners"] and interface in entry["interfaces"] and direction in entry["directions"]
                and kind in entry["kinds"] and entry["low_ps"] <= gap <= entry["high_ps"]):
            return entry["reason"]
    return None


def number(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compare the interface timing of the views with the flat layout.")
    parser.add_argument("--views", type=Path, default=ROOT / "build/flow/views")
    parser.add_argument("--timing", type=Path, default=ROOT / "build/flow/view_check",
                        help="folder of the flat and top tables of scripts/view_timing.tcl")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder, for its own flat figures")
    parser.add_argument("--table", type=Path, help="write the comparison as reStructuredText tables")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on the bad case of tests/cases")
    args = parser.parse_args()

    if args.self_test:
        say(f"self-test: {BAD_CASE}")
        args.views = args.timing = BAD_CASE
        args.signoff = None
        args.table = None
        if compare(args) == 0:
            say("self-test FAIL: the bad case passed")
            return 1
        say("self-test PASS: the bad case fails")
        return 0
    return compare(args)


def compare(args):
    failures = []
    explained = []
    lines = []
    try:
        for corner in CORNERS:
            flat, flat_clocks = read_rows(args.timing / f"flat_{corner}.tsv")
            top, top_clocks = read_rows(args.timing / f"top_{corner}.tsv")
            sinks, signoff = signoff_rows(args.signoff, corner)
            if sinks is None:
                say("note: no sign-off timing given, so its column is empty")
            lines.append((corner, "interfaces", []))
            for interface, _ in INTERFACES:
                for direction in ("in", "out"):
                    if (interface, direction) not in flat:
                        continue
                    if (interface, direction) not in top:
                        failures.append(f"{corner} {interface} {direction}: missing from the top")
                        continue
                    row = [interface, direction]
                    for column, kind in enumerate(("setup", "hold")):
                        flat_value = flat[(interface, direction)][column]
                        top_value = top[(interface, direction)][column]
                        signoff_value = signoff.get((interface, direction, column))
                        if flat_value is None and top_value is None:
                            gap = None
                        elif flat_value is None or top_value is None:
                            gap = None
                            failures.append(f"{corner} {interface} {direction} {kind}: timed on one side only")
                        else:
                            gap = top_value - flat_value
                            if abs(gap) > LIMIT_PS:
                                reason = explanation(corner, interface, direction, kind, gap)
                                if reason is None:
                                    failures.append(f"{corner} {interface} {direction} {kind}: top {top_value:.1f} ps, "
                                                    f"flat {flat_value:.1f} ps, gap {gap:+.1f} ps")
                                else:
                                    explained.append(f"{corner} {interface} {direction} {kind}: gap {gap:+.1f} ps, {reason}")
                        signoff_gap = None
                        if signoff_value is not None and top_value is not None:
                            signoff_gap = top_value - signoff_value
                            if abs(signoff_gap) > LIMIT_PS:
                                reason = explanation(corner, interface, direction, kind, signoff_gap, EXPLAINED_SIGNOFF)
                                if (reason is None and gap is not None and abs(gap) <= SAME_LAYOUT_PS
                                        and abs(signoff_gap) <= EXTRACTION_PS):
                                    reason = (f"the flat timing of the same layout gives it too (views within "
                                              f"{abs(gap):.1f} ps of it), so it lies between the flow's extraction "
                                              "and the sign-off's, not in the views")
                                if reason is None:
                                    failures.append(f"{corner} {interface} {direction} {kind}: top {top_value:.1f} ps, "
                                                    f"sign-off {signoff_value:.1f} ps, gap {signoff_gap:+.1f} ps")
                                else:
                                    explained.append(f"{corner} {interface} {direction} {kind}: gap to sign-off "
                                                     f"{signoff_gap:+.1f} ps, {reason}")
                        row += [number(signoff_value), number(flat_value), number(top_value),
                                "-" if gap is None else f"{gap:+.1f}",
                                "-" if signoff_gap is None else f"{signoff_gap:+.1f}"]
                    lines[-1][2].append(row)

            # Insertion delay at each clock pin, earliest and latest sink
            arrivals = clock_arrivals(args.views / f"{DESIGN}_{corner}_clocks.txt")
            lines.append((corner, "clocks", []))
            for clock in CLOCKS:
                if clock not in flat_clocks or clock not in top_clocks:
                    failures.append(f"{corner} {clock}: no insertion on one side")
                    continue
                values = sorted((sinks or {}).get(clock, []))
                row = [clock]
                for column, kind in enumerate(("earliest", "latest")):
                    gap = top_clocks[clock][column] - flat_clocks[clock][column]
                    if abs(gap) > LIMIT_PS:
                        failures.append(f"{corner} {clock} {kind} insertion: top {top_clocks[clock][column]:.1f} ps, "
                                        f"flat {flat_clocks[clock][column]:.1f} ps, gap {gap:+.1f} ps")
                    row += [number(flat_clocks[clock][column]), number(top_clocks[clock][column]), f"{gap:+.1f}"]
                row += [number(values[0] if values else None), number(values[-1] if values else None),
                        number(sum(values) / len(values) if values else None),
                        number(arrivals[clock]["mean"] if clock in arrivals else None)]
                if clock not in arrivals:
                    failures.append(f"{corner} {clock}: no clock arrival in the views")
                elif values and abs(arrivals[clock]["mean"] - sum(values) / len(values)) > LIMIT_PS:
                    failures.append(f"{corner} {clock}: mean register arrival {arrivals[clock]['mean']:.1f} ps in the "
                                    f"views, {sum(values) / len(values):.1f} ps in the sign-off")
                lines[-1][2].append(row)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    # Print and write the tables
    text = []
    for corner, part, rows in lines:
        if part == "interfaces":
            header = ["Interface", "Dir", "Setup sign-off", "Setup flat", "Setup top", "Gap flat", "Gap sign-off",
                      "Hold sign-off", "Hold flat", "Hold top", "Gap flat", "Gap sign-off"]
            title = f"Worst port slack at the {corner} corner (ps)"
        else:
            header = ["Clock", "Earliest flat", "Earliest top", "Gap", "Latest flat", "Latest top", "Gap",
                      "First register", "Last register", "Mean sign-off", "Mean views"]
            title = f"Clock insertion at the {corner} corner (ps)"
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = " ".join("=" * width for width in widths)
        text += [title, "", rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        text += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        text += [rule, ""]
    print("\n".join(text))
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("\n".join(text))
        say(f"wrote {args.table}")

    for line in explained:
        say(f"explained: {line}")
    for line in failures:
        say(f"MISS {line}")
    if failures:
        say(f"FAIL: {len(failures)} gaps over {LIMIT_PS:.0f} ps without a known cause")
        return 1
    say(f"PASS: every gap within {LIMIT_PS:.0f} ps or explained")
    return 0


if __name__ == "__main__":
    sys.exit(main())
