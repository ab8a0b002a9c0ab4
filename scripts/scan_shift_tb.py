#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import math
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gates  # noqa: E402

ROOT = gates.ROOT
CASES = ROOT / "tests/cases/scan_chain"
SPARE_PREFIX = "spare_"
BAD_CASES = {
    "si_moved": "chains",
    "chain_broken": "chains",
    "domain_mixed": "chains",
    "flop_unscanned": "chains",
    "spare_unscanned": "chains",
    "scan_enable_low": "shift",
}


class CheckError(Exception):
    pass


class ChainError(CheckError):
    pass


class MismatchError(CheckError):
    pass


def say(message):
    print(f"scan: {message}", flush=True)


def design_settings():
    path = ROOT / "design.json"
    if not path.is_file():
        return {}
    return json.loads(path.read_text())


def read_synchronizers(path):
    if not path.is_file():
        raise CheckError(f"synchronizer listing {path} is missing")
    prefixes = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise CheckError(f"{path}:{number}: can't read '{line}'")
        if words[0] == "reset_sync":
            prefixes.append(words[1])
    if not prefixes:
        raise CheckError(f"{path} lists no reset_sync instance")
    return prefixes


def in_instance(name, prefix):
    return any(name.startswith(prefix + separator) for separator in "./")


# Trace clocks back to their ports

def clock_root(design, net, flop):
    inverted = 0
    seen = set()
    while True:
        if net is None or net.startswith("<"):
            raise CheckError(f"clock pin of {flop} is tied or open")
        if net in seen:
            raise CheckError(f"clock of {flop} runs in a loop")
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            raise CheckError(f"clock net {net} of {flop} has {len(drivers)} drivers")
        name, pin = drivers[0]
        if name is None:
            return pin, inverted
        cell = design.cells[name][0]
        base = gates.cell_base(cell) or cell
        if gates.BUFFER.match(base):
            net = design.pin_net(name, "A")
        elif gates.INVERTER.match(base):
            net = design.pin_net(name, "A")
            inverted ^= 1
        elif gates.CLOCK_GATE.match(base):
            net = design.pin_net(name, "CLK")
        else:
            raise CheckError(f"clock of {flop} passes through {name} ({cell}), which the check can't follow")


# Follow a scan path through buffers and inverters

def scan_successors(design, net, scan_out):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inverted = stack.pop()
        if net is None or net in seen or net.startswith("<"):
            continue
        seen.add(net)
        for bit in design.output_nets.get(net, []):
            if bit.startswith(scan_out + "["):
                found.append(("port", bit, inverted))
        for name, pin in design.loads.get(net, []):
            cell = design.cells[name][0]
            base = gates.cell_base(cell) or cell
            if gates.BUFFER.match(base) and pin == "A":
                stack.append((design.pin_net(name, "Y"), inverted))
            elif gates.INVERTER.match(base) and pin == "A":
                stack.append((design.pin_net(name, "Y"), inverted ^ 1))
            elif gates.SCAN_FLOP.match(base) and pin == "SI":
                found.append(("flop", name, inverted))
    return found


def driven_loads(design, name):
    loads = []
    for pin in ("Q", "QN"):
        net = design.pin_net(name, pin)
        if net is not None:
            loads += design.loads.get(net, []) + design.output_nets.get(net, [])
    return loads


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


