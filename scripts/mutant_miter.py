# Mutant miter builder

import json
import os
import re
import sys

from pyosys import libyosys as ys

# Read the job that scripts/mutant_proof.py writes. This file runs inside
# Yosys (yosys -y), which gives it the pyosys module.
job = json.load(open(os.environ["MUTANT_MITER_JOB"]))
design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def ident(name):
    return ys.IdString(name if name[0] in "\\$" else "\\" + name)


def key(signal):
    return ys.log_signal(signal)


def fail(message):
    print(f"mutant miter: {message}", flush=True)
    sys.exit(1)


def new_wire(module, width):
    return ys.SigSpec(module.addWire(module.uniquify(ident("$miter")), width))


def and_signal(module, first, second):
    result = new_wire(module, 1)
    module.addAnd(module.uniquify(ident("$miter_and")), first, second, result)
    return result


def or_signal(module, first, second):
    result = new_wire(module, 1)
    module.addOr(module.uniquify(ident("$miter_or")), first, second, result)
    return result


def hold_unless(module, enable, value):
    result = new_wire(module, value.size())
    zero = ys.SigSpec(ys.Const(0, value.size()))
    module.addMux(module.uniquify(ident("$miter_mux")), zero, value, enable, result)
    return result


def add_port(module, name, signal, output):
    wire = module.addWire(ident(name), signal.size())
    if output:
        wire.port_output = True
        module.connect(ys.SigSpec(wire), signal)
    else:
        wire.port_input = True
        module.connect(signal, ys.SigSpec(wire))


