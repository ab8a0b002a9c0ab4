#!/usr/bin/env python3
"""Patched copy of the RTL and bench for a change made after release"""

import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def patches_in(folder):
    path = Path(folder)
    if not path.is_dir():
        sys.exit(f"eco-copy: no patch folder {folder}")
    return sorted(path.glob("*.patch"))


def apply(patch, root):
    result = subprocess.run(["patch", "-p1", "--batch", "--fuzz=0", "--no-backup-if-mismatch",
                             "-i", str(patch.resolve())], cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        sys.exit(f"eco-copy: {patch} does not apply")
    print(f"eco-copy: applied {patch}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="copy folder, inside the project")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", action="append", default=[], help="folder of bench patches")
    parser.add_argument("--rtl", action="append", default=[], help="folder of RTL patches")
    parser.add_argument("--patch", action="append", default=[], help="one more patch, applied last")
    args = parser.parse_args()

    root = Path.cwd()
    # Keep paths inside the project relative, so that the sign-off's copies of it resolve
    out = Path(args.out)
    if out.is_absolute() and out.is_relative_to(root):
        out = out.relative_to(root)

    # Build the copy beside the old one, and move over only the files whose content
    # changed, so that make sees the unchanged ones as they were
    final = out
    out = final.with_name(final.name + ".new")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)

    # Apply bench patches, then RTL patches, then extra ones
    applied = []
    for folder in args.bench + args.rtl:
        for patch in patches_in(folder):
            apply(patch, out)
            applied.append(patch)
    for name in args.patch:
        patch = Path(name)
        if not patch.is_file():
            sys.exit(f"eco-copy: no patch {name}")
        apply(patch, out)
        applied.append(patch)

    # Point the design description at the copy
    design = json.load(open(args.design))

    def moved(name):
        if name.startswith("rtl/") or name.startswith("tb/"):
            return str(final / name)
        return name

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    if design.get("model"):
        design["model"] = moved(design["model"])
    with open(out / "design.json", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # List what went in
    with open(out / "patches.txt", "w") as handle:
        for patch in applied:
            digest = hashlib.sha256(patch.read_bytes()).hexdigest()
            handle.write(f"{digest}  {patch}\n")
    # Keep unchanged files of the old copy
    changed = 0
    for source in sorted(item for item in out.rglob("*") if item.is_file()):
        target = final / source.relative_to(out)
        if target.is_file() and target.read_bytes() == source.read_bytes():
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        changed += 1
    if final.exists():
        for target in sorted(item for item in final.rglob("*") if item.is_file()):
            if not (out / target.relative_to(final)).is_file():
                target.unlink()
                changed += 1
    shutil.rmtree(out)
    print(f"eco-copy: {len(applied)} patches, {changed} files written, copy in {final}")


if __name__ == "__main__":
    main()
