#!/usr/bin/env python3
"""Functional netlist patch"""

# Gate and net names differ between the syntheses of 1.0 and of the patched
# RTL, so a changed register's new cone is built up from the registers,
# ports, macros and RTL instances that bound it,
# and a gate of the routed layout is reused where one with the same function
# has the same inputs there. Repair renames nets and moves inverters, so a
# gate's name in the layout says nothing of its function.

import argparse
import gzip
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|SDFL|DFFL|ASYNC)")

# Gates that synthesis named itself. Any other gate is an instance of the RTL,
# such as the reset bypass muxes, and is the same cell in both syntheses.
ANONYMOUS = re.compile(r"(^|\.)_\d+_$")
SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

# New loads, at least this many on one net whose driver lies at least this far
# (DEF units) from them, get a buffer of their own
TAP_LOADS = 3
TAP_DISTANCE = 10000
TAP_BUFFER = "BUFx2_ASAP7_75t_R"


def log(message):
    print(f"netlist patch: {message}", flush=True)


# Liberty pin directions

def read_directions(paths):
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text))
        for index, match in enumerate(starts):
            cell = match.group(1)
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = directions.setdefault(cell, {})
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)direction\s*:\s*\"?(\w+)",
                                   body, re.S):
                pins[pin.group(2)] = pin.group(4)
    return directions


# Verilog netlists

def clean(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.ports = {}
        self.cells = {}
        self.pins = {}
        for direction, width, names in re.findall(r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = clean(name)
                if width:
                    high, low = [int(x) for x in re.findall(r"\d+", width)]
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        body = text[text.index(");") + 2:]
        statement = re.compile(r"\s*([A-Za-z_][\w]*)\s+(\\\S+\s|[A-Za-z_][\w\[\]\.$]*)\s*\((.*?)\)\s*;", re.S)
        for match in statement.finditer(body):
            cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            if cell in ("input", "output", "inout", "wire", "module", "endmodule", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
                if expression.startswith("{"):
                    bits = [clean(bit) for bit in expression[1:-1].split(",")]
                    bits.reverse()
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{index}]"] = bit
                elif expression:
                    pins[pin] = clean(expression)
            self.cells[name] = cell
            self.pins[name] = pins
        if "assign" in re.findall(r"\bassign\b", body):
            raise SystemExit(f"netlist patch: {path} has assign statements, which this script does not read")


# The DEF of the routed design

class Layout:
    def __init__(self, path):
        self.cells = {}
        self.nets = {}
        self.net_of = {}
        self.port_net = {}
        self.location = {}
        section = None
        current = None
        connections = False
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                    continue
                if stripped.startswith("NETS "):
                    section = "nets"
                    continue
                if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                    section = None
                    continue
                if section == "components" and stripped.startswith("- "):
                    fields = stripped.split()
                    self.cells[fields[1]] = fields[2]
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if place:
                        self.location[fields[1]] = (int(place.group(1)), int(place.group(2)))
                elif section == "nets":
                    if stripped.startswith("- "):
                        current = stripped.split()[1]
                        self.nets[current] = []
                        connections = True
                    if current is None:
                        continue
                    if connections:
                        text = stripped
                        if stripped.startswith("- "):
                            text = stripped.split(None, 2)[2] if len(stripped.split()) > 2 else ""
                        if "+" in text or text.endswith(";"):
                            connections = False
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]):
                            self.nets[current].append((instance, pin))
                            self.net_of[(instance, pin)] = current
                            if instance == "PIN":
                                self.port_net[pin.replace("\\", "")] = current
                    if stripped.endswith(";"):
                        current = None


