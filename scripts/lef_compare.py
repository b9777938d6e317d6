#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_compare.py  Abstract LEF against a released one
# ------------------------------------------------------------------
"""Compares the outline and the pins of one macro in two abstract LEFs.
The obstructions may differ."""

import argparse
import collections
import decimal
import re
import sys

NUMBER = r"(-?\d+(?:\.\d*)?|-?\.\d+)"
RECT = re.compile(rf"^RECT\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s*;$")
SIZE = re.compile(rf"^SIZE\s+{NUMBER}\s+BY\s+{NUMBER}\s*;$")


class LefError(Exception):
    pass


def rectangle(values):
    """Lower left and upper right corners, as exact decimals."""
    left, bottom, right, top = (decimal.Decimal(value) for value in values)
    return (min(left, right), min(bottom, top), max(left, right), max(bottom, top))


def read_macro(path, macro):
    """CLASS, SIZE and pins of one macro; each pin holds its DIRECTION,
    USE and a multiset of ports, each a sorted tuple of (layer, rect)."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    found = {"class": None, "size": None, "pins": {}}
    seen = False
    inside = False
    pin = None
    port = None
    layer = None
    obstruction = False
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        where = f"{path}:{number}"

        # Macro bounds
        if not inside:
            if words == ["MACRO", macro]:
                seen = inside = True
            continue
        if pin is None and not obstruction and words == ["END", macro]:
            inside = False
            break

        # Obstructions, skipped
        if obstruction:
            if words == ["END"]:
                obstruction = False
            continue
        if pin is None and words == ["OBS"]:
            obstruction = True
            continue

        # Macro statements outside pins
        if pin is None:
            if words[0] == "PIN":
                if len(words) != 2:
                    raise LefError(f"{where}: cannot parse '{line}'")
                if words[1] in found["pins"]:
                    raise LefError(f"{where}: pin {words[1]} defined twice")
                pin = {"name": words[1], "direction": None, "use": None, "ports": []}
                found["pins"][words[1]] = pin
            elif words[0] == "CLASS":
                found["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                match = SIZE.match(line)
                if match is None:
                    raise LefError(f"{where}: cannot parse '{line}'")
                found["size"] = tuple(decimal.Decimal(value) for value in match.groups())
            continue

        # Shapes of a port
        if port is not None:
            if words == ["END"]:
                pin["ports"].append(tuple(sorted(port)))
                port = None
                layer = None
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif words[0] == "RECT" and RECT.match(line) and layer is not None:
                port.append((layer, rectangle(RECT.match(line).groups())))
            else:
                raise LefError(f"{where}: cannot parse '{line}' in a port of pin {pin['name']}")
            continue

        # Statements of a pin
        if words == ["END", pin["name"]]:
            if not pin["ports"]:
                raise LefError(f"{where}: pin {pin['name']} has no port")
            pin = None
        elif words == ["PORT"]:
            port = []
        elif words[0] in ("DIRECTION", "USE") and len(words) >= 3 and words[-1] == ";":
            pin[words[0].lower()] = " ".join(words[1:-1])
        else:
            raise LefError(f"{where}: cannot parse '{line}' in pin {pin['name']}")

    if not seen:
        raise LefError(f"{path}: no macro {macro}")
    if inside:
        raise LefError(f"{path}: macro {macro} has no END {macro}")
    for key in ("class", "size"):
        if found[key] is None:
            raise LefError(f"{path}: macro {macro} has no {key.upper()}")
    if not found["pins"]:
        raise LefError(f"{path}: macro {macro} has no pins")
    return found


def shape_text(shape):
    layer, corners = shape
    return f"{layer} RECT {' '.join(str(value) for value in corners)}"


def compare(new, reference):
    """Differences of the new macro from the reference one, as text."""
    differences = []
    if new["class"] != reference["class"]:
        differences.append(f"CLASS {new['class']}, reference {reference['class']}")
    if new["size"] != reference["size"]:
        differences.append(f"SIZE {' BY '.join(map(str, new['size']))}, "
                           f"reference {' BY '.join(map(str, reference['size']))}")

    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} missing")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} not in the reference")

    for name in sorted(set(new["pins"]) & set(reference["pins"])):
        pin, old = new["pins"][name], reference["pins"][name]
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                differences.append(f"pin {name}: {key.upper()} {pin[key]}, reference {old[key]}")

        shapes = collections.Counter(shape for port in pin["ports"] for shape in port)
        old_shapes = collections.Counter(shape for port in old["ports"] for shape in port)
        for shape in sorted((old_shapes - shapes).elements()):
            differences.append(f"pin {name}: {shape_text(shape)} missing")
        for shape in sorted((shapes - old_shapes).elements()):
            differences.append(f"pin {name}: {shape_text(shape)} not in the reference")

        # Equal shapes may still be split into other ports
        if shapes == old_shapes and collections.Counter(pin["ports"]) != collections.Counter(old["ports"]):
            differences.append(f"pin {name}: shapes grouped into {len(pin['ports'])} ports, "
                               f"reference {len(old['ports'])}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("new", help="LEF under check")
    parser.add_argument("reference", help="released LEF")
    parser.add_argument("--macro", default="cbf_top")
    arguments = parser.parse_args()

    try:
        new = read_macro(arguments.new, arguments.macro)
        reference = read_macro(arguments.reference, arguments.macro)
    except LefError as error:
        print(f"lef_compare: FAIL {error}")
        return 1

    differences = compare(new, reference)
    for difference in differences:
        print(f"lef_compare: FAIL {difference}")
    if differences:
        count = len(differences)
        print(f"lef_compare: {arguments.new} differs from {arguments.reference} for macro {arguments.macro} "
              f"({count} difference{'' if count == 1 else 's'})")
        return 1
    print(f"lef_compare: PASS {arguments.new} matches {arguments.reference} for macro {arguments.macro} "
          f"({len(reference['pins'])} pins, SIZE {' BY '.join(map(str, reference['size']))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
