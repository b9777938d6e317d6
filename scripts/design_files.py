#!/usr/bin/env python3
# ------------------------------------------------------------------
# design_files.py  RTL file list of design.json
# ------------------------------------------------------------------
"""Prints the RTL files of design.json, or rewrites them from rtl/*.sv."""

import argparse
import json
import pathlib
import sys

DESIGN = pathlib.Path("design.json")
PACKAGE = "rtl/cbf_pkg.sv"


def rtl_files():
    """cbf_pkg.sv first, then the other packages, then the modules."""
    files = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))
    packages = [name for name in files if name.endswith("_pkg.sv") and name != PACKAGE]
    modules = [name for name in files if not name.endswith("_pkg.sv")]
    first = [PACKAGE] if PACKAGE in files else []
    return first + packages + modules


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--list", action="store_true", help="print the files of design.json")
    action.add_argument("--update", action="store_true", help="take the files from rtl/*.sv")
    action.add_argument("--check", action="store_true", help="fail if design.json and rtl/ differ")
    arguments = parser.parse_args()

    design = json.loads(DESIGN.read_text())
    if arguments.list:
        print(" ".join(design["files"]))
        return 0
    if arguments.update:
        design["files"] = rtl_files()
        DESIGN.write_text(json.dumps(design, indent=2) + "\n")
        return 0
    if design["files"] != rtl_files():
        print("design.json lists other RTL files than rtl/: run make design-files")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