class LayoutGates:
    """Gates of the routed design by function and inputs, through buffers and inverter pairs"""

    def __init__(self, layout, directions):
        self.layout = layout
        self.driver = {}
        self.inputs = {}
        for (instance, pin), net in layout.net_of.items():
            if instance == "PIN":
                continue
            master = layout.cells[instance]
            direction = directions.get(master, {}).get(pin.replace("\\", "").split("[")[0])
            if not re.search(r"_ASAP7_75t_(R|L|SL)$", master) or SEQUENTIAL.match(master):
                continue
            if direction == "output":
                self.driver[net] = (instance, pin)
            else:
                self.inputs.setdefault(instance, []).append((pin, net))
        self.index = {}
        self.members = {}
        for net in self.driver:
            root, inverted, delayed = self.trace(net)
            if not delayed:
                self.members.setdefault((root, inverted), []).append(net)
        for net, (instance, pin) in self.driver.items():
            pins = tuple(sorted((inner_pin, self.canon(inner)) for inner_pin, inner in self.inputs.get(instance, [])))
            self.index.setdefault((self.function(instance), pin, pins), (instance, net))

    def function(self, instance):
        return re.sub(r"x\d+(p\d+)?(f|DC)?_ASAP7_75t_(R|L|SL)$", "", self.layout.cells[instance])

    def trace(self, net):
        """Source of a net through buffers and inverters, its polarity there, and whether a hold-delay cell lies on the way"""
        inverted = False
        delayed = False
        while net in self.driver:
            instance, _ = self.driver[net]
            function = self.function(instance)
            if function not in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4"):
                break
            inverted ^= function == "INV"
            delayed |= function.startswith("HB")
            net = dict(self.inputs.get(instance, []))["A"]
        return net, inverted, delayed

    def canon(self, net):
        root, inverted, _ = self.trace(net)
        return (root, inverted)

    def tap(self, net, target):
        """The copy of a net, through buffers and inverters but no hold delay, driven nearest the target"""
        best, distance = net, None
        for member in self.members.get(self.canon(net), [net]):
            driver = self.driver.get(member)
            place = self.layout.location.get(driver[0]) if driver else None
            if place is None:
                continue
            gap = abs(place[0] - target[0]) + abs(place[1] - target[1])
            if distance is None or gap < distance:
                best, distance = member, gap
        return best


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register_name(name):
    return name.split("$")[0]


