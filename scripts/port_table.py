#!/usr/bin/env python3
# Port timing table of the views

import argparse
import bisect
import fnmatch
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "sample_queue"

# Operating point at which the tables are read
CLOCK_TRANSITION_PS = 20.0
DATA_TRANSITION_PS = 20.0
LOAD_FF = 10.0

ORDER = ["in_", "smp_", "tex_", "tile_", "spill_", "refill_", "axi_", "clk_", "rst_", "scan_", "test_mode"]


class CheckError(Exception):
    pass


def say(message):
    print(f"ports: {message}", file=sys.stderr, flush=True)


# Liberty reader

def groups(text, keyword):
    """Yield (name, body) of every group 'keyword("name") { ... }' in the text."""
    for match in re.finditer(rf'\b{keyword}\s*\(\s*"?([^")]*)"?\s*\)\s*\{{', text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = path.read_text()
    templates = {}
    for name, body in groups(text, "lu_table_template"):
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
        indexes = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'(index_\d)\s*\(\s*"([^"]+)"', body)}
        templates[name] = [(variables[f"variable_{number}"], indexes[f"index_{number}"])
                           for number in (1, 2) if f"variable_{number}" in variables]
    pins = {}
    for name, body in groups(text, "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = []
        for _, timing in groups(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing).group(1)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            tables = {}
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                for template, values in re.findall(rf'{table}\((\w+)\)\s*\{{\s*values\(([^;]*)\)\s*;', timing):
                    rows = [[float(value) for value in row.split(",")]
                            for row in re.findall(r'"([^"]+)"', values)]
                    tables[table] = (template, rows)
            arcs.append({"kind": kind, "related": related.group(1) if related else None,
                         "early": "sdf_cond" in timing, "tables": tables})
        pins[name] = {"direction": direction, "arcs": arcs}
    if not pins:
        raise CheckError(f"{path} holds no pin")
    return templates, pins


def bracket(index, point):
    """Position and weight of a point between two entries of a table index."""
    if len(index) == 1:
        return 0, 0.0
    position = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return position, (point - low) / (high - low)


def lookup(templates, template, rows):
    """Table value at the operating point, linear between entries."""
    points = {"input_net_transition": CLOCK_TRANSITION_PS, "related_pin_transition": CLOCK_TRANSITION_PS,
              "constrained_pin_transition": DATA_TRANSITION_PS, "total_output_net_capacitance": LOAD_FF}
    axes = templates.get(template, [])
    values = [value for row in rows for value in row]
    if len(values) == 1 or not axes:
        return values[0]
    if len(axes) == 1:
        position, weight = bracket(axes[0][1], points[axes[0][0]])
        return values[position] + weight * (values[position + 1] - values[position])
    (first, first_index), (second, second_index) = axes
    i, wi = bracket(first_index, points[first])
    j, wj = bracket(second_index, points[second])
    step = 1 if len(second_index) > 1 else 0
    down = 1 if len(first_index) > 1 else 0
    top = rows[i][j] + wj * (rows[i][j + step] - rows[i][j])
    bottom = rows[i + down][j] + wj * (rows[i + down][j + step] - rows[i + down][j])
    return top + wi * (bottom - top)


def port_figures(templates, pins):
    figures = {}
    for name, pin in pins.items():
        entry = {"direction": pin["direction"], "clock": None}
        for arc in pin["arcs"]:
            if arc["kind"] in ("setup_rising", "hold_rising"):
                key = "setup" if arc["kind"] == "setup_rising" else "hold"
                values = [lookup(templates, *arc["tables"][table])
                          for table in ("rise_constraint", "fall_constraint") if table in arc["tables"]]
                entry[key] = max(values + [entry.get(key, -1e9)])
                entry["clock"] = arc["related"]
            elif arc["kind"] == "rising_edge":
                values = [lookup(templates, *arc["tables"][table])
                          for table in ("cell_rise", "cell_fall") if table in arc["tables"]]
                if arc["early"]:
                    entry["output_min"] = min(values + [entry.get("output_min", 1e9)])
                else:
                    entry["output_max"] = max(values + [entry.get("output_max", -1e9)])
                entry["clock"] = arc["related"]
        figures[name] = entry
    return figures


# Pin places from the abstract

def read_lef_pins(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    size = None
    places = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
        elif words[0] == "RECT" and name is not None and name not in places:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            places[name] = ((x0 + x1) / 2, (y0 + y1) / 2)
        elif words[0] == "OBS":
            name = None
    if size is None:
        raise CheckError(f"{path} has no SIZE")
    edges = {}
    for name, (x, y) in places.items():
        distances = {"west": x, "east": size[0] - x, "south": y, "north": size[1] - y}
        edge = min(distances, key=distances.get)
        edges[name] = (edge, y if edge in ("west", "east") else x)
    return edges


# Budgets from the constraints

def read_budgets(path):
    text = path.read_text()
    clocks = dict(re.findall(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", text))
    budgets = []
    for variable, delay, patterns in re.findall(r"set_port_budget\s+\$(\w+)\s+(\d+)\s+(\{[^}]*\}|\S+)", text):
        for pattern in patterns.strip("{}").split():
            budgets.append((pattern, clocks[variable], float(delay)))
    return budgets


def budget_of(budgets, port):
    found = None
    for pattern, clock, delay in budgets:
        literal = pattern.replace("[", "[[]")
        if fnmatch.fnmatchcase(port, literal) or fnmatch.fnmatchcase(port.split("[")[0], pattern):
            found = (clock, delay)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the port timing of the Liberty views as reStructuredText.")
    parser.add_argument("--views", type=Path, default=ROOT / "build/flow/views")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/flow.sdc")
    parser.add_argument("--run", required=True, help="the run that built the views, named in the table's title")
    parser.add_argument("--output", type=Path, default=ROOT / "doc/port_timing.rst")
    args = parser.parse_args()

    try:
        corners = {}
        for corner in ("slow", "fast"):
            say(f"reading {args.views / f'{DESIGN}_{corner}.lib'}")
            corners[corner] = port_figures(*read_liberty(args.views / f"{DESIGN}_{corner}.lib"))
        edges = read_lef_pins(args.views / f"{DESIGN}.lef")
        budgets = read_budgets(args.sdc)
    except (CheckError, OSError, ValueError, KeyError, AttributeError) as error:
        say(f"FAIL: {error}")
        return 1

    # Group bits into buses
    buses = {}
    for name in corners["slow"]:
        base = name.split("[")[0]
        buses.setdefault(base, []).append(name)
    missing = sorted(set(corners["slow"]) ^ set(corners["fast"]))
    if missing:
        say(f"FAIL: the two corners differ in ports: {', '.join(missing[:5])}")
        return 1

    def rank(base):
        prefix = next((index for index, start in enumerate(ORDER) if base.startswith(start)), len(ORDER))
        return (prefix, base)

    rows = []
    for base in sorted(buses, key=rank):
        bits = buses[base]
        slow = [corners["slow"][bit] for bit in bits]
        fast = [corners["fast"][bit] for bit in bits]
        direction = slow[0]["direction"]
        places = [edges.get(bit) for bit in bits]
        if None in places:
            say(f"FAIL: {base} has bits without a pin in the abstract")
            return 1
        edge = places[0][0]
        along = [place[1] for place in places]
        budget = budget_of(budgets, bits[0])
        clocks = sorted({value["clock"] for value in slow if value["clock"]})
        clock = ", ".join(clocks) if clocks else (budget[0] if budget else "")

        def worst(values, key, pick):
            found = [value[key] for value in values if key in value]
            return f"{pick(found):.0f}" if found else ""

        if direction == "input":
            timing = [worst(slow, "setup", max), worst(fast, "setup", max),
                      worst(slow, "hold", max), worst(fast, "hold", max), "", ""]
        else:
            timing = ["", "", "", "", worst(slow, "output_max", max), worst(fast, "output_min", min)]
        rows.append([f"``{base}``", "in" if direction == "input" else "out", str(len(bits)), edge,
                     f"{min(along):.1f} to {max(along):.1f}", f"{budget[1]:.0f}" if budget else "",
                     clock] + timing)

    header = ["Port", "Dir", "Bits", "Edge", "Place (um)", "Budget (ps)", "Clock",
              "Setup slow", "Setup fast", "Hold slow", "Hold fast", "Clock to output slow",
              "Clock to output fast"]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [
        f".. Generated by scripts/port_table.py from the views of {args.run}. Run it again on new views.",
        "",
        rule,
        " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    args.output.write_text("\n".join(lines))
    say(f"wrote {len(rows)} ports and buses to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
