#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import gzip
import json
import sys
from collections import Counter
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_netlist as gates  # noqa: E402

ROOT = gates.ROOT
BAD_CASE = ROOT / "tests/cases/vt_share/slvt_heavy.def"
FLOP_CASE = ROOT / "tests/cases/vt_share/slvt_flop.def"
LIMIT_PERCENT = 32.0

# Flops, scan flops and clock gates, which stay off SLVT for their leakage
SEQUENTIAL_PREFIXES = ("DFF", "SDF", "ICG", "DHL", "DLL")


class CheckError(Exception):
    pass


class ShareError(CheckError):
    pass


class FlopError(CheckError):
    pass


def say(message):
    print(f"vt: {message}", flush=True)


def read_text(path):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def is_def(path):
    suffixes = [suffix.lower() for suffix in path.suffixes]
    return ".def" in suffixes


# Count instances by cell

def def_cells(path):
    text = read_text(path)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise CheckError(f"{path} has no COMPONENTS section")
    header, _, body = text[start + 1:end].partition(";")
    declared = int(header.split()[1])
    cells = Counter()
    for number, statement in enumerate(body.split(";")):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: can't read component statement {number + 1}: '{statement.strip()[:60]}'")
        cells[words[2]] += 1
    if sum(cells.values()) != declared:
        raise CheckError(f"{path} declares {declared} components but lists {sum(cells.values())}")
    return cells


def verilog_cells(path, top):
    text = read_text(path)
    modules = gates.Parser(gates.tokenize(text, path), path).modules()
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    def count(name, stack):
        if name in stack:
            raise CheckError(f"{path}: module {name} instantiates itself")
        cells = Counter()
        for cell, _, _ in modules[name].instances:
            if cell in modules:
                cells.update(count(cell, stack + [name]))
            else:
                cells[cell] += 1
        return cells

    return count(top, [])


def classify(cells, macros):
    by_vt = Counter()
    physical = Counter()
    macro_count = 0
    unknown = []
    for cell, number in cells.items():
        vt = gates.cell_vt(cell)
        if vt is not None:
            if gates.PHYSICAL_ONLY.match(gates.cell_base(cell)):
                physical[vt] += number
            else:
                by_vt[vt] += number
        elif cell in macros:
            macro_count += number
        else:
            unknown.append(cell)
    if unknown:
        raise CheckError(f"cells that are neither ASAP7 standard cells nor listed macros: {', '.join(sorted(unknown))}")
    return by_vt, physical, macro_count


def check(path, args):
    macros = set(args.macro)
    settings = ROOT / "design.json"
    if settings.is_file():
        macros.update(json.loads(settings.read_text()).get("macros", []))

    if is_def(path):
        say(f"reading {path} as a DEF")
        cells = def_cells(path)
        physical_counted = False
    else:
        say(f"reading {path} as a Verilog netlist")
        cells = verilog_cells(path, args.top)
        physical_counted = True
    by_vt, physical, macro_count = classify(cells, macros)

    say("rule: the share is SLVT cells over all standard cells, macros left out. "
        "Tap, fill and decap cells count as cells only when they appear in a Verilog netlist, "
        "never when read from a DEF.")
    counted = Counter(by_vt)
    if physical_counted:
        counted.update(physical)
    total = sum(counted.values())
    if total == 0:
        raise CheckError(f"{path} holds no standard cell")

    print(f"  {'Vt':<6} {'cells':>8} {'share':>8}")
    for vt in gates.VT_NAMES:
        print(f"  {vt:<6} {counted[vt]:>8} {100.0 * counted[vt] / total:>7.2f}%")
    print(f"  {'total':<6} {total:>8}")
    state = "counted above" if physical_counted else "not counted"
    detail = ", ".join(f"{vt} {physical[vt]}" for vt in gates.VT_NAMES if physical[vt]) or "none"
    print(f"  tap, fill and decap cells: {sum(physical.values())} ({detail}), {state}")
    print(f"  macros: {macro_count}, not counted")

    share = 100.0 * counted["SL"] / total
    slvt_sequential = Counter()
    for cell, number in cells.items():
        if gates.cell_vt(cell) == "SL" and gates.cell_base(cell).startswith(SEQUENTIAL_PREFIXES):
            slvt_sequential[cell] += number
    say(f"SLVT flops and clock gates: {sum(slvt_sequential.values())}")
    for cell, number in sorted(slvt_sequential.items()):
        print(f"  {cell:<28} {number:>6}")
    if share > args.limit:
        raise ShareError(f"SLVT share {share:.2f}% is above the limit of {args.limit:.2f}%")
    if slvt_sequential:
        raise FlopError(f"{sum(slvt_sequential.values())} flops or clock gates are SLVT, where none may be")
    say(f"PASS: SLVT share {share:.2f}%, limit {args.limit:.2f}%, no SLVT flop or clock gate")


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage and check the SLVT share.")
    parser.add_argument("input", type=Path, nargs="?", help="Verilog netlist or DEF, optionally gzipped")
    settings = ROOT / "design.json"
    top = json.loads(settings.read_text()).get("top", "sample_queue") if settings.is_file() else "sample_queue"
    parser.add_argument("--top", default=top)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent")
    parser.add_argument("--macro", action="append", default=[], help="cell name of a macro")
    parser.add_argument("--self-test", action="store_true", help="expect a failure on the bad case of tests/cases")
    args = parser.parse_args()

    if args.self_test:
        failed = 0
        for case, expected in ((BAD_CASE, ShareError), (FLOP_CASE, FlopError)):
            say(f"self-test: {case}")
            try:
                check(case, args)
            except expected as error:
                say(f"self-test PASS: the bad case fails as it should ({error})")
                continue
            except (CheckError, gates.NetlistError, OSError, ValueError) as error:
                say(f"self-test FAIL: the bad case could not be checked or failed otherwise ({error})")
                failed += 1
                continue
            say("self-test FAIL: the bad case passed")
            failed += 1
        return 1 if failed else 0

    if args.input is None:
        parser.error("an input netlist or DEF is needed")
    try:
        check(args.input, args)
    except (CheckError, gates.NetlistError, OSError, ValueError) as error:
        say(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