def find_chains(design, prefixes, scan_in, scan_out):
    errors = []
    storage = sorted(name for name, (cell, _) in design.cells.items()
                     if gates.STORAGE.match(gates.cell_base(cell) or cell))
    excluded = {name for name in storage if any(in_instance(name, prefix) for prefix in prefixes)}
    for prefix in prefixes:
        if not any(in_instance(name, prefix) for name in excluded):
            errors.append(f"listed reset synchronizer {prefix} matches no flop")

    inputs = sorted((bit for bit in design.inputs if bit.startswith(scan_in + "[")), key=bit_index)
    outputs = sorted((bit for bit in design.outputs if bit.startswith(scan_out + "[")), key=bit_index)
    if not inputs or not outputs:
        raise CheckError(f"the netlist has no {scan_in} or no {scan_out} port")

    chains = []
    placed = {}
    for input_bit in inputs:
        index = bit_index(input_bit)
        flops = []
        inversions = 0
        net = design.inputs[input_bit]
        end = None
        while True:
            successors = scan_successors(design, net, scan_out)
            where = flops[-1] if flops else input_bit
            if not successors:
                errors.append(f"chain {index} stops after {len(flops)} flops: {where} reaches "
                              f"no scan flop and no {scan_out} port")
                break
            if len(successors) > 1:
                targets = ", ".join(target for _, target, _ in successors)
                errors.append(f"chain {index} forks after {where} into {targets}")
                break
            kind, target, inverted = successors[0]
            inversions += inverted
            if kind == "port":
                end = target
                break
            if target in placed:
                errors.append(f"flop {target} is reached from chain {placed[target]} and chain {index}")
                break
            placed[target] = index
            flops.append(target)
            inversions += 1
            net = design.pin_net(target, "QN")

        if end is None:
            continue
        if bit_index(end) != index:
            errors.append(f"chain from {input_bit} ends at {end}")
            continue
        if not flops:
            errors.append(f"chain {index} holds no flop")
            continue

        # Check that the chain keeps to one clock and one edge
        domains = {}
        for flop in flops:
            cell = design.cells[flop][0]
            try:
                port, inverted = clock_root(design, design.pin_net(flop, "CLK"), flop)
            except CheckError as error:
                errors.append(str(error))
                continue
            edge = "falling" if inverted ^ (gates.cell_base(cell).startswith("SDFL")) else "rising"
            domains.setdefault(f"{port} {edge}", []).append(flop)
        if len(domains) > 1:
            mix = ", ".join(f"{domain} ({len(members)} flops, first {members[0]})"
                            for domain, members in sorted(domains.items()))
            errors.append(f"chain {index} mixes clock domains: {mix}")
            continue
        chains.append({
            "index": index,
            "input": input_bit,
            "output": end,
            "flops": flops,
            "invert": inversions % 2,
            "domain": next(iter(domains)) if domains else "unknown",
        })

    reached = {chain["output"] for chain in chains}
    for bit in outputs:
        if bit not in reached and not any(bit in error for error in errors):
            errors.append(f"{bit} is reached by no chain")

    # Unused spare flops stay off the chains. One that a fix has taken drives a
    # load and must be on a chain like any other flop.
    spares = {name for name in storage if name.startswith(SPARE_PREFIX) and not driven_loads(design, name)}
    for name in sorted(spares & set(placed)):
        errors.append(f"spare flop {name} is on chain {placed[name]}")
    unscanned = [name for name in storage if name not in placed and name not in excluded and name not in spares]
    if unscanned:
        shown = ", ".join(unscanned[:8])
        more = f" and {len(unscanned) - 8} more" if len(unscanned) > 8 else ""
        errors.append(f"{len(unscanned)} flops are on no chain: {shown}{more}")
    return chains, excluded, spares, errors


# Write the testbench

