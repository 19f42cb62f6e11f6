#!/usr/bin/env python3
# =============================================================================
# copy_source.py : patched copy of the sources for an ECO
# =============================================================================

import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "tb", "sim", "tests", "model", "designs"]


def relocate(value, copy):
    """A project path that the copy holds is given inside the copy."""
    if isinstance(value, str):
        return os.path.join(copy, value) if os.path.exists(os.path.join(copy, value)) else value
    if isinstance(value, list):
        return [relocate(item, copy) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, copy) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser(description="patched copy of the sources for an ECO")
    parser.add_argument("--patch", nargs="*", default=[], help="patches for patch -p1, in order")
    parser.add_argument("--copy", required=True, help="folder of the copy, below the project root")
    parser.add_argument("--designs", required=True, help="folder for the design descriptions of the copy")
    args = parser.parse_args()

    if os.path.isabs(args.copy) or args.copy.startswith(".."):
        sys.exit("copy_source: the copy must lie below the project root, since the paths count from there")
    shutil.rmtree(args.copy, ignore_errors=True)
    os.makedirs(args.copy)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(args.copy, folder), ignore=shutil.ignore_patterns("__pycache__"))

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch",
                                 "-d", args.copy, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or ".rej" in result.stdout:
            sys.exit(f"copy_source: {patch} does not apply:\n{result.stderr}")

    # Every path of a design description points into the copy where the
    # copy holds that file, so that the sign-off reads the changed sources.
    os.makedirs(args.designs, exist_ok=True)
    for name in sorted(os.listdir(os.path.join(args.copy, "designs"))):
        if not name.endswith(".json"):
            continue
        with open(os.path.join(args.copy, "designs", name)) as handle:
            design = json.load(handle)
        for key in ("files", "inc", "bench", "model"):
            if key in design:
                design[key] = relocate(design[key], args.copy)
        with open(os.path.join(args.designs, name), "w") as out:
            json.dump(design, out, indent=2)
            out.write("\n")
    print(f"copy_source: {len(args.patch)} patches applied in {args.copy}")


if __name__ == "__main__":
    main()
