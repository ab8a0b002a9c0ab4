#!/usr/bin/env python3
# Block abstract check

import argparse
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
VIEWS = ROOT / "build/flow/views"
BAD_CASE = ROOT / "tests/cases/lef_abstract"

# Edge of each interface, from the specification's Floorplan section
EDGES = [
    ("west", r"^in_"),
    ("east", r"^(smp|tex)_"),
    ("north", r"^(tile|spill|refill)_"),
    ("south", r"^(axi_|clk_|rst_|scan_|test_mode$)"),
]

# Interfaces whose lanes run in order along their edge
LANE_GROUPS = [
    ("ingest", r"^in_"),
    ("sample out and texture return", r"^(smp|tex)_"),
    ("spill and refill", r"^(spill|refill)_"),
    ("tile out", r"^tile_"),
]

# The engine's bump pads, from the specification's Power grid section
PAD_WIDTH = 16.0

TOLERANCE = 0.0005


class CheckError(Exception):
    pass


def say(message):
    print(f"lef: {message}", flush=True)


# Settings of the flow

def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return path.read_text()


def make_setting(text, name):
    match = re.search(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(.+?)\s*$", text, re.MULTILINE)
    if not match:
        raise CheckError(f"the flow settings have no {name}")
    return match.group(1)


def tcl_variable(text, name):
    match = re.search(rf"^\s*variable\s+{name}\s+(?:\{{(.*?)\}}|(\S+))", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise CheckError(f"the floorplan scripts have no variable {name}")
    return (match.group(1) if match.group(1) is not None else match.group(2)).split()


def floorplan_rules(root):
    config = read_text(root / "flow/config.mk")
    pins = read_text(root / "flow/pins.tcl")
    floorplan = read_text(root / "flow/floorplan.tcl")
    pdn = read_text(root / "flow/pdn.tcl")
    rules = {
        "die": [float(value) for value in make_setting(config, "DIE_AREA").split()],
        "core": [float(value) for value in make_setting(config, "CORE_AREA").split()],
        "top_signal_layer": make_setting(config, "MAX_ROUTING_LAYER"),
        "vertical_layers": tcl_variable(pins, "vertical_layers"),
        "horizontal_layers": tcl_variable(pins, "horizontal_layers"),
        "sensor_halo": float(tcl_variable(floorplan, "sensor_halo")[0]),
    }
    words = tcl_variable(pins, "lane_bits")
    rules["lane_bits"] = {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}

    match = re.search(r"define_pdn_grid\s+-name\s+core\b.*?-pins\s+\{?(\w+)\}?", pdn)
    if not match:
        raise CheckError("the core grid in flow/pdn.tcl names no pin layer")
    rules["power_layer"] = match.group(1)
    match = re.search(rf"add_pdn_stripe\s+-grid\s+core\s+-layer\s+{rules['power_layer']}\s+(.*)", pdn)
    if not match:
        raise CheckError(f"flow/pdn.tcl has no {rules['power_layer']} stripe in the core grid")
    options = dict(re.findall(r"-(\w+)\s+(\S+)", match.group(1)))
    rules["power_width"] = float(options["width"])
    rules["power_pitch"] = float(options["pitch"])

    sensor = read_text(root / "macros/thermal_droop_sensor.lef")
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", sensor, re.MULTILINE)
    if not match:
        raise CheckError("the sensor LEF has no SIZE")
    rules["sensor_size"] = (float(match.group(1)), float(match.group(2)))
    return rules


# LEF and DEF readers

def read_lef(path):
    lines = read_text(path).splitlines()
    macro = {"name": None, "class": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro["name"] is not None:
                raise CheckError(f"{path}:{number}: a second MACRO, {words[1]}")
            macro["name"] = words[1]
        elif keyword == "CLASS" and pin is None and not in_obstruction:
            macro["class"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
            pin = None
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(value) for value in words[1:5]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            if in_obstruction:
                macro["obstructions"].append((layer, box))
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                raise CheckError(f"{path}:{number}: RECT outside a pin or obstruction")
        elif keyword == "END" and len(words) > 1:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
        elif keyword == "END" and in_obstruction:
            in_obstruction = False
    if macro["name"] is None:
        raise CheckError(f"{path} holds no MACRO")
    return macro


def read_def(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    pins = {}
    sensor = None
    scale = None
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in ("PINS", "COMPONENTS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    section = None
                    if sensor is not None:
                        break
                else:
                    section = None
                    if pins:
                        break
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "PINS":
                name, pin = def_pin(statement, scale, path)
                pins[name] = pin
            elif "thermal_droop_sensor" in statement[:3]:
                place = statement.index("(")
                sensor = (int(statement[place + 1]) / scale, int(statement[place + 2]) / scale)
            statement = []
    if scale is None or not pins:
        raise CheckError(f"{path} has no UNITS or no PINS")
    if sensor is None:
        raise CheckError(f"{path} places no thermal_droop_sensor")
    return pins, sensor


def def_pin(words, scale, path):
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    layers = []
    origin = None
    for index, word in enumerate(words):
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            values = [int(words[index + offset]) for offset in (3, 4, 7, 8)]
            layers.append((words[index + 1], values))
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (int(words[index + 2]), int(words[index + 3]))
            if words[index + 5] != "N":
                raise CheckError(f"{path}: pin {name} has orientation {words[index + 5]}, and only N is read")
            # A port's own placement applies to the shapes listed before it
            for layer, values in layers:
                pin["shapes"].append((layer, (
                    (origin[0] + values[0]) / scale, (origin[1] + values[1]) / scale,
                    (origin[0] + values[2]) / scale, (origin[1] + values[3]) / scale)))
            layers = []
    if origin is None:
        raise CheckError(f"{path}: pin {name} is not placed")
    return name, pin


# Geometry helpers

def overlaps(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > TOLERANCE and
            min(first[3], second[3]) - max(first[1], second[1]) > TOLERANCE)


def uncovered_area(area, covering):
    """Area of the box that no box of the list covers."""
    xs = sorted({area[0], area[2], *(min(max(box[0], area[0]), area[2]) for box in covering),
                 *(min(max(box[2], area[0]), area[2]) for box in covering)})
    ys = sorted({area[1], area[3], *(min(max(box[1], area[1]), area[3]) for box in covering),
                 *(min(max(box[3], area[1]), area[3]) for box in covering)})
    covered = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for box in covering:
        x0, x1 = numpy.searchsorted(xs, [box[0], box[2]])
        y0, y1 = numpy.searchsorted(ys, [box[1], box[3]])
        covered[x0:x1, y0:y1] = True
    widths = numpy.diff(xs)
    heights = numpy.diff(ys)
    return float(numpy.sum(numpy.outer(widths, heights)[~covered]))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# Checks

def check(lef_path, def_path, root):
    violations = []
    notes = []

    def miss(message):
        violations.append(message)
        print(f"MISS  {message}", flush=True)

    def ok(message):
        print(f"ok    {message}", flush=True)

    say(f"reading {lef_path}")
    macro = read_lef(lef_path)
    say(f"reading {def_path}")
    def_pins, sensor_origin = read_def(def_path)
    rules = floorplan_rules(root)
    die = rules["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    pins = macro["pins"]

    # Outline
    if macro["class"] != "BLOCK":
        miss(f"macro {macro['name']} has class {macro['class']}, not BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        miss(f"size {macro['size']} is not the die of {width:.3f} x {height:.3f} um")
    else:
        ok(f"macro {macro['name']}, class BLOCK, size {width:.3f} x {height:.3f} um")

    # Same ports as the routed design
    missing = sorted(set(def_pins) - set(pins))
    extra = sorted(set(pins) - set(def_pins))
    for name in missing:
        miss(f"pin {name} of the routed design is not in the abstract")
    for name in extra:
        miss(f"pin {name} of the abstract is not a port of the routed design")
    moved = 0
    for name in sorted(set(pins) & set(def_pins)):
        ours = pins[name]
        theirs = def_pins[name]
        if ours["direction"] != theirs["direction"] or ours["use"] != theirs["use"]:
            miss(f"pin {name} is {ours['direction']} {ours['use']} in the abstract and "
                 f"{theirs['direction']} {theirs['use']} in the routed design")
        rounded = lambda shapes: sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in shapes)
        if rounded(ours["shapes"]) != rounded(theirs["shapes"]):
            moved += 1
            miss(f"pin {name} has other shapes in the abstract than in the routed design")
    if not missing and not extra and moved == 0:
        ok(f"{len(pins)} pins match the routed design in name, direction and shape")

    # Signal pins: edge and layer
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    layers_by_edge = {"north": rules["vertical_layers"], "south": rules["vertical_layers"],
                      "east": rules["horizontal_layers"], "west": rules["horizontal_layers"]}
    placed = {}
    before = len(violations)
    for name, pin in sorted(signal.items()):
        edge = next((edge for edge, pattern in EDGES if re.search(pattern, name)), None)
        if edge is None:
            miss(f"pin {name} belongs to no interface of the pin plan")
            continue
        if not pin["shapes"]:
            miss(f"pin {name} has no shape")
            continue
        for layer, box in pin["shapes"]:
            if layer not in layers_by_edge[edge]:
                miss(f"pin {name} is on {layer}, and the {edge} edge takes {' or '.join(layers_by_edge[edge])}")
            touches = {"west": abs(box[0] - die[0]), "east": abs(box[2] - die[2]),
                       "south": abs(box[1] - die[1]), "north": abs(box[3] - die[3])}
            if touches[edge] > TOLERANCE:
                touching = [side for side, distance in touches.items() if distance <= TOLERANCE]
                where = f"on the {touching[0]} edge" if touching else "off every edge"
                miss(f"pin {name} is {where}, and the pin plan puts it on the {edge} edge")
        box = pin["shapes"][0][1]
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        placed[name] = (edge, along)
    if len(violations) == before:
        ok(f"{len(placed)} signal pins on the edge and layer of their interface")

    # Lane order
    def lane(name):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if not match or match.group(1) not in rules["lane_bits"]:
            return None
        return int(match.group(2)) // rules["lane_bits"][match.group(1)]

    for title, pattern in LANE_GROUPS:
        spans = {}
        for name, (edge, along) in placed.items():
            number = lane(name)
            if re.search(pattern, name) and number is not None:
                low, high = spans.get(number, (along, along))
                spans[number] = (min(low, along), max(high, along))
        if sorted(spans) != [0, 1, 2, 3]:
            miss(f"{title}: lanes {sorted(spans)} found, not 0 to 3")
            continue
        ordered = all(spans[number][1] < spans[number + 1][0] for number in range(3))
        direction = "south to north" if title in ("ingest", "sample out and texture return") else "west to east"
        if ordered:
            ok(f"{title}: lanes 0 to 3 run {direction}")
        else:
            text = ", ".join(f"lane {number} {spans[number][0]:.2f} to {spans[number][1]:.2f}" for number in range(4))
            miss(f"{title}: lanes do not run {direction} ({text} um)")

    # North sections and the south edge around the sensor
    record_side = [along for name, (edge, along) in placed.items() if re.match(r"(spill|refill)_", name)]
    tile_side = [along for name, (edge, along) in placed.items() if re.match(r"tile_", name)]
    if record_side and tile_side and max(record_side) >= min(tile_side):
        miss("spill and refill pins reach past the first tile-out pin, so they are not over the record banks")
    sensor_width, _ = rules["sensor_size"]
    sensor_left = sensor_origin[0] - rules["sensor_halo"]
    sensor_right = sensor_origin[0] + sensor_width + rules["sensor_halo"]
    before = len(violations)
    for name, (edge, along) in sorted(placed.items()):
        if edge != "south":
            continue
        if name.startswith("axi_") and along > sensor_left:
            miss(f"pin {name} at x {along:.3f} um is not west of the sensor's keep-out ({sensor_left:.3f} um)")
        if not name.startswith("axi_") and along < sensor_right:
            miss(f"pin {name} at x {along:.3f} um is not east of the sensor's keep-out ({sensor_right:.3f} um)")
    if len(violations) == before:
        ok(f"AXI pins west and clock, reset and test pins east of the sensor keep-out "
           f"({sensor_left:.3f} to {sensor_right:.3f} um)")

    # Power pins
    power_layer = rules["power_layer"]
    core = rules["core"]
    power_shapes = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            miss(f"power pin {name} is missing")
            continue
        if pin["use"] != use:
            miss(f"pin {name} has use {pin['use']}, not {use}")
        boxes = [box for layer, box in pin["shapes"] if layer == power_layer]
        others = sorted({layer for layer, box in pin["shapes"] if layer != power_layer})
        if others:
            miss(f"pin {name} has shapes on {', '.join(others)}, and the grid gives its pins on {power_layer} alone")
        if not boxes:
            miss(f"pin {name} has no shape on {power_layer}")
            continue
        power_shapes.extend(boxes)
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        narrow = [min(box[2] - box[0], box[3] - box[1]) for box in boxes]
        if any(abs(value - rules["power_width"]) > TOLERANCE for value in narrow):
            miss(f"pin {name} has straps of {min(narrow):.3f} to {max(narrow):.3f} um, not {rules['power_width']} um")
        low, high = (1, 3) if vertical else (0, 2)
        short = [box for box in boxes if box[low] > core[low] + 0.01 or box[high] < core[high] - 0.01]
        if short:
            miss(f"{len(short)} straps of {name} stop short of the core's edges")
        starts = sorted(box[0] if vertical else box[1] for box in boxes)
        ends = sorted(box[2] if vertical else box[3] for box in boxes)
        gaps = [starts[0] - (core[0] if vertical else core[1])]
        gaps += [start - end for start, end in zip(starts[1:], ends[:-1])]
        gaps.append((core[2] if vertical else core[3]) - ends[-1])
        if max(gaps) >= PAD_WIDTH:
            miss(f"pin {name} leaves {max(gaps):.2f} um between straps, so a {PAD_WIDTH:.0f} um bump pad can miss it")
        else:
            ok(f"pin {name}: {len(boxes)} {'vertical' if vertical else 'horizontal'} {power_layer} straps of "
               f"{rules['power_width']} um over the core, at most {max(gaps):.2f} um apart")

    # Obstructions
    top_signal = layer_number(rules["top_signal_layer"])
    top_power = layer_number(power_layer)
    by_layer = {}
    for layer, box in macro["obstructions"]:
        by_layer.setdefault(layer, []).append(box)
    for number in range(1, top_power + 1):
        layer = f"M{number}"
        own = [box for pin in pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        blocked = by_layer.get(layer, [])
        if number < top_power:
            left = uncovered_area(die, blocked + own)
            kind = "signal layer" if number <= top_signal else "power-only layer"
            if left > TOLERANCE:
                miss(f"{layer} ({kind}) is open over {left:.3f} um2 of the block outside its pins")
            else:
                ok(f"{layer} ({kind}) is obstructed over the block")
            under = sum(1 for box in own if any(overlaps(box, obstruction) for obstruction in blocked))
            if under:
                notes.append(f"{under} pin shapes on {layer} lie under the layer's obstruction; "
                             f"a router must take them as reachable from the block edge")
        else:
            covered = [box for box in own if any(overlaps(box, obstruction) for obstruction in blocked)]
            if not own:
                miss(f"{layer} holds no power pin")
            elif covered:
                miss(f"{len(covered)} of {len(own)} power pin shapes on {layer} lie under an obstruction, "
                     f"so the engine's grid can't meet them")
            else:
                ok(f"{layer} power pins are free of obstructions")
            left = uncovered_area(die, blocked + power_shapes)
            if left > TOLERANCE:
                miss(f"{layer} is open over {left:.3f} um2 of the block between the power pins")
            else:
                ok(f"{layer} is obstructed over the block between the power pins")

    for note in notes:
        print(f"note  {note}", flush=True)
    return violations


def main():
    parser = argparse.ArgumentParser(description="Check the block's LEF abstract against the floorplan's rules.")
    parser.add_argument("--lef", type=Path, default=VIEWS / "sample_queue.lef")
    parser.add_argument("--def", dest="def_file", type=Path, default=VIEWS / "sample_queue.def",
                        help="the routed DEF, for the port list and the sensor's place")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on the bad case of tests/cases")
    args = parser.parse_args()

    if args.self_test:
        lef_path = BAD_CASE / "bad.lef"
        def_path = BAD_CASE / "pins.def"
        say(f"self-test: {lef_path}")
        try:
            violations = check(lef_path, def_path, ROOT)
        except (CheckError, OSError, ValueError, IndexError) as error:
            say(f"self-test FAIL: the bad case could not be checked ({error})")
            return 1
        if violations:
            say(f"self-test PASS: the bad case fails with {len(violations)} violations")
            return 0
        say("self-test FAIL: the bad case passed")
        return 1

    try:
        violations = check(args.lef, args.def_file, ROOT)
    except (CheckError, OSError, ValueError, IndexError) as error:
        say(f"FAIL: {error}")
        return 1
    if violations:
        say(f"FAIL: {len(violations)} violations in {args.lef}")
        return 1
    say(f"PASS: {args.lef} follows the floorplan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
