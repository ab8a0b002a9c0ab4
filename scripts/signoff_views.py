#!/usr/bin/env python3
# Views against the sign-off's timing

import argparse
import hashlib
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import compare_views as common  # noqa: E402

BAD_CASE = ROOT / "tests/cases/signoff_view_gap"
DESIGN = common.DESIGN
CORNERS = common.CORNERS
LIMIT_PS = common.LIMIT_PS

# The flat timing reads the sign-off's parasitics and counts the budgets from its
# reference registers, so it must give the sign-off's slack within rounding. The
# mean register arrival, which the views compute themselves, is held to the same bound.
SIGNOFF_PS = 1.0

# Gaps with a known cause, each with the range of gaps in ps that it covers. The
# place-and-route tool, which writes the timing model, times the hold of two input
# paths lower than the sign-off's timer does on the same parasitics, in the flat
# layout too (run 68), and the model keeps its figure: in_lane_valid into
# u_ingest.port_valid (63.6 against 76.5 ps) and smp_ready into
# u_drain_scheduler.sample_head (36.4 against 43.7 ps), both at the slow corner.
EXPLAINED = [
    {
        "corners": ["slow"], "interfaces": ["in"], "directions": ["in"], "kinds": ["hold"],
        "low_ps": -15.0, "high_ps": 0.0,
        "reason": "the place-and-route tool that writes the view times the hold of in_lane_valid into "
                  "u_ingest.port_valid lower than the sign-off's timer, flat as well, so the top is the safer side",
    },
    {
        "corners": ["slow"], "interfaces": ["smp"], "directions": ["in"], "kinds": ["hold"],
        "low_ps": -10.0, "high_ps": 0.0,
        "reason": "the place-and-route tool that writes the view times the hold of smp_ready into "
                  "u_drain_scheduler.sample_head lower than the sign-off's timer, flat as well, so the top is the "
                  "safer side",
    },
    # Release 2.1 (run 84): tile_ready into u_reassembly.head_valid has 37.8 ps of
    # hold at the slow corner in the sign-off and 39.9 ps timed flat in the
    # place-and-route tool on the sign-off's parasitics, but 32.5 ps in the model.
    {
        "corners": ["slow"], "interfaces": ["tile"], "directions": ["in"], "kinds": ["hold"],
        "low_ps": -10.0, "high_ps": 0.0,
        "reason": "the timing model that the place-and-route tool writes gives the hold of tile_ready into "
                  "u_reassembly.head_valid about 5 ps lower than the flat layout in that tool and in the "
                  "sign-off, so the top is the safer side",
    },
    # Release 2.3 (run 99): spill_ready into u_drain_scheduler.records_spilled, through two
    # hold buffers, has 32.2 ps of setup at the slow corner in the sign-off and 32.3 ps timed
    # flat in the place-and-route tool on the sign-off's parasitics, but 26.6 ps in the model.
    {
        "corners": ["slow"], "interfaces": ["spill"], "directions": ["in"], "kinds": ["setup"],
        "low_ps": -8.0, "high_ps": 0.0,
        "reason": "the timing model that the place-and-route tool writes gives the setup of spill_ready into "
                  "u_drain_scheduler.records_spilled about 6 ps lower than the flat layout in that tool and in "
                  "the sign-off, so the top is the safer side",
    },
]


def say(message):
    print(f"views: {message}", flush=True)


def digest(path):
    if not path.is_file():
        raise common.CheckError(f"{path} is missing")
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def provenance(views, signoff, failures):
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise common.CheckError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    say(f"sign-off {report.get('name', '?')}: {report.get('verdict', '?')}")

    layout = digest(views / f"{DESIGN}.def")
    inputs = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    if not inputs:
        failures.append("layout: the sign-off report names no DEF among its inputs")
    elif layout not in inputs.values():
        failures.append(f"layout: {views / (DESIGN + '.def')} is not the DEF that the sign-off read "
                        f"({', '.join(sorted(inputs))})")
    else:
        say(f"layout: the views' DEF is the sign-off's {next(n for n, v in inputs.items() if v == layout)}")

    for corner, name in CORNERS.items():
        view = views / f"{DESIGN}_{corner}.spef"
        source = signoff / "parasitics" / f"{name}.spef"
        if digest(view) != digest(source):
            failures.append(f"{corner} parasitics: {view.name} differs from the sign-off's {source}")
        else:
            say(f"{corner} parasitics: {view.name} is the sign-off's {name}.spef")


