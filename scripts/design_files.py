#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_files.py  RTL file lists of the design descriptions
# ------------------------------------------------------------------
"""Prints the RTL files or defines of a design description, or rewrites
design.json from rtl/*.sv and the derivatives' descriptions from it."""

import argparse
import json
import pathlib
import sys

DESIGN = pathlib.Path("design.json")
PACKAGE = "rtl/cbf_pkg.sv"

# Derivatives: design.json with these defines in the design and its bench
DERIVED = {
    pathlib.Path("design_k3.json"): {"CBF_SLOTS": 3},
}

# ECO configurations: the RTL and testbench of the copy that make patches
# in the build folder (eco/eco.mk), with the defines of their base
ECO_SOURCE = "build/eco/src/"
ECO_DERIVED = {
    pathlib.Path("design_eco.json"): {},
    pathlib.Path("design_k3_eco.json"): {"CBF_SLOTS": 3},
}


def rtl_files():
    """cbf_pkg.sv first, then the other packages, then the modules."""
    files = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv") and name != PACKAGE]
    modules = [name for name in files if not name.endswith("_pkg.sv")]
    first = [PACKAGE] if PACKAGE in files else []
    return first + packages + modules


def derived(design, path, defines):
    """design.json with the derivative's defines, marked as generated."""
    result = {"_generated": f"by scripts/design_files.py --update from {DESIGN}; do not edit"}
    result.update(json.loads(json.dumps(design)))
    result["defines"] = dict(defines)
    result["bench"]["defines"] = dict(defines)
    return result


def eco_derived(design, path, defines):
    """A derivative whose RTL and testbench come from the patched copy."""
    result = derived(design, path, defines)
    if not defines:
        del result["defines"]
        del result["bench"]["defines"]
    result["files"] = [ECO_SOURCE + name for name in design["files"]]
    result["bench"]["files"] = [ECO_SOURCE + name if name.startswith("tests/tb/") else name
                                for name in design["bench"]["files"]]
    return result


def text(design):
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, default=DESIGN, help="design description to read")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--list", action="store_true", help="print the RTL files")
    action.add_argument("--defines", action="store_true", help="print the design's defines as NAME=VALUE")
    action.add_argument("--update", action="store_true", help="take the files from rtl/*.sv, rewrite derivatives")
    action.add_argument("--check", action="store_true", help="fail if a description and rtl/ differ")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    if arguments.list:
        print(" ".join(design["files"]))
        return 0
    if arguments.defines:
        print(" ".join(f"{name}={value}" for name, value in sorted((design.get("defines") or {}).items())))
        return 0

    base = json.loads(DESIGN.read_text())
    if arguments.update:
        base["files"] = rtl_files()
        DESIGN.write_text(text(base))
        for path, defines in DERIVED.items():
            path.write_text(text(derived(base, path, defines)))
        for path, defines in ECO_DERIVED.items():
            path.write_text(text(eco_derived(base, path, defines)))
        return 0

    failed = 0
    if base["files"] != rtl_files():
        print(f"{DESIGN} lists other RTL files than rtl/: run make design-files")
        failed = 1
    for path, defines in DERIVED.items():
        if not path.exists() or path.read_text() != text(derived(base, path, defines)):
            print(f"{path} differs from {DESIGN} with {defines}: run make design-files")
            failed = 1
    for path, defines in ECO_DERIVED.items():
        if not path.exists() or path.read_text() != text(eco_derived(base, path, defines)):
            print(f"{path} differs from {DESIGN} on the patched copy: run make design-files")
            failed = 1
    return failed


if __name__ == "__main__":
    sys.exit(main())
