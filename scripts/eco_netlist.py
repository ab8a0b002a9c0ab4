#!/usr/bin/env python3
# Reference netlist of a metal-only change

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_spares  # noqa: E402
import eco_map  # noqa: E402

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")
VECTOR = re.compile(r"^\s*(?:input|output|wire)\s+\[\d+:\d+\]\s+([^;]+);", re.M)


def say(message):
    print(f"eco netlist: {message}", flush=True)


class ReferenceError(Exception):
    pass


def read_table(path):
    pins = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or "/" not in words[0]:
            raise ReferenceError(f"{path}:{number}: can't read '{line}'")
        name, _, pin = words[0].rpartition("/")
        pins[(name, pin)] = words[1]
    return pins


# Spare of each gate, found by the net that the gate's output drives in the table
def spares_of(modules, table):
    driving = {net: name for (name, pin), net in table.items() if pin in ("Y", "QN") and name.startswith("spare_")}
    spares = {}
    for module in modules:
        for gate in module.gates:
            output = gate.pins.get("QN" if gate.master == "SDFHx1" else "Y")
            net = module.signal_net(output) if output else None
            if net not in driving:
                raise ReferenceError(f"the change table maps no spare onto {gate.label} (net {net})")
            spares[gate.label] = driving[net]
    return spares


def writer(text):
    vectors = set()
    for match in VECTOR.finditer(text):
        vectors.update(name.strip() for name in match.group(1).split(","))

    def name(net):
        if net.startswith("1'b"):
            return net
        bit = BIT.match(net)
        if PLAIN.match(net) or (bit and bit.group(1) in vectors):
            return net
        return f"\\{net} "
    return name


def build(netlist, modules, table):
    text = netlist.text
    verilog = writer(text)
    points = eco_map.connection_points(netlist, modules)
    spares = spares_of(modules, table)
    wires = []
    cells = []
    edits = {}

    for module, taps, moves in points:
        signals = set()
        for gate in module.gates:
            spare = spares[gate.label]
            master = f"{gate.master}_ASAP7_75t_R"
            if spare in netlist.cells:
                raise ReferenceError(f"{spare} is already in {netlist.path.name}")
            connections = []
            for pin, signal in gate.pins.items():
                if gate.master == "SDFHx1" and pin in ("SE", "SI"):
                    net = "1'b0"
                elif not signal or signal.startswith("1'b"):
                    net = "1'b0"
                elif signal in taps:
                    net = taps[signal]
                else:
                    net = module.signal_net(signal)
                    signals.add(net)
                connections.append(f".{pin}({verilog(net)})")
            cells.append(f"  {master} {verilog(spare)} ({', '.join(connections)});")

        # Move the loads of each output onto the gate or tapped net that now drives them
        for signal, loads in moves.items():
            net = module.output_net(signal, taps)
            for name, pin in loads:
                edits.setdefault(name, {})[pin] = net
        wires += sorted(signals)

    # Rewrite the moved pins inside their instances
    pieces = []
    last = 0
    for name in sorted(edits, key=lambda item: netlist.spans[item][0]):
        start, end = netlist.spans[name]
        body = text[start:end]
        for pin, net in edits[name].items():
            body, count = re.subn(r"\.%s\s*\(\s*[^()]*?\s*\)" % re.escape(pin), f".{pin}({verilog(net)})", body)
            if count != 1:
                raise ReferenceError(f"{name}/{pin} is connected {count} times")
        pieces += [text[last:start], body]
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # Declare the new nets ahead of the first wire, and the spares at the end
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        raise ReferenceError(f"{netlist.path.name} declares no wire")
    declarations = "".join(f"  wire {verilog(net)};\n" for net in wires)
    text = text[:first_wire.start()] + "\n" + declarations + text[first_wire.start():]
    end = text.rfind("endmodule")
    text = text[:end] + "\n".join(cells) + "\n" + text[end:]
    moved = sum(len(pins) for pins in edits.values())
    return text, len(cells), len(wires), moved


def main():
    parser = argparse.ArgumentParser(description="Apply the gate netlists of a change to the release's "
                                                 "synthesized netlist, with the spares of the change table.")
    parser.add_argument("--synth", default="build/flow/synth/sample_queue.v")
    parser.add_argument("--gates", default="eco/gates")
    parser.add_argument("--change", default="eco/change_2_2.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        masters = check_spares.read_lefs()
        netlist = eco_map.Netlist(args.synth, masters)
        modules = eco_map.read_gate_modules(args.gates)
        table = read_table(args.change)
        text, cells, wires, moved = build(netlist, modules, table)
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)

        # Read the result back and check that every new net has one driver
        check = eco_map.Netlist(args.out, masters)
        for module in modules:
            for gate in module.gates:
                for pin, signal in gate.pins.items():
                    net = module.signal_net(signal) if signal else None
                    if net in check.loads and net not in check.driver:
                        raise ReferenceError(f"{net} has loads but no driver")
    except (ReferenceError, eco_map.MapError, check_spares.CheckError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"{cells} spare cells and {wires} nets added, {moved} pins moved; reference in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
