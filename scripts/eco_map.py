#!/usr/bin/env python3
# Spare mapping of a metal-only change

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402

RESULTS = "build/flow/results/asap7/sample_queue/base"
SPARE_KINDS = ("INVx1", "NAND2x1", "NOR2x1", "AOI22x1", "XOR2x1", "SDFHx1")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
OUTPUT_PINS = ("Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN")
IMPROVE_ROUNDS = 20


class MapError(Exception):
    pass


def say(message):
    print(f"eco map: {message}", flush=True)


def net_name(module, signal):
    return f"{module}_{signal}".replace("[", "_").replace("]", "")


# Structural netlist of the block

class Netlist:
    INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)

    def __init__(self, path, masters):
        say(f"reading {path}")
        self.path = Path(path)
        self.text = self.path.read_text()
        self.masters = masters
        self.cells = {}
        self.spans = {}
        self.ports = {}
        for match in self.PORT.finditer(self.text):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{index}]"] = direction
        for match in self.INSTANCE.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = self.plain(name)
            pins = {}
            for connection in self.CONNECTION.finditer(body):
                pins[connection.group(1)] = self.plain(connection.group(2))
            self.cells[name] = (master, pins)
            self.spans[name] = match.span()
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if not net or "'" in net:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        say(f"{len(self.cells)} instances, {len(self.driver)} driven nets")

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def is_output(self, master, pin):
        known = self.masters.get(master)
        if known and pin in known["pins"]:
            return known["pins"][pin][0] == "OUTPUT"
        return pin in OUTPUT_PINS

    def base(self, name):
        return check_spares.base_name(self.cells[name][0])[0]

    def is_register(self, name):
        master = self.cells[name][0]
        known = self.masters.get(master)
        return bool(SEQUENTIAL.match(self.base(name))) or bool(known and known["block"])

    def pin_net(self, name, pin):
        if name not in self.cells:
            raise MapError(f"{self.path.name} has no instance {name}")
        net = self.cells[name][1].get(pin)
        if not net:
            raise MapError(f"{self.path.name}: {name}/{pin} is not connected")
        return net

    # Combinational fan-in of a net, up to registers, macros and ports
    def cone(self, net):
        cells = set()
        frontier = [net]
        while frontier:
            net = frontier.pop()
            name, _ = self.driver.get(net, (None, None))
            if name is None or name in cells or self.is_register(name):
                continue
            cells.add(name)
            master, pins = self.cells[name]
            frontier += [item for pin, item in pins.items() if not self.is_output(master, pin)]
        return cells


# Gate netlists of the change

# A gate netlist is one module of spare kinds. Each input names where it taps the
# release's netlist: INSTANCE/PIN for the net on that pin, !INSTANCE/PIN for the
# output of an existing inverter on that net, or a port. Each output names the
# pins that it drives, separated by spaces: an input pin moves onto it, and for an
# output pin its loads do, those inside the fan-in of the cone pin alone if one is
# given. An output assigned from an input moves its pins onto the tapped net, with
# no gate. %i stands for the bit of a bus. A flop's SE and SI are stitched into a
# scan chain here.

class Gate:
    def __init__(self, module, name, master, pins):
        self.module = module
        self.name = name
        self.master = master
        self.pins = pins

    @property
    def label(self):
        return f"{self.module}.{self.name}"


