#!/usr/bin/env python3
# Sensor view compile check

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = ROOT / "macros"

# Files of the delivered sensor folder. The sources are listed in compile order,
# because some simulators need the package before the model that reads it.
VIEW_FILES = [
    "thermal_droop_sensor.lef",
    "thermal_droop_sensor_slow.lib",
    "thermal_droop_sensor_typical.lib",
    "thermal_droop_sensor_fast.lib",
]
SOURCES = ["sensor_stimulus_pkg.sv", "thermal_droop_sensor.v"]

TOP = "sensor_view_top"
TOP_TEXT = f"""\
module {TOP} (
    input  wire       clk,
    input  wire       enable,
    input  wire [5:0] trim,
    output wire [9:0] temperature,
    output wire [7:0] voltage,
    output wire       strobe
);

    thermal_droop_sensor u_sensor (
        .CLK(clk),
        .EN(enable),
        .TRIM(trim),
        .TEMP(temperature),
        .VOLT(voltage),
        .STROBE(strobe)
    );

endmodule
"""

TIME_LIMIT = 120


def say(message):
    print(f"sensor view: {message}", flush=True)


def verilator_version():
    try:
        result = subprocess.run(["verilator", "--version"], capture_output=True, text=True, timeout=TIME_LIMIT)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    if result.returncode != 0:
        return None, (result.stdout + result.stderr).strip()
    return result.stdout.strip(), ""


def check(folder, work):
    folder = folder.resolve()
    say(f"checking {folder}")
    if not folder.is_dir():
        say(f"FAIL: {folder} is not a folder")
        return False

    # List the expected files
    missing = []
    for name in VIEW_FILES + SOURCES:
        if (folder / name).is_file():
            say(f"present  {name}")
        else:
            say(f"MISSING  {name}")
            missing.append(name)

    # Take the sources that are there, listed ones first
    sources = [folder / name for name in SOURCES if (folder / name).is_file()]
    sources += sorted(path for path in folder.iterdir()
                      if path.suffix in (".v", ".sv") and path.name not in SOURCES)
    if not sources:
        say("FAIL: the folder holds no Verilog source")
        return False

    version, error = verilator_version()
    if version is None:
        say(f"FAIL: Verilator does not run ({error})")
        return False
    say(f"using {version}")

    # Write a top with one sensor instance
    work.mkdir(parents=True, exist_ok=True)
    top = work / f"{TOP}.sv"
    top.write_text(TOP_TEXT)

    # Elaborate in the work folder, so that no module is found beside the caller
    command = ["verilator", "--lint-only", "--top-module", TOP] + [str(path) for path in sources] + [str(top)]
    say(f"compiling {' '.join(path.name for path in sources)} under {TOP}")
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        say(f"FAIL: Verilator did not finish in {TIME_LIMIT} s")
        return False
    except OSError as error:
        say(f"FAIL: Verilator does not run ({error})")
        return False
    output = (result.stdout + result.stderr).strip()
    (work / "verilator.log").write_text(output + "\n")
    for line in output.splitlines():
        print(f"  {line}", flush=True)
    compiled = result.returncode == 0 and "%Error" not in output
    say(f"Verilator exit {result.returncode}, the model {'elaborates' if compiled else 'does not elaborate'} alone")

    if missing or not compiled:
        reasons = []
        if missing:
            reasons.append(f"missing {', '.join(missing)}")
        if not compiled:
            reasons.append("no elaboration")
        say(f"FAIL: {folder}: {', '.join(reasons)}")
        return False
    say(f"PASS: {folder} holds every view, and the model elaborates alone")
    return True


def self_test(work):
    # Build the folder as the copy rules wrote it before the package was shipped
    old = work / "old" / "sensor"
    shutil.rmtree(old.parent, ignore_errors=True)
    old.mkdir(parents=True)
    for name in VIEW_FILES + ["thermal_droop_sensor.v"]:
        shutil.copy(MACROS / name, old / name)
    say("self-test: a folder with the LEF, the Liberty views and the model alone")
    if check(old, work / "old" / "work"):
        say("self-test FAIL: the folder without the package passed")
        return False

    # Build the folder as the copy rules write it now
    full = work / "full" / "sensor"
    shutil.rmtree(full.parent, ignore_errors=True)
    full.mkdir(parents=True)
    for name in VIEW_FILES + SOURCES:
        shutil.copy(MACROS / name, full / name)
    say("self-test: a folder with every view and the package")
    if not check(full, work / "full" / "work"):
        say("self-test FAIL: the complete folder failed")
        return False

    say("self-test PASS: the folder without the package fails and the complete one passes")
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Check that a hand-off sensor folder holds its views and that its model elaborates alone.")
    parser.add_argument("folder", type=Path, nargs="?", help="the views' sensor folder")
    parser.add_argument("--work", type=Path, required=True, help="folder for the generated top and the log")
    parser.add_argument("--self-test", action="store_true",
                        help="expect a failure on a folder without the package and a pass on a complete one")
    args = parser.parse_args()

    if args.self_test:
        return 0 if self_test(args.work) else 1
    if args.folder is None:
        parser.error("give the sensor folder, or --self-test")
    return 0 if check(args.folder, args.work) else 1


if __name__ == "__main__":
    sys.exit(main())