def write_testbench(design, chains, folder, clocks, settings):
    longest = max(len(chain["flops"]) for chain in chains)
    ramp = 4 * math.ceil((longest + 1) / 4)
    walk = longest + len(chains) + 2
    cycles = ramp + walk + longest

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    connections = []
    for port, direction, port_range in design.port_list():
        if direction != "input":
            signal_name = port
        elif port in clocks:
            signal_name = "shift_clock"
        elif port == settings.scan_in:
            signal_name = "scan_in"
        elif port in (settings.scan_enable, settings.test_mode):
            signal_name = "1'b1"
        elif port.endswith("_n"):
            signal_name = "'1"
        else:
            signal_name = "'0"
        connections.append((port, direction, port_range, signal_name))

    declarations = []
    for port, direction, port_range, signal_name in connections:
        if direction != "input" or port == settings.scan_in:
            bits = f" [{port_range[0]}:{port_range[1]}]" if port_range else ""
            kind = "wire" if direction != "input" else "logic"
            initial = " = '0" if kind == "logic" else ""
            declarations.append(f"    {kind}{bits} {port}{initial};")
    ports = ",\n".join(f"        .{port}({signal_name})" for port, _, _, signal_name in connections)

    text = f"""// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam realtime PERIOD = {settings.period}ns;
    localparam int CHAINS = {len(chains)};
    localparam int RAMP = {ramp};
    localparam int CYCLES = {cycles};
    localparam int LENGTH [CHAINS] = {array(len(chain["flops"]) for chain in chains)};
    localparam bit INVERT [CHAINS] = {array(chain["invert"] for chain in chains)};
    localparam int IN_BIT [CHAINS] = {array(bit_index(chain["input"]) for chain in chains)};
    localparam int OUT_BIT [CHAINS] = {array(bit_index(chain["output"]) for chain in chains)};

    logic shift_clock = 1'b0;
{chr(10).join(declarations)}

    int mismatches = 0;
    int compared = 0;
    logic expected;

    {design.module.name} dut (
{ports}
    );

    // Send 0011 repeated, then a walking one whose place differs by chain
    function automatic logic sent_bit(int chain, int cycle);
        if (cycle < RAMP) begin
            return ((cycle + chain) % 4) >= 2;
        end
        return (cycle - RAMP) == chain + 1;
    endfunction

    // Run every clock port from one shift clock
    initial begin
        forever begin
            #(PERIOD / 2) shift_clock = 1'b1;
            #(PERIOD / 2) shift_clock = 1'b0;
        end
    end

    // Drive each cycle while the clock is low, compare a quarter period later.
    // The register-file models' collision checks are turned off, because the
    // shifted bits drive random enables and addresses into them.
    initial begin
        $assertoff(0, dut);
        $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, {longest}, CYCLES);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                {settings.scan_in}[IN_BIT[chain]] = sent_bit(chain, cycle);
            end
            #(PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= LENGTH[chain]) begin
                    expected = sent_bit(chain, cycle - LENGTH[chain]) ^ INVERT[chain];
                    compared++;
                    if ({settings.scan_out}[OUT_BIT[chain]] !== expected) begin
                        mismatches++;
                        if (mismatches <= 20) begin
                            $display("scan shift: chain %0d cycle %0d: {settings.scan_out}[%0d] is %b, expected %b",
                                     chain, cycle, OUT_BIT[chain], {settings.scan_out}[OUT_BIT[chain]], expected);
                        end
                    end
                end
            end
            if (cycle % 1000 == 999) begin
                $display("scan shift: %0d of %0d cycles", cycle + 1, CYCLES);
            end
            #(PERIOD * 3 / 4);
        end
        if (mismatches == 0 && compared > 0) begin
            $display("scan shift: PASS, %0d bits compared", compared);
        end else begin
            $error("scan shift: FAIL, %0d of %0d bits differ", mismatches, compared);
        end
        $finish;
    end

endmodule
"""
    path = folder / "scan_shift_tb.sv"
    path.write_text(text)
    return path, cycles


def run_simulation(folder, files, run_script, timeout):
    listing = folder / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log_path = folder / "simulation.log"
    say(f"simulating {len(files)} files, log in {log_path}")
    started = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["bash", str(run_script), str(folder.resolve())], stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"simulation passed its time-out of {timeout} s")
    log_text = log_path.read_text(errors="replace")
    for line in log_text.splitlines():
        if line.startswith("scan shift:") or "error" in line.lower():
            print(f"  {line}", flush=True)
    say(f"simulation took {time.monotonic() - started:.0f} s, exit code {code}")
    if "scan shift: FAIL" in log_text:
        raise MismatchError("scan_out differs from the bits shifted in")
    if code != 0:
        raise CheckError(f"simulation ended with exit code {code}")
    if "scan shift: PASS" not in log_text:
        raise CheckError("simulation gave no PASS line")