class GateModule:
    HEADER = re.compile(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", re.S)
    PORT = re.compile(r"(?:\(\*(.*?)\*\)\s*)?\b(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)", re.S)
    ATTRIBUTE = re.compile(r"(\w+)\s*=\s*\"([^\"]*)\"")
    INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    ASSIGN = re.compile(r"^\s*assign\s+(\w+(?:\[\d+\])?)\s*=\s*(\w+(?:\[\d+\])?)\s*;", re.M)

    def __init__(self, path):
        self.path = Path(path)
        text = re.sub(r"//[^\n]*", "", self.path.read_text())
        match = self.HEADER.search(text)
        if not match:
            raise MapError(f"{path} holds no module")
        self.name, header, body = match.groups()
        self.inputs = {}
        self.outputs = {}
        for port in self.PORT.finditer(header):
            attributes = dict(self.ATTRIBUTE.findall(port.group(1) or ""))
            direction, high, low, name = port.group(2, 3, 4, 5)
            bits = [name] if high is None else \
                [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            for bit in bits:
                index = bit[bit.index("[") + 1:-1] if "[" in bit else ""
                values = {key: value.replace("%i", index) for key, value in attributes.items()}
                if direction == "input":
                    if "tap" not in values:
                        raise MapError(f"{path}: input {bit} has no tap")
                    self.inputs[bit] = values
                else:
                    if "drives" not in values:
                        raise MapError(f"{path}: output {bit} drives nothing")
                    self.outputs[bit] = values
        self.aliases = {}
        for output, source in self.ASSIGN.findall(body):
            if output not in self.outputs or source not in self.inputs:
                raise MapError(f"{path}: assign {output} = {source} must join an output to an input")
            self.aliases[output] = source
        body = self.ASSIGN.sub("", body)
        self.gates = []
        for instance in self.INSTANCE.finditer(body):
            master, name, connections = instance.groups()
            if master in ("wire", "input", "output", "assign"):
                continue
            if master not in SPARE_KINDS:
                raise MapError(f"{path}: {name} is a {master}, which is no spare kind")
            pins = {pin: value.strip() for pin, value in self.CONNECTION.findall(connections)}
            self.gates.append(Gate(self.name, name, master, pins))
        say(f"{self.path.name}: {len(self.gates)} gates, {len(self.inputs)} taps, {len(self.outputs)} outputs")

    def signal_net(self, signal):
        return net_name(self.name, signal)

    # Net that the loads of an output move onto
    def output_net(self, signal, taps):
        if signal in self.aliases:
            return taps[self.aliases[signal]]
        return self.signal_net(signal)


def read_gate_modules(folder):
    paths = sorted(Path(folder).glob("*.v"))
    if not paths:
        raise MapError(f"no gate netlist in {folder}")
    return [GateModule(path) for path in paths]


# Where each signal of a gate netlist meets the block's netlist

def resolve_tap(netlist, tap):
    if "/" not in tap:
        if netlist.ports.get(tap) != "input":
            raise MapError(f"tap {tap} is no input port")
        return tap
    inverted = tap.startswith("!")
    name, _, pin = tap.lstrip("!").rpartition("/")
    net = netlist.pin_net(name, pin)
    if not inverted:
        return net
    inverters = sorted(load for load, load_pin in netlist.loads.get(net, [])
                       if load_pin == "A" and netlist.base(load).startswith("INVx"))
    if not inverters:
        raise MapError(f"tap {tap}: no inverter is on {net}")
    return netlist.pin_net(inverters[0], "Y")


def resolve_loads(netlist, drives, cone):
    if len(drives.split()) > 1:
        loads = [load for item in drives.split() for load in resolve_loads(netlist, item, cone)]
        if len(set(loads)) != len(loads):
            raise MapError(f"{drives} names a pin twice")
        return sorted(loads)
    name, _, pin = drives.rpartition("/")
    master = netlist.cells.get(name, (None,))[0]
    if master is None:
        raise MapError(f"{netlist.path.name} has no instance {name}")
    if not netlist.is_output(master, pin):
        return [(name, pin)]
    net = netlist.pin_net(name, pin)
    loads = netlist.loads.get(net, [])
    if cone:
        cone_name, _, cone_pin = cone.rpartition("/")
        inside = netlist.cone(netlist.pin_net(cone_name, cone_pin))
        loads = [load for load in loads if load[0] in inside]
    if not loads:
        raise MapError(f"{drives} has no load to move")
    return sorted(loads)


def connection_points(netlist, modules):
    points = []
    for module in modules:
        taps = {signal: resolve_tap(netlist, values["tap"]) for signal, values in module.inputs.items()}
        moves = {signal: resolve_loads(netlist, values["drives"], values.get("cone"))
                 for signal, values in module.outputs.items()}
        points.append((module, taps, moves))
    return points


# Places from the DEF

def read_places(path, masters):
    text = check_spares.read_text(Path(path))
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    places = {}
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if len(words) < 3 or not placed:
            continue
        master = masters.get(words[2])
        width, height = (master["width"], master["height"]) if master else (0.0, 0.0)
        places[words[1].replace("\\", "")] = (int(placed.group(1)) / scale + width / 2.0,
                                              int(placed.group(2)) / scale + height / 2.0)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Free spares by kind

def free_spares(netlist):
    free = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if not name.startswith("spare_"):
            continue
        kind = check_spares.base_name(master)[0]
        if kind not in SPARE_KINDS:
            continue
        tie = f"{check_spares.cluster_of(name)}_tie"
        used = any(net != tie for pin, net in pins.items() if pin != "CLK" and not netlist.is_output(master, pin))
        used |= any(netlist.loads.get(net) for pin, net in pins.items() if netlist.is_output(master, pin))
        if not used:
            free[kind].append(name)
    return free


class Mapping:
    def __init__(self, netlist, places, points, free):
        self.netlist = netlist
        self.places = places
        self.free = free
        self.gates = []
        self.nets = defaultdict(lambda: {"gates": [], "fixed": [], "tap": None})
        for module, taps, moves in points:
            for gate in module.gates:
                self.gates.append(gate)
                for pin, signal in gate.pins.items():
                    if "'" in signal or not signal or pin == "CLK":
                        continue
                    key = (module.name, signal)
                    self.nets[key]["gates"].append(gate)
                    if signal in taps:
                        self.nets[key]["tap"] = taps[signal]
            for signal, loads in moves.items():
                self.nets[(module.name, signal)]["fixed"] += [self.place(name) for name, _ in loads]
        for key, net in self.nets.items():
            if net["tap"]:
                pins = self.netlist.loads.get(net["tap"], []) + [self.netlist.driver.get(net["tap"], (None, None))]
                net["fixed"] = [self.place(name) for name, _ in pins if name is not None]
        self.assigned = {}

    def place(self, name):
        if name not in self.places:
            raise MapError(f"the DEF does not place {name}")
        return self.places[name]

    # Wire estimate of a net: a tap joins its nearest pin, a new net spans its pins
    def net_cost(self, key, override=None):
        net = self.nets[key]
        spots = [override[1] if override and gate is override[0] else self.spot(gate) for gate in net["gates"]]
        spots = [spot for spot in spots if spot is not None]
        if not spots:
            return 0.0
        if net["tap"]:
            return sum(min(distance(spot, fixed) for fixed in net["fixed"]) for spot in spots)
        everything = spots + net["fixed"]
        xs = [spot[0] for spot in everything]
        ys = [spot[1] for spot in everything]
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def spot(self, gate):
        spare = self.assigned.get(gate.label)
        return self.places[spare] if spare else None

    def gate_nets(self, gate):
        return {(gate.module, signal) for pin, signal in gate.pins.items()
                if signal and "'" not in signal and pin != "CLK"}

    def gate_cost(self, gate, spot=None):
        override = (gate, spot) if spot else None
        return sum(self.net_cost(key, override) for key in self.gate_nets(gate))

    def total(self):
        return sum(self.net_cost(key) for key in self.nets)

    def estimate(self, gate):
        fixed = [spot for key in self.gate_nets(gate) for spot in self.nets[key]["fixed"]]
        fixed += [self.spot(other) for key in self.gate_nets(gate) for other in self.nets[key]["gates"]
                  if other is not gate and self.spot(other)]
        if not fixed:
            return None
        return (sum(spot[0] for spot in fixed) / len(fixed), sum(spot[1] for spot in fixed) / len(fixed))

    def run(self):
        taken = set()

        # Place gates with the most fixed pins first, each on the free spare of its
        # kind nearest the mean place of the pins that it joins
        order = sorted(self.gates, key=lambda gate: -sum(len(self.nets[key]["fixed"]) for key in self.gate_nets(gate)))
        pending = list(order)
        while pending:
            pending.sort(key=lambda gate: self.estimate(gate) is None)
            gate = pending.pop(0)
            target = self.estimate(gate)
            candidates = [name for name in self.free.get(gate.master, []) if name not in taken]
            if not candidates:
                raise MapError(f"no free {gate.master} spare is left for {gate.label}")
            if target is None:
                target = (0.0, 0.0)
            best = min(candidates, key=lambda name: (distance(self.places[name], target), name))
            self.assigned[gate.label] = best
            taken.add(best)

        # Move or swap gates while the wire estimate falls
        before = self.total()
        for round_number in range(IMPROVE_ROUNDS):
            moved = 0
            for gate in self.gates:
                current = self.assigned[gate.label]
                start = self.gate_cost(gate)
                best = (0.0, None)
                for name in self.free.get(gate.master, []):
                    if name == current:
                        continue
                    owner = next((other for other in self.gates
                                  if self.assigned.get(other.label) == name), None)
                    if owner is None:
                        gain = start - self.gate_cost(gate, self.places[name])
                    else:
                        gain = self.swap_gain(gate, owner)
                    if gain > best[0] + 1e-6:
                        best = (gain, name, owner)
                if best[1]:
                    _, name, owner = best
                    if owner is not None:
                        self.assigned[owner.label] = current
                    else:
                        taken.discard(current)
                        taken.add(name)
                    self.assigned[gate.label] = name
                    moved += 1
            if moved == 0:
                break
        say(f"wire estimate {before:.1f} um after the first pass, {self.total():.1f} um after "
            f"{round_number + 1} rounds of moves and swaps")
        return self.assigned

    def swap_gain(self, gate, owner):
        keys = self.gate_nets(gate) | self.gate_nets(owner)
        start = sum(self.net_cost(key) for key in keys)
        first, second = self.assigned[gate.label], self.assigned[owner.label]
        self.assigned[gate.label], self.assigned[owner.label] = second, first
        end = sum(self.net_cost(key) for key in keys)
        self.assigned[gate.label], self.assigned[owner.label] = first, second
        return start - end


# Scan chains of the clock domain of a spare flop

def clock_port(netlist, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        name, pin = netlist.driver.get(net, (None, None))
        if name is None:
            return pin
        base = netlist.base(name)
        if base.startswith(("BUF", "HB", "CKBUF", "INV", "CKINV")):
            net = netlist.pin_net(name, "A")
        elif base.startswith("ICG"):
            net = netlist.pin_net(name, "CLK")
        else:
            return None
    return None


def chain_stitch(netlist, places, spare, clock):
    # The flop goes ahead of the chain flop that costs the least wire: its SI takes
    # the net that fed that flop's SI, and that flop's SI takes the spare's QN. The
    # scan enable is the one of that flop.
    here = places[spare]
    best = None
    for name, (master, pins) in netlist.cells.items():
        if name.startswith("spare_") or not check_spares.base_name(master)[0].startswith("SDFH"):
            continue
        if name not in places:
            continue
        scan_in = pins.get("SI")
        if not scan_in or "'" in scan_in or scan_in.endswith("_tie"):
            continue
        cost = distance(here, places[name])
        source, _ = netlist.driver.get(scan_in, (None, None))
        if source is not None and source in places:
            cost += distance(here, places[source])
        if best is not None and cost >= best[0]:
            continue
        if clock_port(netlist, pins.get("CLK")) != clock:
            continue
        best = (cost, name, scan_in, pins.get("SE"))
    if best is None:
        raise MapError(f"no scan flop on {clock} to stitch {spare} ahead of")
    return best


# Change table

def write_table(path, netlist, points, assigned, places, sources, title):
    lines = []
    used = Counter()
    created = set()
    width = 0
    groups = []
    for module, taps, moves in points:
        rows = []
        for gate in module.gates:
            spare = assigned[gate.label]
            used[gate.master] += 1
            for pin, signal in gate.pins.items():
                if not signal or "'" in signal:
                    if gate.master == "SDFHx1" and pin in ("SE", "SI"):
                        continue
                    if signal not in ("", "1'b0"):
                        raise MapError(f"{gate.label}/{pin}: only 1'b0 stays on the tie net, not {signal}")
                    continue
                if pin == "CLK":
                    port = clock_port(netlist, netlist.pin_net(spare, "CLK"))
                    if port != taps.get(signal):
                        raise MapError(f"{spare}/CLK is on {port}, not on {taps.get(signal)}")
                    continue
                net = taps.get(signal) or module.signal_net(signal)
                if net not in netlist.driver and net not in netlist.loads:
                    created.add(net)
                rows.append((f"{spare}/{pin}", net))
            # Stitch a flop into the nearest chain of its clock
            if gate.master == "SDFHx1":
                _, follower, scan_in, scan_enable = chain_stitch(netlist, places, spare, taps[gate.pins["CLK"]])
                output = module.signal_net(gate.pins["QN"])
                rows += [(f"{spare}/SI", scan_in), (f"{spare}/SE", scan_enable), (f"{follower}/SI", output)]
                say(f"{spare} stitched ahead of {follower}")
        for signal, loads in moves.items():
            for name, pin in loads:
                rows.append((f"{name}/{pin}", module.output_net(signal, taps)))
        groups.append((module, rows))
        width = max([width] + [len(item) for item, _ in rows])

    lines.append(f"# {title}")
    lines.append(f"# Mapped by scripts/eco_map.py from {', '.join(sources)}")
    for module, rows in groups:
        lines.append("")
        lines.append(f"# {module.name}")
        lines += [f"{item:<{width}} {net}" for item, net in rows]
    Path(path).write_text("\n".join(lines) + "\n")
    return used, created, sum(len(rows) for _, rows in groups)


def main():
    parser = argparse.ArgumentParser(description="Map the gate netlists of a change onto free spare cells "
                                                 "and write the change table.")
    parser.add_argument("--gates", default="eco/gates", help="folder of gate netlists")
    parser.add_argument("--netlist", default=f"{RESULTS}/6_final.v")
    parser.add_argument("--def", dest="def_file", default=f"{RESULTS}/6_final.def")
    parser.add_argument("--out", default="eco/change_2_2.txt")
    parser.add_argument("--title", default="Release 2.2: functional fixes on 2.1's spare cells")
    args = parser.parse_args()

    try:
        masters = check_spares.read_lefs()
        netlist = Netlist(args.netlist, masters)
        places = read_places(args.def_file, masters)
        modules = read_gate_modules(args.gates)
        points = connection_points(netlist, modules)
        free = free_spares(netlist)
        say("free spares: " + ", ".join(f"{len(free[kind])} {kind}" for kind in SPARE_KINDS))
        needed = Counter(gate.master for module in modules for gate in module.gates)
        for kind, count in needed.items():
            if count > len(free[kind]):
                raise MapError(f"the change needs {count} {kind} and {len(free[kind])} are free")

        mapping = Mapping(netlist, places, points, free)
        assigned = mapping.run()

        # Report each gate with its spare and its longest wire
        for gate in mapping.gates:
            spare = assigned[gate.label]
            longest = max((mapping.net_cost(key) for key in mapping.gate_nets(gate)), default=0.0)
            x, y = places[spare]
            print(f"  {gate.label:<48} {spare:<24} at {x:6.1f} {y:6.1f} um, longest net {longest:5.1f} um")

        sources = [str(Path(args.gates) / f"{module.path.name}") for module in modules]
        used, created, moved = write_table(args.out, netlist, points, assigned, places, sources, args.title)
    except (MapError, check_spares.CheckError, OSError) as error:
        say(f"FAIL: {error}")
        return 1

    say("spares used: " + ", ".join(f"{used[kind]} {kind}" for kind in SPARE_KINDS if used[kind]))
    say(f"{moved} pins move, {len(created)} nets are created; table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
