#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gates  # noqa: E402

ROOT = gates.ROOT
DESIGN = ROOT / "design.json"
BAD_PATCH = ROOT / "tests/cases/reset_x/bvalid_without_reset.patch"
BAD_PATCH_OUTPUT = "axi_bvalid"

CONTROL_OUTPUTS = [
    "in_ready", "in_credit_valid", "smp_valid", "smp_last", "smp_lane_valid", "tex_ready",
    "tile_valid", "spill_valid", "spill_lane_valid", "refill_ready", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_arready", "axi_rvalid", "scan_out",
]

# Clock ports with period and first rising edge in ns. The sensor clock is
# offset so that its edges never meet the core's.
CLOCKS = {
    "clk_core": (1.0, 0.5),
    "clk_axi": (2.0, 0.5),
    "clk_sensor": (10.0, 3.3),
}

# Reset ports with their clock and minimum length in that clock's cycles
RESETS = {
    "rst_core_n": ("clk_core", 16),
    "rst_axi_n": ("clk_axi", 8),
    "rst_sensor_n": ("clk_sensor", 8),
}

IDLE_CYCLES = 400


class CheckError(Exception):
    pass


class UnknownError(CheckError):
    def __init__(self, outputs):
        super().__init__(f"unknown after reset: {', '.join(outputs)}")
        self.outputs = outputs


def say(message):
    print(f"reset-x: {message}", flush=True)


def design_settings():
    path = DESIGN
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    return json.loads(path.read_text())


# Read the ports of the top from RTL or a netlist

def rtl_ports(files, top):
    for path in files:
        text = gates.strip_comments(Path(path).read_text())
        match = re.search(rf"\bmodule\s+{top}\b", text)
        if not match:
            continue
        position = match.end()
        parameters = re.match(r"\s*#\s*\(", text[position:])
        if parameters:
            depth = 0
            for index in range(position + parameters.end() - 1, len(text)):
                depth += {"(": 1, ")": -1}.get(text[index], 0)
                if depth == 0:
                    position = index + 1
                    break
        header = re.match(r"\s*\((.*?)\)\s*;", text[position:], re.S)
        if not header:
            raise CheckError(f"{path}: can't read the port list of {top}")
        ports = []
        direction = None
        for item in header.group(1).split(","):
            item = item.strip()
            port = re.fullmatch(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?"
                                r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item)
            if not port:
                raise CheckError(f"{path}: can't read port '{item}' of {top}")
            direction = port.group(1) or direction
            if direction is None:
                raise CheckError(f"{path}: port {port.group(4)} of {top} has no direction")
            port_range = (int(port.group(2)), int(port.group(3))) if port.group(2) else None
            ports.append((port.group(4), direction, port_range))
        return ports
    raise CheckError(f"no module {top} in the RTL files")


def netlist_ports(path, top):
    modules = gates.read_modules(path)
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")
    module = modules[top]
    return [(port, module.directions[port], module.ranges.get(port)) for port in module.ports]


# Write the testbench

def write_testbench(ports, top, folder):
    names = {port for port, _, _ in ports}
    missing = [name for name in CONTROL_OUTPUTS + list(CLOCKS) + list(RESETS) if name not in names]
    if missing:
        raise CheckError(f"the top has no port {', '.join(missing)}")

    declarations = []
    connections = []
    for port, direction, port_range in ports:
        bits = f" [{port_range[0]}:{port_range[1]}]" if port_range else ""
        if direction == "input":
            declarations.append(f"    logic{bits} {port} = '0;")
        else:
            declarations.append(f"    wire{bits} {port};")
        connections.append(f"        .{port}({port})")

    clocks = []
    for clock, (period, first_edge) in CLOCKS.items():
        clocks.append(f"""    initial begin
        #({first_edge}ns) {clock} = 1'b1;
        forever begin
            #({period / 2}ns) {clock} = 1'b0;
            #({period / 2}ns) {clock} = 1'b1;
        end
    end
""")

    resets = []
    for reset, (clock, cycles) in RESETS.items():
        resets.append(f"""    initial begin
        repeat ({cycles}) @(posedge {clock});
        @(negedge {clock});
        {reset} = 1'b1;
        $display("reset-x: {reset} released at %0t after {cycles} {clock} cycles", $realtime);
    end
""")
    released = " && ".join(RESETS)

    names = ", ".join(f'"{output}"' for output in CONTROL_OUTPUTS)
    tests = ", ".join(f"$isunknown({output})" for output in reversed(CONTROL_OUTPUTS))
    instance_ports = ",\n".join(connections)

    text = f"""// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam int OUTPUTS = {len(CONTROL_OUTPUTS)};
    localparam int IDLE_CYCLES = {IDLE_CYCLES};
    localparam string NAMES [OUTPUTS] = '{{{names}}};

{chr(10).join(declarations)}

    wire [OUTPUTS-1:0] unknown_now = {{{tests}}};
    int unknown [OUTPUTS];
    int first [OUTPUTS];
    int failed = 0;

    {top} dut (
{instance_ports}
    );

    // Clocks
{chr(10).join(clocks)}
    // Resets, each held for its minimum length
{chr(10).join(resets)}
    // Sample every control output at each falling core edge once all resets are released
    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index] = 0;
            first[index] = -1;
        end
        wait ({released});
        $display("reset-x: every reset released at %0t, checking %0d idle cycles", $realtime, IDLE_CYCLES);
        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(negedge clk_core);
            for (int index = 0; index < OUTPUTS; index++) begin
                if (unknown_now[index]) begin
                    unknown[index]++;
                    if (first[index] < 0) begin
                        first[index] = cycle;
                        $display("reset-x: %s is unknown in idle cycle %0d", NAMES[index], cycle);
                    end
                end
            end
        end

        // Report by output
        $display("reset-x:   %-18s %8s %8s", "output", "unknown", "first");
        for (int index = 0; index < OUTPUTS; index++) begin
            $display("reset-x:   %-18s %8d %8d", NAMES[index], unknown[index], first[index]);
            if (unknown[index] != 0) begin
                failed++;
            end
        end
        if (failed == 0) begin
            $display("reset-x: PASS, %0d control outputs known in %0d idle cycles", OUTPUTS, IDLE_CYCLES);
        end else begin
            $error("reset-x: FAIL, %0d control outputs unknown after reset", failed);
        end
        $finish;
    end

endmodule
"""
    path = folder / "reset_x_tb.sv"
    path.write_text(text)
    return path