def check(netlist, synchronizers, folder, args):
    started = time.monotonic()
    folder.mkdir(parents=True, exist_ok=True)
    macro_files = [ROOT / path for path in gates.MACRO_MODELS]

    say(f"reading {netlist}")
    if not netlist.is_file():
        raise CheckError(f"netlist {netlist} is missing")
    prefixes = read_synchronizers(synchronizers)
    library = gates.stdcell_library()
    library.update(gates.macro_library(macro_files))
    design = gates.Design(netlist, args.top, library)
    say(f"{len(design.cells)} instances, {len(design.inputs) + len(design.outputs)} port bits")

    chains, excluded, spares, errors = find_chains(design, prefixes, args.scan_in, args.scan_out)
    say(f"{len(excluded)} reset synchronizer flops and {len(spares)} spare flops left out of the chains")
    print(f"  {'chain':>5}  {'in':<12} {'out':<12} {'flops':>6}  {'parity':<8} clock")
    for chain in chains:
        parity = "inverts" if chain["invert"] else "keeps"
        print(f"  {chain['index']:>5}  {chain['input']:<12} {chain['output']:<12} "
              f"{len(chain['flops']):>6}  {parity:<8} {chain['domain']}")
    if errors:
        for error in errors:
            print(f"  error: {error}")
        raise ChainError(f"{len(errors)} faults in the chains")
    if args.static_only:
        return

    clocks = {chain["domain"].split()[0] for chain in chains}
    clocks.update(clock["port"] for clock in design_settings().get("clocks", [])
                  if clock["port"] in design.module.directions)
    testbench, cycles = write_testbench(design, chains, folder, clocks, args)
    say(f"wrote {testbench}, {cycles} shift cycles at {args.period} ns")
    models = gates.write_cell_models(folder / "models")
    files = models + macro_files + [netlist.resolve(), testbench]
    run_simulation(folder, files, args.run_script, args.timeout)
    say(f"checked in {time.monotonic() - started:.0f} s")


def self_test(args):
    folder = args.work / "self_test"
    generator = CASES / "make_netlist.py"
    say(f"self-test: writing the cases with {generator}")
    if subprocess.run([sys.executable, str(generator), str(folder / "cases")]).returncode != 0:
        say("self-test FAIL: the case generator failed")
        return 1
    listing = folder / "cases" / "synchronizers.txt"
    results = []
    for case, expected in [("good", "pass")] + list(BAD_CASES.items()):
        say(f"self-test: case {case}")
        try:
            check(folder / "cases" / f"{case}.v", listing, folder / case, args)
            outcome = "pass"
        except ChainError as error:
            say(f"FAIL: {error}")
            outcome = "chains"
        except MismatchError as error:
            say(f"FAIL: {error}")
            outcome = "shift"
        except (CheckError, gates.NetlistError, OSError) as error:
            say(f"FAIL: {error}")
            outcome = "error"
        results.append((case, outcome, expected))
    print(f"  {'case':<18} {'result':<8} expected")
    for case, outcome, expected in results:
        print(f"  {case:<18} {outcome:<8} {expected}")
    wrong = [case for case, outcome, expected in results if outcome != expected]
    if wrong:
        say(f"self-test FAIL: {', '.join(wrong)} gave the wrong result")
        return 1
    say("self-test PASS: the good case passes and every bad case fails where it should")
    return 0


def main():
    settings = design_settings()
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and shift a pattern through them.")
    parser.add_argument("netlist", type=Path, nargs="?")
    parser.add_argument("--synchronizers", type=Path, help="listing of synchronizer instances (module and name a line)")
    parser.add_argument("--top", default=settings.get("top", "sample_queue"))
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--period", type=float, default=5.0)
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    parser.add_argument("--run-script", type=Path, default=ROOT / "tools/scan_shift.sh")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--static-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--self-test", action="store_true", help="run the good and bad cases of tests/cases")
    args = parser.parse_args()

    if not args.run_script.is_file() and not args.static_only:
        say(f"FAIL: simulation script {args.run_script} is missing")
        return 1
    if args.self_test:
        return self_test(args)
    if args.netlist is None or args.synchronizers is None:
        parser.error("a netlist and --synchronizers are needed")
    try:
        check(args.netlist, args.synchronizers, args.work, args)
    except (CheckError, gates.NetlistError, OSError) as error:
        say(f"FAIL: {error}")
        return 1
    say(f"PASS: {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
