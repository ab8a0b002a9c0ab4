#!/usr/bin/env python3
# Pin table check

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REFERENCE = ROOT / "signoff/sample_queue.pins.tsv"
COLUMNS = ["name", "direction", "layer", "edge", "x_um", "y_um", "order"]
REPORT_LIMIT = 20

# Offset of a shape point under each DEF orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class CheckError(Exception):
    pass


def say(message):
    print(f"pins: {message}", flush=True)


# DEF reader

def read_def(path):
    """Signal pins of a DEF as rows of the table, and the count of supply pins left out."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise CheckError(f"{path} has no UNITS DISTANCE MICRONS line")
    units = int(units.group(1))
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.MULTILINE)
    if not die:
        raise CheckError(f"{path} has no DIEAREA")
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    die_left = min(x for x, _ in corners)
    die_right = max(x for x, _ in corners)
    die_bottom = min(y for _, y in corners)
    die_top = max(y for _, y in corners)

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise CheckError(f"{path} has no complete PINS section")
    declared = int(section.group(1))
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != declared:
        raise CheckError(f"{path} declares {declared} pins and holds {len(statements)}")

    pins = []
    supplies = 0
    for statement in statements:
        words = statement.split()
        if words[0] != "-":
            raise CheckError(f"unread pin statement: {statement[:80]}")
        name = words[1]
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if "+ SPECIAL" in statement or (use and use.group(1) in ("POWER", "GROUND")):
            supplies += 1
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        places = re.findall(r"\+\s*(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not direction:
            raise CheckError(f"{name} has no direction")
        if len(shapes) != 1 or len(places) != 1:
            raise CheckError(f"{name} has {len(shapes)} shapes and {len(places)} places, not one of each")
        layer, *box = shapes[0]
        x, y, orientation = places[0]
        if orientation not in ORIENTATIONS:
            raise CheckError(f"{name} has an unknown orientation {orientation}")
        turn = ORIENTATIONS[orientation]
        (x0, y0), (x1, y1) = turn(int(box[0]), int(box[1])), turn(int(box[2]), int(box[3]))
        centre_x = int(x) + (x0 + x1) / 2
        centre_y = int(y) + (y0 + y1) / 2

        # Take the nearest die edge
        distances = {"west": centre_x - die_left, "east": die_right - centre_x,
                     "south": centre_y - die_bottom, "north": die_top - centre_y}
        edge = min(distances, key=distances.get)
        pins.append({"name": name, "direction": direction.group(1).lower(), "layer": layer, "edge": edge,
                     "x": centre_x / units, "y": centre_y / units})
    if not pins:
        raise CheckError(f"{path} has no signal pin")
    return number_pins(pins), supplies


def number_pins(pins):
    """Rows of the table, each pin numbered along its edge from south or west."""
    rows = []
    for edge in ("west", "north", "east", "south"):
        along = "y" if edge in ("west", "east") else "x"
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin[along], pin["name"]))
        for order, pin in enumerate(on_edge, 1):
            rows.append([pin["name"], pin["direction"], pin["layer"], edge,
                         f"{pin['x']:.4f}", f"{pin['y']:.4f}", str(order)])
    return rows


# Table files

def write_table(path, rows, header):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# {line}" for line in header] + ["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
    path.write_text("\n".join(lines) + "\n")


def read_table(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = {}
    header_seen = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS and not header_seen:
            header_seen = True
            continue
        if not header_seen or len(fields) != len(COLUMNS) or fields[0] in rows:
            raise CheckError(f"{path}:{number}: unread line '{line[:80]}'")
        rows[fields[0]] = fields
    if not rows:
        raise CheckError(f"{path} holds no pin")
    return rows


# Comparison

def compare(reference, measured):
    """Differences between the reference rows and the measured ones, one line each."""
    found = {row[0]: row for row in measured}
    differences = []
    for name in sorted(set(reference) - set(found)):
        differences.append(f"{name} is missing")
    for name in sorted(set(found) - set(reference)):
        differences.append(f"{name} is not in the reference")
    for name in sorted(set(reference) & set(found)):
        changed = [f"{column} {old} -> {new}" for column, old, new in zip(COLUMNS[1:], reference[name][1:], found[name][1:])
                   if old != new]
        if changed:
            differences.append(f"{name}: {', '.join(changed)}")
    return differences


def check(def_path, reference_path, table_path):
    rows, supplies = read_def(def_path)
    say(f"read {len(rows)} signal pins of {def_path} ({supplies} supply pins left out)")
    if table_path:
        write_table(table_path, rows, [f"Pins of {def_path}"])
        say(f"wrote {table_path}")
    reference = read_table(reference_path)
    differences = compare(reference, rows)
    for line in differences[:REPORT_LIMIT]:
        say(f"  {line}")
    if len(differences) > REPORT_LIMIT:
        say(f"  and {len(differences) - REPORT_LIMIT} more")
    return differences


# Self-test on DEFs written from the reference

def write_def(path, rows):
    """A DEF whose pins give exactly the rows, with the die around their centres."""
    units = 10000
    points = [(round(float(row[4]) * units), round(float(row[5]) * units)) for row in rows]
    margin = round(0.12 * units)
    left = min(x for x, _ in points) - margin
    right = max(x for x, _ in points) + margin
    bottom = min(y for _, y in points) - margin
    top = max(y for _, y in points) + margin
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sample_queue ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( {left} {bottom} ) ( {right} {top} ) ;",
             f"PINS {len(rows) + 1} ;",
             "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
             f"      + PORT + LAYER M9 ( -8000 -8000 ) ( 8000 8000 ) + FIXED ( {left + 20000} {bottom + 20000} ) N ;"]
    for row, (x, y) in zip(rows, points):
        lines.append(f"    - {row[0]} + NET {row[0]} + DIRECTION {row[1].upper()} + USE SIGNAL")
        lines.append(f"      + PORT\n        + LAYER {row[2]} ( -120 -120 ) ( 120 120 )\n        + FIXED ( {x} {y} ) N ;")
    lines += ["END PINS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def self_test(reference_path, work):
    say(f"self-test on DEFs written from {reference_path}")
    reference = read_table(reference_path)
    rows = [list(row) for row in reference.values()]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Pick a pin with a neighbour on its edge, and move it a quarter of the way there
    ordered = sorted(rows, key=lambda row: (row[3], int(row[6])))
    first, second = next((one, two) for one, two in zip(ordered, ordered[1:]) if one[3] == two[3])
    column = 5 if first[3] in ("west", "east") else 4
    moved = [list(row) for row in rows]
    for row in moved:
        if row[0] == first[0]:
            row[column] = f"{float(first[column]) + (float(second[column]) - float(first[column])) / 4:.4f}"
    swapped = [list(row) for row in rows]
    for row in swapped:
        if row[0] in (first[0], second[0]):
            row[0] = second[0] if row[0] == first[0] else first[0]
    relayered = [list(row) for row in rows]
    relayered[0][2] = "M7" if relayered[0][2] != "M7" else "M5"

    cases = [("reference", rows, True), (f"{first[0]} moved along the {first[3]} edge", moved, False),
             (f"{first[0]} and {second[0]} swapped", swapped, False),
             (f"{relayered[0][0]} on another layer", relayered, False)]
    failed = []
    for index, (label, case_rows, should_pass) in enumerate(cases):
        path = work / f"case_{index}.def"
        write_def(path, case_rows)
        say(f"case: {label}")
        differences = check(path, reference_path, None)
        if (not differences) != should_pass:
            failed.append(label)

    # A DEF cut off inside its pins can't be read, which must fail
    say("case: a DEF cut off inside its pins")
    path = work / "cut.def"
    text = (work / "case_0.def").read_text()
    path.write_text(text[:text.index("END PINS")])
    try:
        read_def(path)
        failed.append("cut-off DEF")
    except CheckError as error:
        say(f"  {error}")

    if failed:
        say(f"self-test FAIL: {', '.join(failed)}")
        return 1
    say("self-test PASS: the reference passes, and a moved, a swapped, a relayered pin and a cut-off DEF fail")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of a DEF with the reference table.")
    parser.add_argument("--def", dest="def_path", type=Path, help="layout whose pins are checked")
    parser.add_argument("--reference", type=Path, default=REFERENCE)
    parser.add_argument("--table", type=Path, help="where to write the table of the DEF's pins")
    parser.add_argument("--write-reference", metavar="COMMAND",
                        help="write the reference from the DEF instead, naming the command that does so")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/pins_self_test")
    args = parser.parse_args()

    try:
        if args.self_test:
            return self_test(args.reference, args.work)
        if not args.def_path:
            raise CheckError("name a DEF with --def")
        if args.write_reference:
            rows, supplies = read_def(args.def_path)
            write_table(args.reference, rows, [
                f"Generated by scripts/check_pins.py with '{args.write_reference}' from release 1.1's final DEF.",
                "Signal pins only, in um, numbered along each edge from its south or west end."])
            say(f"wrote {len(rows)} pins to {args.reference} ({supplies} supply pins left out)")
            return 0
        differences = check(args.def_path, args.reference, args.table)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    if differences:
        say(f"FAIL: {len(differences)} pins differ from {args.reference}")
        return 1
    say(f"PASS: every pin equals {args.reference} in layer, edge, place and order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
