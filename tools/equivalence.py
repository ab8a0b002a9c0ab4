#!/usr/bin/env python3
"""Equivalence of a netlist with the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys


def strip_output_port(text, port):
    """Turn an output port of a flat netlist into a wire."""
    header_end = text.index(");")
    header = re.sub(r"\n\s*" + re.escape(port) + r",", "", text[:header_end])
    header = re.sub(r",\s*" + re.escape(port) + r"\s*$", "", header)
    body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r";",
                  lambda match: "wire" + (match.group(1) or "") + " " + port + ";",
                  text[header_end:], count=1)
    return header + body


def quoted(items):
    return "[" + ", ".join("'" + item + "'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, default=600)
    arguments = parser.parse_args()

    # The checker refuses paths through links and inputs in its own folder
    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    sources = [os.path.realpath(path) for path in arguments.files]

    # Copy the netlist without the ports that the RTL leaves unconnected
    with open(arguments.netlist) as handle:
        netlist = handle.read()
    for port in arguments.remove_port:
        netlist = strip_output_port(netlist, port)
    with open(os.path.join(inputs, "netlist.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(arguments.stages, os.path.join(inputs, "stages"))

    # Write the reference
    print(f"equivalence: reference of {arguments.top}", flush=True)
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for lib in arguments.libs:
        command += ["--lib", lib]
    for macro in arguments.macros:
        command += ["--blackbox", macro]
    for port in arguments.remove_port:
        command += ["--remove-port", port]
    subprocess.run(command + sources, check=True)

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/netlist.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: {quoted(arguments.libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(arguments.clocks)}",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
    ]
    # Several clocks leave glitches and crossings to the crossing check
    if len(arguments.clocks) > 1:
        job.append("control_rule: off")
    if arguments.constant:
        pairs = [item.split("=") for item in arguments.constant]
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Only exit 0 is a proof
    print(f"equivalence: checking {arguments.netlist}", flush=True)
    with open(os.path.join(work, "check.log"), "w") as log:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "check.log")) as log:
        verdicts = [line.strip() for line in log if "Verdict:" in line]
    print("equivalence: " + (verdicts[-1] if verdicts else "no verdict"), flush=True)
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
