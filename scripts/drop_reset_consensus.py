#!/usr/bin/env python3
"""Reset bypass repair"""

# Synthesis keeps the logic ahead of a synchronizer free of hazards, and the signal
# synchronizers are reset from the domain reset, so each bypass mux of reset_sync gets
# the consensus term of its two data inputs. That term leads the raw reset past the
# synchronizer with test_mode at 0, so it is dropped here, which leaves an AO22 or
# OA22 of the same drive.

import argparse
import re
import sys

CELL = re.compile(r"^  (\S+) (\\\S+ |\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^)]*)\)")


def fail(message):
    print(f"reset bypass: {message}")
    sys.exit(1)


def read_cells(text):
    cells = []
    for match in CELL.finditer(text):
        found = PIN.findall(match.group(3))
        pins = {pin: net.strip() for pin, net in found}
        written = dict(found)
        cells.append({"master": match.group(1), "name": match.group(2),
                      "pins": pins, "written": written, "span": match.span()})
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("synchronizers", help="listing of 'module instance' lines")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = read_cells(text)
    if not cells:
        fail(f"no cells read from {args.netlist}")

    # Index the loads of every net
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads.setdefault(net, []).append((cell, pin))

    instances = [line.split()[1] for line in open(args.synchronizers)
                 if line.split() and line.split()[0] == "reset_sync"]
    if not instances:
        fail(f"no reset_sync instances in {args.synchronizers}")

    edits = []
    for instance in instances:
        prefix = "\\" + instance + ".first_stage"
        stages = [cell for cell in cells if cell["name"].strip().startswith(prefix)]
        if len(stages) != 1 or "D" not in stages[0]["pins"]:
            fail(f"no single first stage found in {instance}")
        raw = stages[0]["pins"]["D"]

        # Follow the raw reset through buffers and inverters
        nets = [raw]
        readers = []
        for net in nets:
            for cell, pin in loads.get(net, []):
                if re.match(r"(INV|BUF)", cell["master"]) and "Y" in cell["pins"]:
                    nets.append(cell["pins"]["Y"])
                elif cell not in readers:
                    readers.append(cell)

        # Rebuild a reader that takes the reset on two pins as a plain mux
        for cell in readers:
            reset_pins = [pin for pin, net in cell["pins"].items() if net in nets]
            if len(reset_pins) < 2:
                continue
            kind = re.match(r"(AO|OA)222x2_ASAP7_75t_\w+$", cell["master"])
            if not kind:
                fail(f"{cell['name'].strip()} ({cell['master']}) takes the raw reset of {instance} on "
                     f"{len(reset_pins)} pins")
            pins = cell["pins"]
            first = {pins["A1"], pins["A2"]}
            second = {pins["B1"], pins["B2"]}
            third = (pins["C1"], pins["C2"])
            if not ((third[0] in first and third[1] in second) or
                    (third[0] in second and third[1] in first)):
                fail(f"{cell['name'].strip()} reads the raw reset of {instance} but is no bypass mux "
                     "with a consensus term")
            plain = cell["master"].replace("222x2", "22x2")
            # Keep escaped names as written, with the space that ends them
            written = cell["written"]
            body = ",\n".join(f"    .{pin}({written[pin]})" for pin in ("Y", "A1", "A2", "B1", "B2"))
            edits.append((cell["span"], f"  {plain} {cell['name']}(\n{body}\n  );\n"))
            print(f"reset bypass: {cell['name'].strip()} of {instance} rebuilt as {plain}")

        # Check that the raw reset reaches only its first stage and one mux
        if len(readers) > 2:
            fail(f"the raw reset {raw} of {instance} reaches {len(readers)} cells")

    for (start, finish), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[finish:]
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"reset bypass: {len(edits)} cells rebuilt, wrote {args.output}")


if __name__ == "__main__":
    main()