# Replace every clock gate by an enable on the flops behind it. The gate's latch
# holds the enable through the high phase, so a flop on the gated clock loads
# exactly at those edges of the root clock where the enable was high before it.
def remove_clock_gates(module):
    gates = {}
    for cell in list(module.cells_.values()):
        if cell.type.str() != "\\clock_gate":
            continue
        enable = new_wire(module, 1)
        module.addOr(module.uniquify(ident("$miter_or")), cell.getPort(ident("enable")),
                     cell.getPort(ident("test_enable")), enable)
        gates[key(cell.getPort(ident("gated_clk")))] = (cell.getPort(ident("clk")), enable)
        module.remove(cell)

    # Follow gates that sit behind other gates
    def root(clock):
        if key(clock) not in gates:
            return clock, None
        parent, enable = gates[key(clock)]
        parent_root, parent_enable = root(parent)
        if parent_enable is not None:
            enable = and_signal(module, enable, parent_enable)
        return parent_root, enable

    moved = 0
    for cell in list(module.cells_.values()):
        if not cell.is_builtin_ff() or not cell.hasPort(ident("CLK")):
            continue
        clock, enable = root(cell.getPort(ident("CLK")))
        if enable is None:
            continue
        kind = cell.type.str()
        if kind == "$dff":
            cell.type = ident("$dffe")
            cell.setParam(ident("EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(ident("EN"), enable)
        elif kind == "$dffe":
            old = cell.getPort(ident("EN"))
            if cell.getParam(ident("EN_POLARITY")).as_int() == 0:
                inverted = new_wire(module, 1)
                module.addNot(module.uniquify(ident("$miter_not")), old, inverted)
                old = inverted
            cell.setParam(ident("EN_POLARITY"), ys.Const(1, 1))
            cell.setPort(ident("EN"), and_signal(module, old, enable))
        else:
            fail(f"flop {cell.name.str()} of type {kind} on a gated clock")
        cell.setPort(ident("CLK"), clock)
        moved += 1
    print(f"mutant miter: {len(gates)} clock gates, {moved} flops moved to enables", flush=True)
    return root


# Cut each register file at its pins. The accesses that reach the macro (a port
# enable with its own clock gate open, and the address and masked data of that
# access) leave the unit as outputs, so the miter compares them, and the read
# data enters as an input, which the miter gives both copies alike.
def cut_register_files(module, root):
    count = 0
    for cell in list(module.cells_.values()):
        if not cell.type.str().startswith("\\fakeregfile_"):
            continue
        name = re.sub(r"[^A-Za-z0-9]+", "_", cell.name.str().lstrip("\\")).strip("_")
        pin = lambda port: cell.getPort(ident(port))

        def opened(clock_pin, enable_pin):
            clock, enable = root(pin(clock_pin))
            if enable is None:
                return pin(enable_pin)
            return and_signal(module, enable, pin(enable_pin))

        read = opened("rclk", "ren_in")
        write = opened("wclk", "wen_in")
        mask = pin("wmask_in")
        masked = new_wire(module, mask.size())
        module.addAnd(module.uniquify(ident("$miter_and")), pin("wdata_in"), mask, masked)

        add_port(module, f"cut_{name}_read", read, True)
        add_port(module, f"cut_{name}_read_address", hold_unless(module, read, pin("raddr_in")), True)
        add_port(module, f"cut_{name}_write", write, True)
        add_port(module, f"cut_{name}_write_address", hold_unless(module, write, pin("waddr_in")), True)
        add_port(module, f"cut_{name}_write_mask", hold_unless(module, write, mask), True)
        add_port(module, f"cut_{name}_write_data", hold_unless(module, write, masked), True)
        add_port(module, f"cut_{name}_read_data", pin("rdata_out"), False)
        module.remove(cell)
        count += 1
    module.fixup_ports()
    print(f"mutant miter: {count} register files cut at their pins", flush=True)


# Build each copy
unit = job["unit"]
parameters = " ".join(f"-G {name}={value}" for name, value in job["parameters"].items())

# An invariant check needs the original copy alone
checking_invariants = job.get("mode", "miter") == "invariants"
sides = ("gold",) if checking_invariants else ("gold", "gate")

for side in sides:
    print(f"mutant miter: reading the {side} copy of {unit}", flush=True)
    run("design -reset")
    run(f"read_verilog -lib {job['boxes']}")
    run(f"read_slang -D SYNTHESIS {parameters} --top {unit} " + " ".join(job[side]))
    run(f"hierarchy -top {unit}")
    run("proc")
    run("flatten")
    run("memory")
    run("opt_clean")
    module = design.top_module()
    root = remove_clock_gates(module)
    cut_register_files(module, root)
    run("opt_clean")
    if any(cell.type.str()[0] == "\\" for cell in module.cells_.values()):
        fail("an instance is left in the unit after flattening")
    run(f"rename {unit} {side}_unit")
    run(f"write_rtlil -selected {job['work']}/{side}.il")

# Environment, read first, because hierarchy drops every module outside its top
run("design -reset")
environment_ports = {}
if job["environment"]:
    run(f"read_slang -D SYNTHESIS {parameters} --top {job['environment_top']} {job['environment']}")
    run(f"hierarchy -top {job['environment_top']}")
    run("proc; flatten; opt_clean")

# Invariants of the original copy, each a module with an output holds
for invariant in job.get("invariants", []):
    run(f"read_slang -D SYNTHESIS {parameters} --top {invariant['top']} {invariant['file']}")
    run(f"proc; opt_clean")

# Ports of the copies
for side in sides:
    run(f"read_rtlil {job['work']}/{side}.il")
gold = design.module(ident("gold_unit"))
gate = design.module(ident(f"{sides[-1]}_unit"))


def ports(module):
    result = {}
    for wire in module.wires_.values():
        if wire.port_input or wire.port_output:
            result[wire.name.str().lstrip("\\")] = (wire.width, "input" if wire.port_input else "output")
    return result


gold_ports = ports(gold)
if gold_ports != ports(gate):
    fail("the two copies have different ports")
clock = job["clock"]
reset = job["reset"]
for port in (clock, reset):
    if gold_ports.get(port, (0, ""))[1] != "input":
        fail(f"the unit has no input {port}")

# Environment ports: inputs named after the unit's ports (a free input, or an
# output of the original copy), an output drive_NAME that feeds the unit's
# input NAME in both copies, and an optional output ok for other assumptions
driven = {}
if job["environment"]:
    environment_ports = ports(design.module(ident(job["environment_top"])))
    for name, (width, direction) in environment_ports.items():
        if name == "ok":
            continue
        port = name[len("drive_"):] if direction == "output" and name.startswith("drive_") else name
        if port not in gold_ports or gold_ports[port][0] != width:
            fail(f"environment port {name} does not match a port of the unit")
        if port != name:
            if gold_ports[port][1] != "input" or port in (job["clock"], job["reset"]):
                fail(f"environment output {name} does not drive an input of the unit")
            driven[port] = f"environment_{name}"

# Miter top
inputs = [(name, width) for name, (width, direction) in sorted(gold_ports.items())
          if direction == "input" and name not in (clock, reset)]
outputs = [(name, width) for name, (width, direction) in sorted(gold_ports.items())
           if direction == "output"]
lines = [f"module mutant_miter (input {clock}, input {reset},"]
lines += [f"  input [{width - 1}:0] {name}," for name, width in inputs]
lines += ["  output bad);"]
reset_cycles = job["reset_cycles"]
lines += [
    f"  reg [7:0] start_count = 8'd0;",
    f"  wire started = start_count == 8'd{reset_cycles};",
    f"  always @(posedge {clock}) if (!started) start_count <= start_count + 8'd1;",
    f"  wire unit_reset = {reset} & started;",
    f"  (* keep *) reg first_cycle = 1'b1;",
    f"  always @(posedge {clock}) first_cycle <= 1'b0;",
]
for side in sides:
    for name, width in outputs:
        lines.append(f"  wire [{width - 1}:0] {side}_{name};")
    connections = [f".{clock}({clock})", f".{reset}(unit_reset)"]
    connections += [f".{name}({driven.get(name, name)})" for name, width in inputs]
    connections += [f".{name}({side}_{name})" for name, width in outputs]
    lines.append(f"  {side}_unit {side} (" + ", ".join(connections) + ");")
if job["environment"]:
    connections = []
    ok_port = "ok" in environment_ports
    for name, (width, direction) in sorted(environment_ports.items()):
        if name == "ok":
            connections.append(".ok(environment_ok)")
        elif direction == "output":
            lines.append(f"  wire [{width - 1}:0] environment_{name};")
            connections.append(f".{name}(environment_{name})")
        elif name == reset:
            connections.append(f".{reset}(unit_reset)")
        elif gold_ports[name][1] == "output":
            connections.append(f".{name}(gold_{name})")
        else:
            connections.append(f".{name}({name})")
    lines.append("  wire environment_ok;" if ok_port else "  wire environment_ok = 1'b1;")
    lines.append(f"  {job['environment_top']} environment (" + ", ".join(connections) + ");")
else:
    lines.append("  wire environment_ok = 1'b1;")

# Invariants: an input named in the entry's signals takes that signal of the
# original copy (or environment.NAME), any other input the unit's port or the
# original's signal of its name. Signals are connected after flattening.
probes = []
holds_terms = ["1'b1"]
for index, invariant in enumerate(job.get("invariants", [])):
    module = design.module(ident(invariant["top"]))
    if module is None or "holds" not in ports(module):
        fail(f"invariant {invariant['top']} has no output holds")
    connections = [f".holds(invariant_{index}_holds)"]
    lines.append(f"  wire invariant_{index}_holds;")
    for name, (width, direction) in sorted(ports(module).items()):
        if name == "holds":
            continue
        if direction != "input":
            fail(f"invariant {invariant['top']}: port {name} is not an input")
        signal = invariant.get("signals", {}).get(name)
        if signal is None and name in (clock, reset):
            connections.append(f".{name}({'unit_reset' if name == reset else clock})")
        elif signal is None and name in gold_ports:
            connections.append(f".{name}({'gold_' + name if gold_ports[name][1] == 'output' else name})")
        else:
            lines.append(f"  wire [{width - 1}:0] invariant_{index}_{name};")
            connections.append(f".{name}(invariant_{index}_{name})")
            probes.append((f"invariant_{index}_{name}", signal or name, width))
    lines.append(f"  {invariant['top']} invariant_{index} (" + ", ".join(connections) + ");")
    holds_terms.append(f"invariant_{index}_holds")
lines.append("  wire invariants_hold = " + " & ".join(holds_terms) + ";")

lines += [
    f"  reg assumptions_held = 1'b1;",
    f"  always @(posedge {clock}) assumptions_held <= assumptions_held & environment_ok;",
]
if checking_invariants:
    # The start flag is part of the property, so that induction never starts from a
    # state that shows the free start values after reset
    lines += [
        "  (* keep *) wire watched = started & assumptions_held & environment_ok;",
        "  assign bad = (watched & ~invariants_hold) | (started & first_cycle);",
    ]
else:
    # The invariants have been proved on the original copy, so they are assumed here,
    # folded into watched and as a constraint output that the induction can use
    lines += [
        "  wire mismatch = 1'b0" + "".join(f"\n    | (gold_{name} != gate_{name})" for name, width in outputs) + ";",
        "  (* keep *) wire watched = started & assumptions_held & environment_ok & invariants_hold;",
        "  assign bad = watched & mismatch;",
    ]
    if job.get("invariants"):
        header = lines.index("  output bad);")
        lines[header] = "  output bad, output zz_constraint);"
        lines.append("  assign zz_constraint = started & ~(environment_ok & invariants_hold);")
lines.append("endmodule")
top_file = f"{job['work']}/mutant_miter.v"
open(top_file, "w").write("\n".join(lines) + "\n")
print(f"mutant miter: {len(inputs)} inputs shared, {len(outputs)} outputs compared", flush=True)

run(f"read_verilog {top_file}")
run("hierarchy -top mutant_miter")
run("proc")
run("flatten")

# Connect the invariants' probes to the original copy and the environment before
# the cleanup, which would drop logic that only the probes read. A list of
# signals fills the probe from its lowest bits.
top = design.top_module()
for probe, signal, width in probes:
    source = ys.SigSpec()
    for name in ([signal] if isinstance(signal, str) else signal):
        wire = top.wire(ident(name if name.startswith("environment.") else f"gold.{name}"))
        if wire is None:
            fail(f"invariant probe {probe}: no signal {name}")
        source.append(ys.SigSpec(wire))
    if source.size() != width:
        fail(f"invariant probe {probe}: {source.size()} bits for a port of {width}")
    top.connect(ys.SigSpec(top.wire(ident(probe))), source)
if probes:
    print(f"mutant miter: {len(probes)} invariant probes connected", flush=True)

run("opt_clean")
top = design.top_module()
if any(cell.type.str()[0] == "\\" for cell in top.cells_.values()):
    fail("the miter holds an instance after flattening")
if top.wire(ident("first_cycle")) is None:
    fail("the miter has lost its first-cycle flag")

# Start both copies from one arbitrary state: a flop of the original and its
# namesake in the mutant read the same free value in the first cycle
names = {}
for wire in top.wires_.values():
    name = wire.name.str()
    if name.startswith("\\gold.") or name.startswith("\\gate."):
        for offset in range(wire.width):
            names.setdefault((wire.name.str(), offset), (name[6:], offset))

first_cycle = ys.SigSpec(top.wire(ident("first_cycle")))
flops = [cell for cell in top.cells_.values() if cell.is_builtin_ff()
         and any(bit.wire is not None and bit.wire.name.str()[:6] in ("\\gold.", "\\gate.")
                 for bit in cell.getPort(ident("Q")).bits())]
shared = {}
for cell in flops:
    for bit in cell.getPort(ident("Q")).bits():
        name = names.get((bit.wire.name.str(), bit.offset)) if bit.wire is not None else None
        if name is not None and name not in shared:
            shared[name] = len(shared)

state = top.addWire(ident("start_state"), max(1, len(shared)))
state.port_input = True
unpaired_count = 0
for cell in flops:
    output = cell.getPort(ident("Q"))
    value = ys.SigSpec()
    for bit in output.bits():
        name = names.get((bit.wire.name.str(), bit.offset)) if bit.wire is not None else None
        if name is None:
            free = top.addWire(top.uniquify(ident("$miter_free")), 1)
            free.port_input = True
            value.append(ys.SigSpec(free))
            unpaired_count += 1
        else:
            value.append(ys.SigSpec(state, shared[name], 1))
    raw = new_wire(top, output.size())
    cell.setPort(ident("Q"), raw)
    top.addMux(top.uniquify(ident("$miter_start")), raw, value, first_cycle, output)
top.fixup_ports()
print(f"mutant miter: {len(flops)} flops, {len(shared)} start bits shared by name, "
      f"{unpaired_count} bits without a name", flush=True)

# Lemmas: where one of its qualifiers is high, a signal must be equal in both
# copies. Each lemma is a second property, and its masked values give induction
# the relation it needs where a register differs only in cycles that nothing reads.
lemma_terms = []
for index, lemma in enumerate([] if checking_invariants else job["lemmas"]):
    masked = []
    for side in ("gold", "gate"):
        signal = top.wire(ident(f"{side}.{lemma['signal']}"))
        if signal is None:
            fail(f"lemma {index}: no signal {lemma['signal']}")
        qualifier = None
        for name in lemma["when"]:
            wire = top.wire(ident(name if name.startswith("environment.") else f"gold.{name}"))
            if wire is None or wire.width != 1:
                fail(f"lemma {index}: no one-bit qualifier {name}")
            qualifier = ys.SigSpec(wire) if qualifier is None else or_signal(top, qualifier, ys.SigSpec(wire))
        masked.append(hold_unless(top, qualifier, ys.SigSpec(signal)))
    differs = new_wire(top, 1)
    top.addNe(top.uniquify(ident("$miter_lemma")), masked[0], masked[1], differs)
    lemma_terms.append(differs)
if lemma_terms:
    watched = ys.SigSpec(top.wire(ident("watched")))
    failed = ys.SigSpec()
    for term in lemma_terms:
        failed.append(and_signal(top, watched, term))
    output = top.addWire(ident("lemma_failed"), len(lemma_terms))
    output.port_output = True
    top.connect(ys.SigSpec(output), failed)
    top.fixup_ports()
print(f"mutant miter: {len(lemma_terms)} lemmas", flush=True)

# Every flop must now run on the one clock
clock_key = key(ys.SigSpec(top.wire(ident(clock))))
for cell in top.cells_.values():
    if cell.is_builtin_ff() and cell.hasPort(ident("CLK")) and key(cell.getPort(ident("CLK"))) != clock_key:
        fail(f"flop {cell.name.str()} is not on {clock}")

# Word-level miter, for reading a trace by signal name
run(f"write_rtlil {job['work']}/miter.il")

# Bit-level miter
run("setundef -zero")
run("opt_clean")
run("techmap")
run("opt -fast")
run("dffunmap")
run("techmap")
run("setundef -zero -undriven")
run("setundef -init -zero")
run("aigmap")
run("opt_clean")
run(f"write_aiger -zinit -map {job['work']}/miter.map {job['work']}/miter.aig")
run("stat")
print("mutant miter: written", flush=True)