def references(signoff, corner):
    path = signoff / "timing/func" / CORNERS[corner] / "sta.tsv"
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "reference" and len(fields) >= 4:
            found[fields[1]] = (fields[2], float(fields[3]) * 1000)
    return found


def gap(first, second):
    if first is None or second is None:
        return None
    return first - second


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def compare(views, timing, signoff, table):
    failures = []
    explained = []
    parts = []
    try:
        provenance(views, signoff, failures)
        for corner in CORNERS:
            flat, flat_clocks = common.read_rows(timing / f"flat_{corner}.tsv")
            top, top_clocks = common.read_rows(timing / f"top_{corner}.tsv")
            sinks, signed_off = common.signoff_rows(signoff, corner)

            # Worst slack by interface
            rows = []
            for interface, _ in common.INTERFACES:
                for direction in ("in", "out"):
                    if (interface, direction) not in flat:
                        continue
                    if (interface, direction) not in top:
                        failures.append(f"{corner} {interface} {direction}: missing from the top")
                        continue
                    row = [interface, direction]
                    for column, kind in enumerate(("setup", "hold")):
                        name = f"{corner} {interface} {direction} {kind}"
                        flat_value = flat[(interface, direction)][column]
                        top_value = top[(interface, direction)][column]
                        signoff_value = signed_off.get((interface, direction, column))
                        if (flat_value is None) != (top_value is None):
                            failures.append(f"{name}: timed on one side only")
                        if (flat_value is None) != (signoff_value is None):
                            failures.append(f"{name}: timed in the sign-off or in the flat layout only")
                        flat_gap = gap(flat_value, signoff_value)
                        top_gap = gap(top_value, flat_value)
                        signoff_gap = gap(top_value, signoff_value)
                        if flat_gap is not None and abs(flat_gap) > SIGNOFF_PS:
                            failures.append(f"{name}: flat {flat_value:.1f} ps, sign-off {signoff_value:.1f} ps, "
                                            f"off by {flat_gap:+.1f} ps")
                        for label, value in (("flat", top_gap), ("sign-off", signoff_gap)):
                            if value is None or abs(value) <= LIMIT_PS:
                                continue
                            reason = common.explanation(corner, interface, direction, kind, value, EXPLAINED)
                            if reason is None:
                                failures.append(f"{name}: top {top_value:.1f} ps, gap to {label} {value:+.1f} ps")
                            else:
                                explained.append(f"{name}: gap to {label} {value:+.1f} ps, {reason}")
                        row += [common.number(signoff_value), common.number(flat_value), common.number(top_value),
                                signed(flat_gap), signed(top_gap), signed(signoff_gap)]
                    rows.append(row)
            parts.append((f"Worst port slack at the {corner} corner (ps)",
                          ["Interface", "Dir", "Setup sign-off", "Setup flat", "Setup top", "Flat to sign-off",
                           "Top to flat", "Top to sign-off", "Hold sign-off", "Hold flat", "Hold top",
                           "Flat to sign-off", "Top to flat", "Top to sign-off"], rows))

            # Clock insertion and the arrival that the budgets count from
            arrivals = common.clock_arrivals(views / f"{DESIGN}_{corner}_clocks.txt")
            chosen = references(signoff, corner)
            rows = []
            for clock in common.CLOCKS:
                if clock not in flat_clocks or clock not in top_clocks:
                    failures.append(f"{corner} {clock}: no insertion on one side")
                    continue
                row = [clock]
                for column, kind in enumerate(("earliest", "latest")):
                    value = top_clocks[clock][column] - flat_clocks[clock][column]
                    if abs(value) > LIMIT_PS:
                        failures.append(f"{corner} {clock} {kind} insertion: top {top_clocks[clock][column]:.1f} ps, "
                                        f"flat {flat_clocks[clock][column]:.1f} ps, gap {value:+.1f} ps")
                    row += [common.number(flat_clocks[clock][column]), common.number(top_clocks[clock][column]),
                            f"{value:+.1f}"]
                view_mean = arrivals[clock]["mean"] if clock in arrivals else None
                signoff_mean = chosen[clock][1] if clock in chosen else None
                if view_mean is None or signoff_mean is None:
                    failures.append(f"{corner} {clock}: no mean arrival in the views or the sign-off")
                elif abs(view_mean - signoff_mean) > SIGNOFF_PS:
                    failures.append(f"{corner} {clock}: mean register arrival {view_mean:.1f} ps in the views, "
                                    f"{signoff_mean:.1f} ps in the sign-off")
                values = sorted((sinks or {}).get(clock, []))
                row += [common.number(values[0] if values else None), common.number(values[-1] if values else None),
                        common.number(signoff_mean), common.number(view_mean), signed(gap(view_mean, signoff_mean))]
                rows.append(row)
                if clock in arrivals and clock in chosen and arrivals[clock]["reference"] != chosen[clock][0]:
                    failures.append(f"{corner} {clock}: budgets count from {arrivals[clock]['reference']} in the "
                                    f"views and from {chosen[clock][0]} in the sign-off")
            parts.append((f"Clock insertion at the {corner} corner (ps)",
                          ["Clock", "Earliest flat", "Earliest top", "Gap", "Latest flat", "Latest top", "Gap",
                           "First register", "Last register", "Mean sign-off", "Mean views", "Gap"], rows))
    except (common.CheckError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        return 1, [str(error)]

    # Print and write the tables
    text = []
    for title, header, rows in parts:
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        rule = " ".join("=" * width for width in widths)
        text += [title, "", rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        text += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        text += [rule, ""]
    print("\n".join(text))
    if table:
        table.parent.mkdir(parents=True, exist_ok=True)
        table.write_text("\n".join(text))
        say(f"wrote {table}")

    for line in explained:
        say(f"explained: {line}")
    for line in failures:
        say(f"MISS {line}")
    if failures:
        say(f"FAIL: {len(failures)} misses against the sign-off's parasitics and timing")
        return 1, failures
    say(f"PASS: flat within {SIGNOFF_PS:.0f} ps of the sign-off, the views within {LIMIT_PS:.0f} ps of both "
        "or explained")
    return 0, []


def self_test():
    say(f"self-test: {BAD_CASE}")
    status, failures = compare(BAD_CASE / "views", BAD_CASE / "timing", BAD_CASE / "signoff", None)
    expected = ["fast parasitics:", "slow scan out setup: flat", "slow scan out setup: top"]
    unseen = [start for start in expected if not any(line.startswith(start) for line in failures)]
    if status == 0:
        say("self-test FAIL: the bad case passed")
        return 1
    if unseen:
        say(f"self-test FAIL: the bad case failed, but not on {', '.join(unseen)}")
        return 1
    say("self-test PASS: the bad case fails on the foreign parasitics and the extraction gap")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the views' interface timing with the flat layout and "
                                                 "the sign-off, all on the sign-off's parasitics.")
    parser.add_argument("--views", type=Path, help="views folder")
    parser.add_argument("--timing", type=Path, help="folder of the flat and top tables of scripts/view_timing.tcl")
    parser.add_argument("--signoff", type=Path, help="sign-off output folder, with parasitics/ and report.json")
    parser.add_argument("--table", type=Path, help="write the comparison as reStructuredText tables")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on the bad case of tests/cases")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not (args.views and args.timing and args.signoff):
        parser.error("--views, --timing and --signoff are needed")
    return compare(args.views, args.timing, args.signoff, args.table)[0]


if __name__ == "__main__":
    sys.exit(main())
