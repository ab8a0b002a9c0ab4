#!/usr/bin/env python3
# Spare cell check

import argparse
import gzip
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent

# The spare plan of the specification's Spare cells section
KINDS = {
    "INVx1": "inv",
    "NAND2x1": "nand",
    "NOR2x1": "nor",
    "AOI22x1": "aoi",
    "XOR2x1": "xor",
    "SDFHx1": "dff",
    "TIELOx1": "tie",
}
GATE_KINDS = ["inv", "nand", "nor", "aoi", "xor", "dff"]
SPARE_VT = "R"
GRID_CLUSTER = Counter({"inv": 2, "nand": 1, "nor": 1, "aoi": 1, "xor": 1, "dff": 1, "tie": 1})
THROTTLE_CLUSTER = Counter({"aoi": 3, "inv": 4, "nand": 1, "nor": 2, "tie": 1})
THROTTLE_CLUSTERS = 4
SHARE_PERCENT = (1.3, 1.7)
MAX_DISTANCE_UM = 10.0
THROTTLE_REACH_UM = 20.0

# The first expected fix: ten 2:1 multiplexers (an AND-OR-invert gate and an
# output inverter each, one inverter for the select) and a ten-input zero detect
# (five NOR, three NAND, one NOR and one inverter)
THROTTLE_NEEDS = Counter({"aoi": 10, "inv": 12, "nor": 6, "nand": 3})

TEMP_LIMIT_REGISTER = re.compile(r"^u_control_registers\.temp_(limit|release)\\?\[\d+\\?\]")
THROTTLE_REGISTER = re.compile(r"^u_control_registers\.throttled\b")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

LEF_FILES = [
    "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "platforms/asap7/lef/fakeregfile_128x64.lef",
    "platforms/asap7/lef/fakeregfile_32x46.lef",
]
SENSOR_LEF = ROOT / "macros/thermal_droop_sensor.lef"


class CheckError(Exception):
    pass


def say(message):
    print(f"spares: {message}", flush=True)


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# Cell sizes and pin directions from the LEF files
def read_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's LEF files can't be found")
    masters = {}
    for path in [Path(flow_home) / name for name in LEF_FILES] + [SENSOR_LEF]:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            is_block = re.search(r"^\s*CLASS BLOCK", body, re.M) is not None
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                             "pins": pins, "block": is_block}
    return masters


def read_def(path, masters, removed=()):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    scale = float(units.group(1))

    # Rows give the core
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError(f"{path} has no ROW")
    core = [math.inf, math.inf, -math.inf, -math.inf]
    for x, y, count_x, count_y, step_x, step_y in rows:
        x, y = int(x) / scale, int(y) / scale
        width = int(count_x) * int(step_x) / scale
        core = [min(core[0], x), min(core[1], y), max(core[2], x + width), max(core[3], y + 0.27)]

    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise CheckError(f"{path} has no COMPONENTS section")
    header, _, body = text[start + 1:end].partition(";")
    declared = int(header.split()[1])
    components = {}
    statements = [statement for statement in body.split(";") if statement.strip()]
    if len(statements) != declared:
        raise CheckError(f"{path} declares {declared} components but lists {len(statements)}")
    for statement in statements:
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: can't read component '{statement.strip()[:60]}'")
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if master not in masters:
            raise CheckError(f"{path}: {name} is a {master}, which no LEF defines")
        if not placed:
            raise CheckError(f"{path}: {name} is not placed")
        if any(name.startswith(prefix) for prefix in removed):
            continue
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
        components[name] = {"master": master, "status": placed.group(1),
                            "x": int(placed.group(2)) / scale, "y": int(placed.group(3)) / scale,
                            "halo": [int(value) / scale for value in halo.groups()] if halo else [0, 0, 0, 0]}

    # Placement blockages
    blockages = []
    start = text.find("\nBLOCKAGES ")
    if start >= 0:
        section = text[start:text.find("\nEND BLOCKAGES", start)]
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            blockages.append([int(value) / scale for value in match.groups()])

    # Connections of each net, by instance and pin
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise CheckError(f"{path} has no NETS section")
    nets = {}
    pins = {}
    for statement in text[start + 1:end].split(";")[1:]:
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: can't read net '{statement.strip()[:60]}'")
        net = words[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        kept = [(inst, pin) for inst, pin in connections if inst == "PIN" or inst in components]
        nets[net] = kept
        for inst, pin in kept:
            pins[(inst, pin)] = net
    return core, components, nets, pins, blockages


def base_name(master):
    match = re.match(r"^(\w+?)_ASAP7_75t_(\w+)$", master)
    return (match.group(1), match.group(2)) if match else (master, None)


def centre(component, masters):
    master = masters[component["master"]]
    return component["x"] + master["width"] / 2.0, component["y"] + master["height"] / 2.0


def cluster_of(name):
    return name.rsplit("_", 1)[0]


# Drivers of a net and the loads on it
def driver_of(net, nets, components, masters):
    for inst, pin in nets.get(net, []):
        if inst == "PIN":
            continue
        direction, _ = masters[components[inst]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))
        if direction == "OUTPUT":
            return inst
    return None