def run_simulation(folder, files, mode, run_script, timeout):
    listing = folder / "files.f"
    listing.write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    log_path = folder / "simulation.log"
    say(f"simulating {len(files)} files ({mode}), log in {log_path}")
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
        if line.startswith("reset-x:") or "error" in line.lower():
            print(f"  {line}", flush=True)
    say(f"simulation took {time.monotonic() - started:.0f} s, exit code {code}")
    if "reset-x: FAIL" in log_text:
        rows = re.findall(r"^reset-x:\s+(\w+)\s+(\d+)\s+-?\d+$", log_text, re.M)
        raise UnknownError([output for output, count in rows if int(count) > 0])
    if code != 0:
        raise CheckError(f"simulation ended with exit code {code}")
    if "reset-x: PASS" not in log_text:
        raise CheckError("simulation gave no PASS line")


def check(args, rtl_root, folder):
    folder.mkdir(parents=True, exist_ok=True)
    settings = design_settings()
    top = settings["top"]
    macro_files = [ROOT / path for path in gates.MACRO_MODELS]
    models = gates.write_cell_models(folder / "models")

    if args.netlist:
        if not args.netlist.is_file():
            raise CheckError(f"netlist {args.netlist} is missing")
        say(f"netlist {args.netlist}")
        ports = netlist_ports(args.netlist, top)
        design_files = [args.netlist]
        mode = "netlist"
    else:
        design_files = [rtl_root / path for path in settings["files"]]
        missing = [str(path) for path in design_files if not path.is_file()]
        if missing:
            raise CheckError(f"RTL files missing: {', '.join(missing)}")
        say(f"RTL from {rtl_root}, {len(design_files)} files")
        ports = rtl_ports(design_files, top)
        mode = "rtl"

    testbench = write_testbench(ports, top, folder)
    say(f"wrote {testbench}")
    files = models + macro_files + design_files + [testbench]
    run_simulation(folder, files, mode, args.run_script, args.timeout)


def self_test(args):
    folder = args.work / "self_test"
    copy = folder / "rtl_copy"
    say(f"self-test: copying the RTL to {copy} and applying {BAD_PATCH.name}")
    if not BAD_PATCH.is_file():
        say(f"self-test FAIL: {BAD_PATCH} is missing")
        return 1
    if copy.exists():
        shutil.rmtree(copy)
    settings = design_settings()
    for path in settings["files"]:
        target = copy / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / path, target)
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(copy), "-i", str(BAD_PATCH)],
                             capture_output=True, text=True)
    print(applied.stdout.rstrip())
    if applied.returncode != 0:
        say(f"self-test FAIL: the patch does not apply to the RTL: {applied.stderr.strip()}")
        return 1
    say(f"self-test: the unpatched RTL first, where {BAD_PATCH_OUTPUT} must stay known")
    try:
        check(args, ROOT, folder / "base")
    except UnknownError as error:
        if BAD_PATCH_OUTPUT in error.outputs:
            say(f"self-test FAIL: {BAD_PATCH_OUTPUT} is unknown without the patch too")
            return 1
    except CheckError:
        pass

    say("self-test: the patched RTL")
    try:
        check(args, copy, folder / "patched")
    except UnknownError as error:
        if BAD_PATCH_OUTPUT in error.outputs:
            say(f"self-test PASS: the RTL without the reset fails ({error})")
            return 0
        say(f"self-test FAIL: {BAD_PATCH_OUTPUT} stayed known ({error})")
        return 1
    except (CheckError, gates.NetlistError, OSError) as error:
        say(f"self-test FAIL: the RTL without the reset could not be checked ({error})")
        return 1
    say("self-test FAIL: the RTL without the reset passed")
    return 1


def main():
    global DESIGN
    parser = argparse.ArgumentParser(description="Simulate the resets from an unknown state and check the control outputs.")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist instead of the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/reset_x")
    parser.add_argument("--timeout", type=float, default=900.0, help="seconds")
    parser.add_argument("--run-script", type=Path, default=ROOT / "tools/reset_x.sh")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on the RTL with one reset removed")
    parser.add_argument("--design", type=Path, default=DESIGN, help="design description, for a patched copy")
    args = parser.parse_args()
    DESIGN = args.design.resolve()

    if not args.run_script.is_file():
        say(f"FAIL: simulation script {args.run_script} is missing")
        return 1
    try:
        if args.self_test:
            return self_test(args)
        check(args, ROOT, args.work / ("netlist" if args.netlist else "rtl"))
    except (CheckError, gates.NetlistError, OSError, KeyError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
