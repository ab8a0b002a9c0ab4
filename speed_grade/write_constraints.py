#!/usr/bin/env python3
# Constraints at the speed grade's clocks

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each change is a file, the line's pattern, how often it must match, and the
# new value in ps as a function of the core period. Scan shift stays at 200 MHz,
# so shift.sdc is copied unchanged.
CHANGES = [
    ("flow.sdc", r"(create_clock -name clk_core -period )1000( )", 1, lambda core: core),
    ("flow.sdc", r"(create_clock -name clk_axi -period )2000( )", 1, lambda core: 2 * core),
    # The sensor crossings are bounded by one core period
    ("common.sdc", r"(set_max_delay )1000( -ignore_clock_latency)", 2, lambda core: core),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-ps", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", type=Path, default=ROOT / "constraints")
    args = parser.parse_args()

    texts = {path.name: path.read_text() for path in sorted(args.source.glob("*.sdc"))}
    for name, pattern, count, value in CHANGES:
        if name not in texts:
            sys.exit(f"constraints: {name} is missing in {args.source}")
        new_text, found = re.subn(pattern, lambda match: f"{match.group(1)}{value(args.core_ps)}{match.group(2)}",
                                  texts[name])
        if found != count:
            sys.exit(f"constraints: '{pattern}' matched {found} times in {name}, expected {count}")
        texts[name] = new_text
        print(f"constraints: {name}: {found} x {pattern} set for a core period of {args.core_ps} ps")

    args.out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        (args.out / name).write_text(text)
    print(f"constraints: {len(texts)} files written to {args.out}")


if __name__ == "__main__":
    main()
