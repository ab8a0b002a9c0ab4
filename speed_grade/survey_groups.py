#!/usr/bin/env python3
# Speed grade survey tables

import argparse
import re
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

UNITS = ["u_ingest", "u_bucket_match", "u_queue_manager", "u_drain_scheduler", "u_reassembly",
         "u_control_registers", "u_sensor_interface"]
INTERFACES = [
    (("in_",), "in_*"),
    (("smp_", "tex_"), "smp_*/tex_*"),
    (("tile_",), "tile_*"),
    (("spill_", "refill_"), "spill_*/refill_*"),
    (("axi_",), "axi_*"),
    (("rst_",), "rst_*"),
    (("scan_", "test_mode"), "scan and test"),
]
SESSIONS = ["func_SS", "func_FF", "shift_SS", "shift_FF"]
CLOCKS = ["clk_core", "clk_axi", "clk_sensor"]
COLUMNS = ["check", "group", "start_clock", "end_clock", "startpoint", "endpoint", "slack_ps", "launch_ps",
           "capture_ps", "crpr_ps", "cell_ps", "wire_ps", "levels"]
NUMBERS = {"slack_ps", "launch_ps", "capture_ps", "crpr_ps", "cell_ps", "wire_ps"}


class SurveyError(Exception):
    pass


def group_of(name):
    if "/" not in name:
        for prefixes, interface in INTERFACES:
            if name.startswith(prefixes):
                return interface
        return "other ports"
    head = name.split("/")[0].split(".")[0]
    return head if head in UNITS else "top"


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+(?=/|$)", "", name)


def read_endpoints(path):
    if not path.is_file():
        raise SurveyError(f"{path} is missing")
    rows = []
    lines = path.read_text().splitlines()
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise SurveyError(f"{path}: no header line of endpoint columns")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SurveyError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for key in NUMBERS:
                row[key] = float(row[key])
            row["levels"] = int(row["levels"])
        except ValueError as error:
            raise SurveyError(f"{path}:{number}: {error}")
        if row["check"] not in ("setup", "hold"):
            raise SurveyError(f"{path}:{number}: unknown check '{row['check']}'")
        row["start_group"] = group_of(row["startpoint"])
        row["end_group"] = group_of(row["endpoint"])
        row["skew_ps"] = row["capture_ps"] - row["launch_ps"]
        rows.append(row)
    for check in ("setup", "hold"):
        if not any(row["check"] == check for row in rows):
            raise SurveyError(f"{path}: no {check} endpoint")
    return rows


def read_survey(folder):
    survey = {}
    for session in SESSIONS:
        survey[session] = read_endpoints(folder / session / "endpoints.tsv")
        print(f"survey groups: {folder.name}/{session}: {len(survey[session])} endpoints")
    return survey


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        text.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    text.append(rule)
    return "\n".join(text) + "\n"


def summary(rows):
    failing = [row["slack_ps"] for row in rows if row["slack_ps"] < 0]
    worst = min((row["slack_ps"] for row in rows), default=None)
    return worst, sum(failing), len(failing)


def clock_rows(survey):
    rows = {}
    for session in SESSIONS:
        mode, corner = session.split("_")
        for check in ("setup", "hold"):
            for clock in CLOCKS:
                selected = [row for row in survey[session] if row["check"] == check and row["end_clock"] == clock]
                rows[(clock, corner, mode, check)] = summary(selected)
    return rows


def format_worst(worst):
    return "none" if worst is None else f"{worst:+.1f}"


def clock_table(survey):
    rows = []
    for (clock, corner, mode, check), (worst, total, count) in clock_rows(survey).items():
        rows.append([clock, corner, mode, check, format_worst(worst), f"{total:.1f}", count])
    rows.sort(key=lambda row: (CLOCKS.index(row[0]), row[1] != "SS", row[2], row[3]))
    return table(["Clock", "Corner", "Mode", "Check", "WNS (ps)", "TNS (ps)", "Failing"], rows)


def path_cells(row):
    return [short(row["startpoint"]), short(row["endpoint"]), f"{row['slack_ps']:+.1f}",
            f"{row['cell_ps']:.1f}", f"{row['wire_ps']:.1f}", f"{row['skew_ps']:+.1f}", row["levels"]]


PATH_HEADER = ["Worst startpoint", "Worst endpoint", "Slack", "Cell", "Wire", "Skew", "Levels"]


def by_keys(rows, keys):
    groups = defaultdict(list)
    for row in rows:
        groups[tuple(row[key] for key in keys)].append(row)
    return groups


def group_table(rows, keys, header):
    failing = [row for row in rows if row["slack_ps"] < 0]
    lines = []
    for key, members in by_keys(failing, keys).items():
        worst = min(members, key=lambda row: row["slack_ps"])
        lines.append((len(members), list(key) + [len(members), f"{sum(row['slack_ps'] for row in members):.1f}"]
                      + path_cells(worst)))
    lines.sort(key=lambda line: (-line[0], line[1]))
    return table(header + ["Failing", "TNS"] + PATH_HEADER, [line[1] for line in lines])


def margin_counts(rows, margin):
    core = [row for row in rows if row["check"] == "setup" and row["end_clock"] == "clk_core"]
    return sum(row["slack_ps"] < 0 for row in core), sum(row["slack_ps"] < margin for row in core), len(core)