# The comparator: the logic cone that ends at the throttle register's data input
def comparator_cone(components, nets, pins, masters):
    registers = [name for name in components if THROTTLE_REGISTER.match(name)
                 and SEQUENTIAL.match(base_name(components[name]["master"])[0])]
    if len(registers) != 1:
        raise CheckError(f"expected one throttle register, found {len(registers)}")
    net = pins.get((registers[0], "D"))
    if net is None:
        raise CheckError(f"{registers[0]} has no D connection")
    cone = set()
    frontier = [net]
    for _ in range(24):
        following = []
        for net in frontier:
            driver = driver_of(net, nets, components, masters)
            if driver is None or driver in cone:
                continue
            master = components[driver]["master"]
            if masters[master]["block"] or SEQUENTIAL.match(base_name(master)[0]):
                continue
            cone.add(driver)
            for pin, (direction, use) in masters[master]["pins"].items():
                if direction == "INPUT" and use not in ("POWER", "GROUND") and (driver, pin) in pins:
                    following.append(pins[(driver, pin)])
        frontier = following
    if not cone:
        raise CheckError("the throttle register's comparator has no cells")
    return registers[0], cone


def nearest(points, targets):
    if len(targets) == 0:
        return numpy.full(len(points), math.inf)
    best = numpy.full(len(points), math.inf)
    for first in range(0, len(targets), 256):
        chunk = targets[first:first + 256]
        distance = numpy.sqrt(((points[:, None, :] - chunk[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        best = numpy.minimum(best, distance)
    return best


# Macro bodies with their halos and the placement blockages, as x0 y0 x1 y1 in um
def keep_outs(components, masters, blockages):
    boxes = list(blockages)
    for component in components.values():
        master = masters[component["master"]]
        if master["block"]:
            left, bottom, right, top = component["halo"]
            boxes.append([component["x"] - left, component["y"] - bottom,
                          component["x"] + master["width"] + right, component["y"] + master["height"] + top])
    return boxes


def check(path, removed=(), placed=False):
    misses = []
    masters = read_lefs()
    say(f"reading {path}")
    core, components, nets, pins, blockages = read_def(path, masters, removed)
    if removed:
        say(f"left out: {', '.join(removed)}")

    # Sort the cells
    spares = {}
    logic = []
    physical_area = 0.0
    logic_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["block"]:
            macro_area += area
            continue
        base, vt = base_name(component["master"])
        if name.startswith("spare_"):
            spares[name] = component
        elif PHYSICAL_ONLY.match(base):
            if base.startswith("TAPCELL"):
                physical_area += area
        else:
            logic.append(name)
            logic_area += area
    if not spares:
        raise CheckError("no cell is named spare_*")

    # Counts by kind
    by_kind = defaultdict(list)
    clusters = defaultdict(Counter)
    spare_area = 0.0
    for name, component in sorted(spares.items()):
        base, vt = base_name(component["master"])
        kind = KINDS.get(base)
        if kind is None:
            misses.append(f"{name} is a {component['master']}, which is no spare kind")
            continue
        if vt != SPARE_VT:
            misses.append(f"{name} is a {component['master']}, not at {SPARE_VT}VT")
        if component["status"] != "FIXED":
            misses.append(f"{name} is {component['status']}, not FIXED")
        by_kind[kind].append(name)
        clusters[cluster_of(name)][kind] += 1
        master = masters[component["master"]]
        spare_area += master["width"] * master["height"]

    print(f"  {'kind':<6} {'cells':>6}")
    for kind in GATE_KINDS + ["tie"]:
        print(f"  {kind:<6} {len(by_kind[kind]):>6}")
    print(f"  {'total':<6} {len(spares):>6}")

    # Every cluster holds its plan's cells
    throttle = [name for name in clusters if name.startswith("spare_throttle_")]
    grid = [name for name in clusters if name not in throttle]
    for name in grid:
        if clusters[name] != GRID_CLUSTER:
            misses.append(f"cluster {name} holds {dict(clusters[name])}, not {dict(GRID_CLUSTER)}")
    for name in throttle:
        if clusters[name] != THROTTLE_CLUSTER:
            misses.append(f"cluster {name} holds {dict(clusters[name])}, not {dict(THROTTLE_CLUSTER)}")
    if len(throttle) != THROTTLE_CLUSTERS:
        misses.append(f"{len(throttle)} throttle clusters, not {THROTTLE_CLUSTERS}")
    say(f"{len(grid)} grid clusters and {len(throttle)} throttle clusters")

    # Spares that a metal-only change has taken: an input off the tie net or an
    # output with a load
    used = set()
    for name, component in spares.items():
        tie = f"{cluster_of(name)}_tie"
        for pin, (direction, use) in masters[component["master"]]["pins"].items():
            net = pins.get((name, pin))
            if use in ("POWER", "GROUND") or pin == "CLK" or base_name(component["master"])[0].startswith("TIE"):
                continue
            if direction == "OUTPUT" and net is not None and len(nets.get(net, [])) > 1:
                used.add(name)
            elif direction != "OUTPUT" and net != tie:
                used.add(name)
    print(f"  {'kind':<6} {'used':>6} {'left':>6}")
    for kind in GATE_KINDS:
        taken = sum(1 for name in by_kind[kind] if name in used)
        print(f"  {kind:<6} {taken:>6} {len(by_kind[kind]) - taken:>6}")
        print(f"FIGURE spares_used_{kind} {taken}")
    say(f"{len(used)} spares used by metal-only changes, {len(spares) - len(used)} left")

    # Inputs of the spares left on the cluster's tie net or a clock, outputs open
    for name, component in spares.items():
        if name in used:
            continue
        pins_of = masters[component["master"]]["pins"]
        for pin, (direction, use) in pins_of.items():
            if use in ("POWER", "GROUND"):
                continue
            net = pins.get((name, pin))
            if direction == "OUTPUT":
                if base_name(component["master"])[0].startswith("TIE"):
                    if net != f"{cluster_of(name)}_tie":
                        misses.append(f"{name}/{pin} drives {net}, not {cluster_of(name)}_tie")
                elif net is not None and len(nets.get(net, [])) > 1:
                    misses.append(f"{name}/{pin} drives {net}, where spare outputs stay open")
            elif pin == "CLK":
                if net is None or driver_of(net, nets, components, masters) is None and \
                        not any(inst == "PIN" for inst, _ in nets.get(net, [])):
                    misses.append(f"{name}/CLK is on no clock")
            elif net != f"{cluster_of(name)}_tie":
                misses.append(f"{name}/{pin} is on {net}, not on its tie net")

    # Share of the standard-cell area and utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    share = 100.0 * spare_area / logic_area
    with_spares = 100.0 * (logic_area + spare_area + physical_area + macro_area) / core_area
    without = 100.0 * (logic_area + physical_area + macro_area) / core_area
    say(f"standard cells {logic_area:.1f} um2, spares {spare_area:.1f} um2 ({share:.2f}%), "
        f"taps {physical_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2")
    print(f"FIGURE spare_share_pct {share:.2f}")
    print(f"FIGURE utilization_pct {with_spares:.2f}")
    print(f"FIGURE utilization_without_spares_pct {without:.2f}")
    if placed:
        say("the share is judged on the final DEF, after the tree and repair add their cells")
    elif not SHARE_PERCENT[0] <= share <= SHARE_PERCENT[1]:
        misses.append(f"spares take {share:.2f}% of the standard-cell area, outside "
                      f"{SHARE_PERCENT[0]} to {SHARE_PERCENT[1]}%")

    # Cells that global placement left outside the core or over a keep-out are not
    # legal yet, so a placed DEF leaves them out. In a final DEF none may be there.
    boxes = keep_outs(components, masters, blockages)
    illegal = []
    for name in logic:
        x, y = centre(components[name], masters)
        if not (core[0] <= x <= core[2] and core[1] <= y <= core[3]) or \
                any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in boxes):
            illegal.append(name)
    if illegal:
        if placed:
            say(f"{len(illegal)} logic cells lie outside the core or over a keep-out before legalization, "
                f"and are left out of the distances (first {illegal[0]})")
        else:
            misses.append(f"{len(illegal)} logic cells lie outside the core or over a keep-out (first {illegal[0]})")
        illegal_set = set(illegal)
        logic = [name for name in logic if name not in illegal_set]

    # Largest distance from a logic cell to the nearest spare of each kind
    points = numpy.array([centre(components[name], masters) for name in logic])
    for kind in GATE_KINDS:
        targets = numpy.array([centre(components[name], masters) for name in by_kind[kind]]).reshape(-1, 2)
        distance = nearest(points, targets)
        worst = int(distance.argmax())
        print(f"FIGURE spare_distance_{kind}_um {distance[worst]:.2f}")
        say(f"{kind}: every logic cell within {distance[worst]:.2f} um, the farthest {logic[worst]} "
            f"at {points[worst][0]:.1f} {points[worst][1]:.1f} um")
        if distance[worst] > MAX_DISTANCE_UM:
            misses.append(f"{logic[worst]} is {distance[worst]:.2f} um from the nearest {kind} spare, "
                          f"over {MAX_DISTANCE_UM} um")

    # Spares near the TEMP_LIMIT register and the comparator
    registers = [name for name in components if TEMP_LIMIT_REGISTER.match(name)]
    if len(registers) != 20:
        raise CheckError(f"expected the 20 bits of the TEMP_LIMIT register, found {len(registers)}")
    throttle_register, cone = comparator_cone(components, nets, pins, masters)
    register_points = numpy.array([centre(components[name], masters) for name in registers])
    cone_points = numpy.array([centre(components[name], masters) for name in sorted(cone)])
    say(f"TEMP_LIMIT register: 20 bits; comparator: {len(cone)} cells in the cone of {throttle_register}")
    near = Counter()
    near_left = Counter()
    names = sorted(spares)
    spare_points = numpy.array([centre(spares[name], masters) for name in names])
    to_register = nearest(spare_points, register_points)
    to_cone = nearest(spare_points, cone_points)
    for index, name in enumerate(names):
        if to_register[index] <= THROTTLE_REACH_UM and to_cone[index] <= THROTTLE_REACH_UM:
            near[KINDS.get(base_name(spares[name]["master"])[0], "other")] += 1
            if name not in used:
                near_left[KINDS.get(base_name(spares[name]["master"])[0], "other")] += 1
    print(f"  within {THROTTLE_REACH_UM:.0f} um of the register and the comparator:")
    for kind in GATE_KINDS:
        need = THROTTLE_NEEDS.get(kind, 0)
        print(f"  {kind:<6} {near[kind]:>4}   {near_left[kind]:>4} left   the fix needs {need}")
        print(f"FIGURE spares_near_throttle_{kind} {near[kind]}")
        # Once a change has taken spares, the fix that the set was sized for is made
        if near[kind] < need and not used:
            misses.append(f"{near[kind]} {kind} spares within {THROTTLE_REACH_UM:.0f} um of the TEMP_LIMIT "
                          f"register and the comparator, the fix needs {need}")
    return misses


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a placed or routed DEF against the spare plan.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--placed", action="store_true",
                        help="a DEF of global placement, whose cells over keep-outs are not legal yet")
    parser.add_argument("--self-test", action="store_true",
                        help="leave out the grid cluster nearest the core's middle, and expect a miss")
    args = parser.parse_args()

    try:
        removed = ()
        if args.self_test:
            masters = read_lefs()
            core, components, _, _, _ = read_def(args.def_file, masters)
            middle = ((core[0] + core[2]) / 2.0, (core[1] + core[3]) / 2.0)
            grid = sorted({cluster_of(name) for name in components
                           if name.startswith("spare_r") and KINDS.get(base_name(components[name]["master"])[0])})
            if not grid:
                raise CheckError("the DEF has no grid cluster to leave out")
            closest = min(grid, key=lambda cluster: min(
                math.dist(centre(components[name], masters), middle)
                for name in components if name.startswith(cluster + "_")))
            removed = (closest + "_",)
        misses = check(args.def_file, removed, args.placed)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1

    for miss in misses:
        print(f"  MISS  {miss}")
    if args.self_test:
        if misses:
            say(f"self-test PASS: the DEF without {removed[0].rstrip('_')} fails with {len(misses)} misses")
            return 0
        say(f"self-test FAIL: the DEF without {removed[0].rstrip('_')} passed")
        return 1
    if misses:
        say(f"FAIL: {len(misses)} misses")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