class Design:
    """Drivers and loads of a synthesized netlist"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port, None)
        for name, cell in netlist.cells.items():
            pins = directions.get(cell)
            if pins is None:
                raise SystemExit(f"netlist patch: no Liberty cell {cell} for {name}")
            for pin, net in netlist.pins[name].items():
                direction = pins.get(pin.split("[")[0]) or pins.get(pin)
                if direction is None:
                    raise SystemExit(f"netlist patch: {cell} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.registers = {}
        for name, cell in netlist.cells.items():
            if cell.startswith("DFF") or cell.startswith("SDF"):
                self.registers[register_name(name)] = name

    def is_leaf(self, name):
        cell = self.netlist.cells[name]
        return bool(SEQUENTIAL.match(cell)) or self.is_macro(cell) or not ANONYMOUS.search(name)

    def is_macro(self, cell):
        return not re.search(r"_ASAP7_75t_(R|L|SL)$", cell)

    def function(self, name):
        return re.sub(r"x\d+(p\d+)?(f|DC)?_ASAP7_75t_(R|L|SL)$", "", self.netlist.cells[name])

    def canon(self, net):
        """Source of a net through buffers and inverter pairs"""
        while True:
            source = self.driver.get(net)
            if source is None or source[0] != "cell" or self.is_leaf(source[1]):
                return net
            function = self.function(source[1])
            if function in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = self.netlist.pins[source[1]]["A"]
                continue
            if function == "INV":
                inner = self.driver.get(self.netlist.pins[source[1]]["A"])
                if inner and inner[0] == "cell" and not self.is_leaf(inner[1]) and self.function(inner[1]) == "INV":
                    net = self.netlist.pins[inner[1]]["A"]
                    continue
            return net

    def inputs(self, name):
        cell = self.netlist.cells[name]
        pins = self.directions[cell]
        return sorted((pin, net) for pin, net in self.netlist.pins[name].items()
                      if (pins.get(pin.split("[")[0]) or pins.get(pin)) != "output")


# Cone leaves

def leaf_key(design, net):
    if net in ("1'b0", "1'b1"):
        return ("const", net)
    source = design.driver.get(net)
    if source is None:
        raise SystemExit(f"netlist patch: net {net} has no driver")
    kind, name, pin = source
    if kind == "port":
        return ("port", name)
    cell = design.netlist.cells[name]
    if design.is_leaf(name):
        if cell.startswith("DFF") or cell.startswith("SDF"):
            return ("register", register_name(name), pin)
        return ("cell", name, pin)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="1.0's routed DEF")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lib)
    log(f"{len(directions)} Liberty cells")
    old = Design(Netlist(args.old), directions)
    new = Design(Netlist(args.new), directions)
    layout = Layout(args.layout)
    gates = LayoutGates(layout, directions)
    log(f"1.0 synthesis {len(old.netlist.cells)} cells, patched synthesis {len(new.netlist.cells)}, "
        f"layout {len(layout.cells)} cells and {len(layout.nets)} nets")

    # Registers whose next state the patch changes, and those it adds
    with open(args.registers) as handle:
        changed = [line.split("#")[0].strip() for line in handle]
    changed = [name for name in changed if name]
    unknown = [name for name in changed if name not in new.registers or name not in old.registers]
    if unknown:
        raise SystemExit(f"netlist patch: listed registers missing from a synthesis: {unknown}")
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))
    log(f"{len(changed)} registers with a changed next state, {len(added)} new, {len(removed)} gone")
    if removed:
        raise SystemExit(f"netlist patch: registers gone from the patched synthesis: {removed}")

    edits = []
    created_cells = []
    created_nets = []
    reused = set()
    new_to_layout = {}

    # Create the new registers as scan flops
    layout_register = {register_name(name.replace("\\", "")): name for name in layout.cells}
    for register in added:
        name = new.registers[register]
        if new.netlist.cells[name] != "DFFHQNx1_ASAP7_75t_R":
            raise SystemExit(f"netlist patch: {name} is a {new.netlist.cells[name]}, with no scan twin here")
        instance = def_name(name)
        edits.append(f"inst {instance} {SCAN_FLOP}")
        created_cells.append((instance, SCAN_FLOP, "new register"))
        net = f"eco_{register.replace('.', '_').replace('[', '_').replace(']', '')}_qn"
        edits.append(f"net {net}")
        created_nets.append(net)
        edits.append(f"connect {instance} QN net {net}")
        new_to_layout[new.netlist.pins[name]["QN"]] = ("net", net)
        layout_register[register] = instance

    def layout_pin_net(instance, pin):
        net = layout.net_of.get((instance, pin))
        if net is None:
            raise SystemExit(f"netlist patch: {instance}/{pin} is not connected in the layout")
        return net

    sys.setrecursionlimit(100000)

    def sibling_of(register):
        """The register of 1.0 on a new register's clock whose name is nearest"""
        clock = new.netlist.pins[new.registers[register]]["CLK"]
        siblings = sorted((other for other, other_name in new.registers.items()
                           if other not in added and new.netlist.pins[other_name]["CLK"] == clock),
                          key=lambda other: -len(_common_prefix(other, register)))
        if not siblings:
            raise SystemExit(f"netlist patch: {register} shares its clock with no register of 1.0")
        return siblings[0]

    # Cone gates tap existing nets nearest the register whose cone they build
    target = [None]
    placed_near = {}

    def layout_source(net):
        """Where the layout gets a net of the patched synthesis: an existing driver or a new net"""
        net = new.canon(net)
        if net in new_to_layout:
            return new_to_layout[net]
        key = leaf_key(new, net)
        result = None
        if key is not None:
            if key[0] == "const":
                tie = "TIEHIx1_ASAP7_75t_R" if net == "1'b1" else "TIELOx1_ASAP7_75t_R"
                instance = f"eco_tie_{len(created_cells)}"
                tie_net = f"{instance}_out"
                edits.append(f"inst {instance} {tie}")
                edits.append(f"net {tie_net}")
                pin = "H" if net == "1'b1" else "L"
                edits.append(f"connect {instance} {pin} net {tie_net}")
                created_cells.append((instance, tie, "constant"))
                created_nets.append(tie_net)
                result = ("net", tie_net)
            elif key[0] == "port":
                if key[1] not in layout.port_net:
                    raise SystemExit(f"netlist patch: port {key[1]} has no net in the layout")
                result = ("net", gates.tap(layout.port_net[key[1]], target[0]))
            elif key[0] == "register":
                instance = layout_register.get(key[1])
                if instance is None:
                    raise SystemExit(f"netlist patch: register {key[1]} is not in the layout")
                result = ("net", gates.tap(layout_pin_net(instance, key[2]), target[0]))
            else:
                instance = def_name(key[1])
                if instance not in layout.cells:
                    raise SystemExit(f"netlist patch: {key[1]} is not in the layout")
                result = ("net", gates.tap(layout_pin_net(instance, def_name(key[2])), target[0]))
        else:
            _, name, pin = new.driver[net]
            inputs = []
            for inner_pin, inner in new.inputs(name):
                inputs.append((inner_pin, layout_source(inner)[1]))
            key = (new.function(name), pin, tuple((inner_pin, gates.canon(value)) for inner_pin, value in inputs))
            match = gates.index.get(key)
            if match is not None:
                reused.add(match[0])
                result = ("net", gates.tap(match[1], target[0]))
            else:
                instance = f"eco_{name.strip('_')}"
                cell = new.netlist.cells[name]
                out_net = f"{instance}_{pin.lower()}"
                edits.append(f"inst {instance} {cell}")
                edits.append(f"net {out_net}")
                edits.append(f"connect {instance} {pin} net {out_net}")
                placed_near[instance] = target[0]
                for inner_pin, value in inputs:
                    edits.append(f"connect {instance} {inner_pin} net {value}")
                created_cells.append((instance, cell, "cone gate"))
                created_nets.append(out_net)
                gates.index[key] = (instance, out_net)
                result = ("net", out_net)
        new_to_layout[net] = result
        return result

    # Point every changed register at its new cone
    rewired = []
    for register in changed + added:
        name = new.registers[register]
        anchor = layout_register[register] if register in changed else layout_register[sibling_of(register)]
        target[0] = layout.location[anchor]
        kind, value = layout_source(new.netlist.pins[name]["D"])
        instance = layout_register[register]
        current = layout.net_of.get((instance, "D")) if register in changed else None
        if kind == "net" and value == current:
            continue
        if current is not None:
            edits.append(f"disconnect {instance} D")
        edits.append(f"connect {instance} D {kind} {value}")
        rewired.append((register, current))

    # Clock, scan enable and scan chain of the new registers
    chain_after = {}
    for register in added:
        name = new.registers[register]
        instance = layout_register[register]
        sibling_register = sibling_of(register)
        sibling = layout_register[sibling_register]
        for pin in ("CLK", "SE"):
            edits.append(f"connect {instance} {pin} net {layout_pin_net(sibling, pin)}")
        chain_after.setdefault(sibling_register, []).append(register)
    for sibling_register, registers in chain_after.items():
        sibling = layout_register[sibling_register]
        scan_net = layout_pin_net(sibling, "QN")
        followers = [(instance, pin) for instance, pin in layout.nets[scan_net] if pin == "SI"]
        if len(followers) != 1:
            raise SystemExit(f"netlist patch: {sibling}/QN drives {len(followers)} scan inputs directly")
        follower = followers[0][0]
        previous = ("net", layout_pin_net(follower, "SI"))
        for register in sorted(registers, key=lambda item: int(re.findall(r"\d+", item.split("[")[-1])[0])):
            instance = layout_register[register]
            edits.append(f"connect {instance} SI {previous[0]} {previous[1]}")
            previous = ("net", layout_pin_net(instance, "QN") if instance in layout.cells else
                        new_to_layout[new.netlist.pins[new.registers[register]]["QN"]][1])
        edits.append(f"disconnect {follower} SI")
        edits.append(f"connect {follower} SI {previous[0]} {previous[1]}")
        log(f"scan: {len(registers)} new flops after {sibling}, ahead of {follower}")

    # Feed the new loads of a distant driver through a buffer of their own, so
    # that the driver's existing loads see one pin more and not the wire to the patch
    distant = {}
    taps = []
    for index, line in enumerate(edits):
        fields = line.split(" ")
        if fields[0] == "connect" and fields[1] in placed_near and fields[3] == "net" and fields[4] in layout.nets:
            distant.setdefault(fields[4], []).append(index)
    for net, indices in sorted(distant.items()):
        driver = gates.driver.get(net)
        place = layout.location.get(driver[0]) if driver else None
        loads = [placed_near[edits[index].split(" ")[1]] for index in indices]
        centre = (sum(x for x, _ in loads) // len(loads), sum(y for _, y in loads) // len(loads))
        if len(indices) < TAP_LOADS or place is None or \
                abs(place[0] - centre[0]) + abs(place[1] - centre[1]) < TAP_DISTANCE:
            continue
        instance = f"eco_tap_{len(created_cells)}"
        tap_net = f"{instance}_y"
        for index in indices:
            fields = edits[index].split(" ")
            edits[index] = f"connect {fields[1]} {fields[2]} net {tap_net}"
        taps.extend([f"inst {instance} {TAP_BUFFER}", f"net {tap_net}", f"connect {instance} Y net {tap_net}",
                     f"connect {instance} A net {net}"])
        created_cells.append((instance, TAP_BUFFER, "tap buffer"))
        created_nets.append(tap_net)
        placed_near[instance] = centre
        log(f"tap: {len(indices)} new loads of {net} through {instance}")
    edits[:0] = taps

    # Sweep the gates that drive nothing now
    loads = {net: [(i, p) for i, p in members if i != "PIN"] for net, members in layout.nets.items()}
    outputs = {net for net, members in layout.nets.items() if any(i == "PIN" for i, _ in members)}
    drivers = {}
    for net, members in layout.nets.items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            cell = layout.cells[instance]
            direction = directions.get(cell, {}).get(pin.replace("\\", "").split("[")[0])
            if direction == "output":
                drivers[net] = instance
    for net, members in loads.items():
        loads[net] = [(i, p) for i, p in members if drivers.get(net) != i]
    for register, current in rewired:
        if current is not None:
            loads[current] = [(i, p) for i, p in loads[current] if not (i == layout_register[register] and p == "D")]
    for line in edits:
        fields = line.split(" ")
        if fields[0] == "connect" and fields[3] == "net" and fields[4] in loads:
            loads[fields[4]].append((fields[1], fields[2]))
    dead = []
    queue = [current for _, current in rewired if current is not None]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in outputs:
            continue
        instance = drivers.get(net)
        if instance is None or instance in dead:
            continue
        cell = layout.cells[instance]
        if SEQUENTIAL.match(cell) or not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
            continue
        if any(loads.get(layout.net_of.get((instance, pin))) for pin in
               [p for (i, p) in _pins_of(layout, instance) if directions[cell].get(p) == "output"]):
            continue
        dead.append(instance)
        for inner_instance, pin in _pins_of(layout, instance):
            if directions[cell].get(pin) != "output":
                inner_net = layout.net_of[(inner_instance, pin)]
                loads[inner_net] = [(i, p) for i, p in loads.get(inner_net, []) if i != instance]
                queue.append(inner_net)
    for instance in dead:
        edits.append(f"remove {instance}")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(edits) + "\n")
    report = {
        "changed_registers": changed,
        "new_registers": added,
        "cells_added": [{"name": n, "master": m, "why": w} for n, m, w in created_cells],
        "cells_removed": [{"name": n, "master": layout.cells[n]} for n in dead],
        "gates_reused": sorted(reused),
        "nets_added": created_nets,
        "registers_rewired": [r for r, _ in rewired],
        "cone_gates": sum(1 for c in created_cells if c[2] == "cone gate"),
        "nets_touched": len(touched_nets(edits, layout)),
    }
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    log(f"{len(created_cells)} cells to add ({sum(1 for c in created_cells if c[2] == 'cone gate')} cone gates), "
        f"{len(reused)} 1.0 gates reused, {len(dead)} dead cells to remove, {len(edits)} edits in {args.edits}")


def touched_nets(edits, layout):
    """Nets whose pins the edits change: new nets, nets gaining or losing a pin, nets of removed cells"""
    nets = set()
    for line in edits:
        fields = line.split(" ")
        if fields[0] == "net":
            nets.add(fields[1])
        elif fields[0] in ("connect", "disconnect"):
            current = layout.net_of.get((fields[1], fields[2]))
            if current is not None:
                nets.add(current)
            if fields[0] == "connect":
                nets.add(fields[4] if fields[3] == "net" else ("port", fields[4]))
        elif fields[0] == "remove":
            nets.update(net for (instance, _), net in layout.net_of.items() if instance == fields[1])
    return nets


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


_PIN_INDEX = {}


def _pins_of(layout, instance):
    if not _PIN_INDEX:
        for (i, p) in layout.net_of:
            _PIN_INDEX.setdefault(i, []).append((i, p))
    return _PIN_INDEX.get(instance, [])


if __name__ == "__main__":
    main()