def report(folder, margin):
    survey = read_survey(folder)
    setup = [row for row in survey["func_SS"] if row["check"] == "setup"]
    below_zero, below_margin, total = margin_counts(survey["func_SS"], margin)
    text = [f"Survey of {folder}\n", "By clock\n", clock_table(survey),
            "\nFailing setup endpoints at SS, func, by clock and end group\n",
            group_table(setup, ["end_clock", "end_group"], ["Clock", "End group"]),
            "\nFailing setup endpoints at SS, func, by start and end group\n",
            group_table(setup, ["start_group", "end_group"], ["Start group", "End group"]),
            f"\nclk_core setup endpoints at SS, func: {below_zero} under 0 ps, {below_margin} under {margin:g} ps,"
            f" of {total}\n"]
    (folder / "survey.rst").write_text("\n".join(text))
    for (clock, corner, mode, check), (worst, total_slack, count) in clock_rows(survey).items():
        print(f"survey groups: {clock:10s} {corner} {mode:5s} {check:5s} WNS {format_worst(worst):>8s}"
              f" TNS {total_slack:10.1f} failing {count}")
    print(f"survey groups: clk_core at SS func: {below_zero} under 0 ps, {below_margin} under {margin:g} ps")
    print(f"survey groups: wrote {folder / 'survey.rst'}")


def compare(first, second, tolerance):
    surveys = [read_survey(first), read_survey(second)]
    lines = [f"Comparison of {first} and {second}\n"]
    first_clocks, second_clocks = clock_rows(surveys[0]), clock_rows(surveys[1])
    rows = []
    for key in sorted(first_clocks, key=lambda key: (CLOCKS.index(key[0]), key[1] != "SS", key[2], key[3])):
        rows.append(list(key) + [format_worst(first_clocks[key][0]), f"{first_clocks[key][1]:.1f}", first_clocks[key][2],
                                 format_worst(second_clocks[key][0]), f"{second_clocks[key][1]:.1f}",
                                 second_clocks[key][2]])
    lines.append(table(["Clock", "Corner", "Mode", "Check", "WNS A", "TNS A", "Failing A", "WNS B", "TNS B",
                        "Failing B"], rows))
    changed = []
    for session in SESSIONS:
        slacks = [{(row["check"], row["endpoint"]): row for row in survey[session]} for survey in surveys]
        for key in sorted(set(slacks[0]) | set(slacks[1])):
            old, new = slacks[0].get(key), slacks[1].get(key)
            if old is None or new is None or abs(old["slack_ps"] - new["slack_ps"]) > tolerance:
                changed.append((session, key, old, new))
    print(f"survey groups: {len(changed)} endpoint checks differ by more than {tolerance} ps or exist in one only")
    counts = defaultdict(int)
    for session, (check, endpoint), old, new in changed:
        counts[(session, check, group_of(endpoint))] += 1
    lines.append(f"\nEndpoints whose slack differs by more than {tolerance} ps, by end group\n")
    lines.append(table(["Session", "Check", "End group", "Endpoints"],
                       [list(key) + [count] for key, count in sorted(counts.items())]) if counts else "none\n")
    rows = []
    ranked = sorted(changed, key=lambda item: -abs((item[3] or item[2])["slack_ps"] - (item[2] or item[3])["slack_ps"])
                    if item[2] and item[3] else 0)
    for session, (check, endpoint), old, new in ranked[:20]:
        before = "absent" if old is None else f"{old['slack_ps']:+.1f}"
        after = "absent" if new is None else f"{new['slack_ps']:+.1f}"
        rows.append([session, check, short(endpoint), short((new or old)["startpoint"]), before, after])
    lines.append("\nLargest differences\n")
    lines.append(table(["Session", "Check", "Endpoint", "Startpoint (B)", "Slack A", "Slack B"], rows)
                 if rows else "none\n")
    output = second / "comparison.rst"
    output.write_text("\n".join(lines))
    print(f"survey groups: wrote {output}")


def self_test():
    with tempfile.TemporaryDirectory() as work:
        folder = Path(work)
        header = "# bad input\n" + "\t".join(COLUMNS) + "\n"
        good = "setup\tclk_core\tclk_core\tclk_core\ta/QN\tb/D\t-1.0\t1\t2\t0\t3\t4\t5\n"
        good += good.replace("setup", "hold")
        for session in SESSIONS:
            (folder / session).mkdir()
            (folder / session / "endpoints.tsv").write_text(header + good)
        (folder / "func_FF" / "endpoints.tsv").write_text(header + good[:40] + "\n")
        try:
            read_survey(folder)
        except SurveyError as error:
            print(f"survey groups: self-test PASS: a truncated endpoint table fails ({error})")
            return 0
        print("survey groups: self-test FAIL: a truncated endpoint table was read")
        return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", type=Path, nargs="*")
    parser.add_argument("--compare", action="store_true")
    parser.add_argument("--margin-ps", type=float, default=91.0)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    try:
        if args.compare:
            if len(args.folders) != 2:
                parser.error("--compare takes two survey folders")
            compare(*args.folders, args.tolerance_ps)
        else:
            if len(args.folders) != 1:
                parser.error("give one survey folder")
            report(args.folders[0], args.margin_ps)
    except SurveyError as error:
        print(f"survey groups: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
