#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_report.py  Workload power by group and by unit
# ------------------------------------------------------------------
"""Synthesis is flat, so only registers, clock gates, tie cells and
SRAMs keep the name of their unit. Clock buffers by name, and every
unnamed buffer or inverter on the way up from a clock pin, form the
clock tree.
Every other unnamed cell takes the unit of the named cells that its
outputs feed, the nearest first and the most pins winning, and a cell
that feeds none takes the unit of the cells that drive it the same way.
A tie goes to the unit listed first in UNITS."""

import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

UNITS = [
    ("register file", ("u_engine.register_file.",)),
    ("sweep sequencer", ("u_engine.sequencer.",)),
    ("rotation lanes", ("u_engine.lanes[",)),
    ("angle unit", ("u_engine.angle_unit.",)),
    ("Gram unit", ("u_gram_unit.",)),
    ("Gram buffer", ("u_gram_buffer.",)),
    ("tile buffer", ("u_tile_buffer.",)),
    ("feedback unit", ("u_feedback_unit.",)),
    ("report stream", ("u_report_stream.",)),
    ("AHB registers and crossings", ("u_ahb_regs.", "u_config_crossing.", "u_event_crossing.", "u_reset_sync.")),
]
CLOCK_TREE = "clock tree"
OTHER = "other/unattributed"
ROWS = [name for name, _ in UNITS] + [CLOCK_TREE, OTHER]
RANK = {name: index for index, name in enumerate(ROWS)}

FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "pad_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Sum check, mW
TOLERANCE_MW = 1e-3

# Pin directions of the kit's cells and of the SRAMs
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "CI", "D", "E", "SE", "SI", "ENA",
              "SET", "RESET", "CLK", "clk", "addr_in", "ce_in", "wd_in", "we_in"}
CLOCK_PINS = {"CLK", "clk"}

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SEQUENTIAL = re.compile(r"^(ASYNC_)?(S?DFF|SDF|ICG|DHL|DLL)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|cts)")


class ReportError(Exception):
    pass


def is_macro(cell):
    return "_ASAP7_" not in cell


# ==================================================================
# Inputs
# ==================================================================

def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES
               if isinstance(figures.get(name), bool) or not isinstance(figures.get(name), (int, float))]
    if missing:
        raise ReportError(f"{path}: figure {', '.join(missing)} missing or not a number")
    return {name: float(figures[name]) for name in FIGURES}


def read_macro_power(path):
    try:
        power = tomllib.loads(path.read_text())["power"]["macro_mw"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise ReportError(f"{path}: no [power] macro_mw ({error})")
    return {cell: float(value) for cell, value in power.items()}


def read_instances(path):
    """Instance -> (cell, internal, switching, leakage, total), in W."""
    instances = {}
    try:
        stream = path.open()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    with stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ReportError(f"{path}: columns {header}, not {COLUMNS}")
        number = 1
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise ReportError(f"{path} line {number}: {len(fields)} fields, not {len(COLUMNS)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ReportError(f"{path} line {number}: not a number in {fields[2:]}")
            # Internal power can come out slightly negative from the cell tables
            if not all(math.isfinite(value) for value in values) or min(values[1:3]) < 0.0:
                raise ReportError(f"{path} line {number}: power not finite, or negative switching or leakage")
            # The timer sums in single precision
            if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                raise ReportError(f"{path} line {number}: total_w is not the sum of its parts")
            if fields[0] in instances:
                raise ReportError(f"{path} line {number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], *values)
        if number < 2:
            raise ReportError(f"{path}: no instances")
    return instances


# ==================================================================
# Netlist
# ==================================================================

NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
HEADER = re.compile(r"\s*module\s+(" + NAME + r")\s*\(([^;]*)\)\s*;")
STATEMENT = re.compile(
    r"\s*(?:(?P<declare>input|output|inout|wire)\s+(?:\[(?P<msb>\d+):(?P<lsb>\d+)\]\s*)?(?P<net>" + NAME + r")\s*;"
    r"|(?P<cell>[A-Za-z_][\w$]*)\s+(?P<instance>" + NAME + r")\s*\((?P<pins>[^;]*)\)\s*;"
    r"|(?P<end>endmodule)\s*)")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)")
REFERENCE = re.compile(r"(" + NAME + r")\s*(\[\d+\])?")


def plain(name):
    return name.strip().lstrip("\\").strip()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def references(text):
    text = text.strip()
    if not text:
        return []
    parts = text[1:-1].split(",") if text.startswith("{") else [text]
    nets = []
    for part in parts:
        match = REFERENCE.fullmatch(part.strip())
        if match is None:
            raise ValueError(part.strip())
        nets.append(plain(match.group(1)) + (match.group(2) or ""))
    return nets


def read_netlist(path):
    """Cells as instance -> (cell, [(pin, net)]), and the input port bits."""
    try:
        text = path.read_text()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    header = HEADER.match(text)
    if header is None:
        raise ReportError(f"{path}: no module header")
    cells = {}
    inputs = set()
    position = header.end()
    while True:
        match = STATEMENT.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ReportError(f"{path} line {line}: statement not understood (not a flat netlist?)")
        position = match.end()
        if match.group("end"):
            break
        if match.group("declare") == "input":
            inputs.update(bits(plain(match.group("net")), match.group("msb"), match.group("lsb")))
        elif match.group("cell"):
            pins = []
            pin_text = match.group("pins")
            offset = 0
            try:
                while offset < len(pin_text.rstrip()):
                    connection = CONNECTION.match(pin_text, offset)
                    if connection is None:
                        raise ValueError(pin_text[offset:].strip()[:40])
                    offset = connection.end()
                    pins.extend((connection.group(1), net) for net in references(connection.group(2)))
            except ValueError as error:
                line = text.count("\n", 0, match.start()) + 1
                raise ReportError(f"{path} line {line}: connection '{error}' not understood")
            instance = plain(match.group("instance"))
            if instance in cells:
                raise ReportError(f"{path}: instance {instance} declared twice")
            cells[instance] = (match.group("cell"), pins)
    if text[position:].strip():
        raise ReportError(f"{path}: text after endmodule (more than one module?)")
    return cells, inputs


def connect(cells, inputs, path):
    """Driver of each net and its loads as (instance, pin)."""
    drivers = {}
    loads = collections.defaultdict(list)
    for instance, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS:
                if net in drivers or net in inputs:
                    first = drivers.get(net, "an input port")
                    raise ReportError(f"{path}: net {net} has two drivers, {first} and {instance}")
                drivers[net] = instance
            elif pin in INPUT_PINS:
                loads[net].append((instance, pin))
            else:
                raise ReportError(f"{path}: pin {pin} of {cell} has no known direction")
    undriven = sorted(net for net in loads if net not in drivers and net not in inputs)
    if undriven:
        raise ReportError(f"{path}: {len(undriven)} nets with loads and no driver, first {undriven[0]}")
    return drivers, loads


# ==================================================================
# Attribution
# ==================================================================

def named_unit(instance):
    for name, prefixes in UNITS:
        if instance.startswith(prefixes):
            return name
    raise ReportError(f"instance {instance} belongs to no unit")


def clock_tree(cells, drivers):
    """Unnamed cells on clock nets, up from every clock pin."""
    tree = {instance for instance in cells if "." not in instance and CLOCK_NAME.match(instance)}
    queue = [net for cell, pins in cells.values() for pin, net in pins if pin in CLOCK_PINS]
    seen = set(queue)
    while queue:
        driver = drivers.get(queue.pop())
        if driver is None or "." in driver:
            continue
        cell, pins = cells[driver]
        if not (driver in tree or REPEATER.match(cell)):
            continue
        tree.add(driver)
        for pin, net in pins:
            if pin not in OUTPUT_PINS and net not in seen:
                seen.add(net)
                queue.append(net)
    return tree


def spread(labels, open_cells, neighbours):
    """Level by level, an open cell takes the most common unit among its
    labelled neighbours of the levels before. Returns the cells labelled."""
    frontier = set(labels)
    count = 0
    while frontier and open_cells:
        candidates = {other for instance in frontier for other in neighbours(instance, reverse=True)
                      if other in open_cells}
        chosen = {}
        for instance in candidates:
            votes = collections.Counter(labels[other] for other in neighbours(instance, reverse=False)
                                        if labels.get(other) in RANK and labels[other] != CLOCK_TREE)
            if votes:
                chosen[instance] = min(votes, key=lambda unit: (-votes[unit], RANK[unit]))
        labels.update(chosen)
        open_cells.difference_update(chosen)
        frontier = set(chosen)
        count += len(chosen)
    return count


def attribute(cells, drivers, loads):
    labels = {instance: named_unit(instance) for instance, (cell, _) in cells.items()
              if "." in instance and not PHYSICAL.match(cell)}
    tree = clock_tree(cells, drivers)
    for instance in tree:
        labels[instance] = CLOCK_TREE
    open_cells = {instance for instance, (cell, _) in cells.items()
                  if instance not in labels and not PHYSICAL.match(cell)}

    def fanout(instance):
        return [load for pin, net in cells[instance][1] if pin in OUTPUT_PINS
                for load, load_pin in loads.get(net, ()) if load_pin not in CLOCK_PINS]

    def fanin(instance):
        return [drivers[net] for pin, net in cells[instance][1]
                if pin in INPUT_PINS and pin not in CLOCK_PINS and net in drivers]

    methods = collections.Counter(name=len(labels) - len(tree), clock=len(tree))

    # Cone of the capturing cells, then what is left from its drivers
    methods["loads"] = spread(labels, open_cells,
                              lambda instance, reverse: fanin(instance) if reverse else fanout(instance))
    methods["drivers"] = spread(labels, open_cells,
                                lambda instance, reverse: fanout(instance) if reverse else fanin(instance))
    for instance in open_cells:
        labels[instance] = OTHER
    return labels, methods


# ==================================================================
# Report
# ==================================================================

def build(run, limits):
    netlist = run / "layout" / "final.v"
    for path in (run / "report.json", run / "power" / "instances.tsv", netlist, limits):
        if not path.is_file():
            raise ReportError(f"{path} missing")
    figures = read_figures(run / "report.json")
    macro_mw = read_macro_power(limits)
    instances = read_instances(run / "power" / "instances.tsv")
    cells, inputs = read_netlist(netlist)

    for instance, (cell, *_, total) in instances.items():
        if PHYSICAL.match(cell):
            if total != 0.0:
                raise ReportError(f"{cell} {instance} carries {total} W")
        elif instance not in cells:
            raise ReportError(f"instance {instance} of instances.tsv not found in {netlist}")
        elif cells[instance][0] != cell:
            raise ReportError(f"instance {instance} is {cell} in instances.tsv and {cells[instance][0]} in {netlist}")
    for instance, (cell, _) in cells.items():
        if instance not in instances and not PHYSICAL.match(cell):
            raise ReportError(f"instance {instance} of {netlist} has no line in instances.tsv")

    drivers, loads = connect(cells, inputs, netlist)
    labels, methods = attribute(cells, drivers, loads)

    units = {name: collections.Counter() for name in ROWS}
    srams = []
    fixed = collections.Counter()
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        if PHYSICAL.match(cell):
            continue
        row = units[labels[instance]]
        row["cells"] += 1
        if is_macro(cell):
            if cell not in macro_mw:
                raise ReportError(f"macro {cell} ({instance}) has no macro_mw in {limits}")
            fixed[cell] += 1
            row["sram"] += total * 1e3
            srams.append((instance, cell, internal * 1e3, switching * 1e3, leakage * 1e3, macro_mw[cell]))
        elif SEQUENTIAL.match(cell):
            row["registers"] += total * 1e3
        else:
            row["combinational"] += total * 1e3
        row["internal"] += internal * 1e3
        row["switching"] += switching * 1e3
        row["leakage"] += leakage * 1e3
        row["total"] += total * 1e3

    # Sum check
    instance_mw = sum(row["total"] for row in units.values())
    sram_mw = sum(row["sram"] for row in units.values())
    fixed_mw = sum(count * macro_mw[cell] for cell, count in fixed.items())
    checks = [("power_mw", figures["power_mw"], instance_mw + fixed_mw, "instances + fixed macro power"),
              ("macro_power_mw", figures["macro_power_mw"], sram_mw + fixed_mw, "SRAM views + fixed macro power")]
    for figure, reported, summed, what in checks:
        if abs(reported - summed) > TOLERANCE_MW:
            raise ReportError(f"sum check: {figure} {reported:.4f} mW, {what} {summed:.4f} mW, "
                              f"difference {reported - summed:+.4f} mW over {TOLERANCE_MW} mW")
    return figures, units, srams, fixed, macro_mw, checks, methods


def write_text(run, figures, units, srams, fixed, macro_mw, checks, methods):
    total = figures["power_mw"]
    fixed_mw = sum(count * macro_mw[cell] for cell, count in fixed.items())
    rule = "-" * 97

    print(f"Workload power of {run} (mW)")
    print()
    print(f"{'Unit':<30}{'Cells':>7}{'Registers':>11}{'Combinational':>15}{'SRAM views':>12}{'Total':>10}{'Share':>9}")
    print(rule)
    for name in ROWS:
        row = units[name]
        if name == OTHER and not row["cells"]:
            continue
        print(f"{name:<30}{row['cells']:>7}{row['registers']:>11.3f}{row['combinational']:>15.3f}"
              f"{row['sram']:>12.3f}{row['total']:>10.3f}{100 * row['total'] / total:>8.1f}%")
    print(f"{'SRAM fixed power (limits)':<30}{sum(fixed.values()):>7}{'':>38}{fixed_mw:>10.3f}"
          f"{100 * fixed_mw / total:>8.1f}%")
    print(rule)
    cells = sum(row["cells"] for row in units.values())
    print(f"{'Total (power_mw)':<30}{'':>7}{'':>38}{total:>10.3f}{100.0:>8.1f}%")
    print()

    split = " + ".join(f"{count} x {macro_mw[cell]:.1f}"
                       for cell, count in sorted(fixed.items(), key=lambda item: macro_mw[item[0]]))
    groups = [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
              ("combinational", figures["combinational_power_mw"]), ("macro", figures["macro_power_mw"]),
              ("  SRAM views' own power", sum(row["sram"] for row in units.values())),
              (f"  fixed per-macro power ({split})", fixed_mw),
              ("pad", figures["pad_power_mw"]), ("total", total),
              ("  internal", figures["internal_power_mw"]), ("  switching", figures["switching_power_mw"]),
              ("  leakage", figures["leakage_power_mw"])]
    print(f"{'Group (report.json)':<44}{'Power':>10}{'Share':>9}")
    print(rule)
    for name, value in groups:
        print(f"{name:<44}{value:>10.3f}{100 * value / total:>8.1f}%")
    print("Clock gates count as registers of their unit above and as clock in the groups.")
    print()

    print(f"{'SRAM':<30}{'Cell':<18}{'Internal':>10}{'Switching':>11}{'Leakage':>10}{'Fixed':>8}")
    print(rule)
    for instance, cell, internal, switching, leakage, fixed_one in srams:
        print(f"{instance:<30}{cell:<18}{internal:>10.3f}{switching:>11.4f}{leakage:>10.3f}{fixed_one:>8.1f}")
    print()

    other = units[OTHER]
    print(f"power_report: {cells} cells, {methods['name']} named, {methods['clock']} in the clock tree, "
          f"{methods['loads']} by their loads, {methods['drivers']} by their drivers")
    print(f"power_report: {other['cells']} cells, {other['total']:.6f} mW ({100 * other['total'] / total:.4f}%) "
          f"not attributed to a unit")
    for figure, reported, summed, what in checks:
        print(f"power_report: PASS {figure} {reported:.4f} mW = {what} {summed:.4f} mW "
              f"(difference {reported - summed:+.5f} mW)")


def write_csv(path, figures, units, srams, fixed, macro_mw):
    total = figures["power_mw"]
    fixed_mw = sum(count * macro_mw[cell] for cell, count in fixed.items())
    fields = ["section", "name", "cell", "cells", "registers_mw", "combinational_mw", "sram_views_mw", "fixed_mw",
              "total_mw", "share_pct", "internal_mw", "switching_mw", "leakage_mw"]

    def line(section, name, cell="", cells="", registers=None, combinational=None, sram=None, fixed_one=None,
             value=None, internal=None, switching=None, leakage=None):
        numbers = [registers, combinational, sram, fixed_one, value]
        share = None if value is None else 100 * value / total
        return ([section, name, cell, cells] + ["" if number is None else f"{number:.6f}" for number in numbers]
                + ["" if share is None else f"{share:.3f}"]
                + ["" if number is None else f"{number:.6f}" for number in (internal, switching, leakage)])

    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(fields)
        for name in ROWS:
            row = units[name]
            writer.writerow(line("unit", name, "", row["cells"], row["registers"], row["combinational"], row["sram"],
                                 0.0, row["total"], row["internal"], row["switching"], row["leakage"]))
        writer.writerow(line("unit", "SRAM fixed power (limits)", "", sum(fixed.values()), fixed_one=fixed_mw,
                             value=fixed_mw))
        writer.writerow(line("unit", "total", value=total))

        sram_mw = sum(row["sram"] for row in units.values())
        for name, value in [("clock", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
                            ("combinational", figures["combinational_power_mw"]),
                            ("macro", figures["macro_power_mw"]), ("macro SRAM views", sram_mw),
                            ("macro fixed power", fixed_mw), ("pad", figures["pad_power_mw"])]:
            writer.writerow(line("group", name, value=value))
        writer.writerow(line("group", "total", value=total, internal=figures["internal_power_mw"],
                             switching=figures["switching_power_mw"], leakage=figures["leakage_power_mw"]))

        for instance, cell, internal, switching, leakage, fixed_one in srams:
            view = internal + switching + leakage
            writer.writerow(line("sram", instance, cell, 1, sram=view, fixed_one=fixed_one, value=view + fixed_one,
                                 internal=internal, switching=switching, leakage=leakage))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="finished sign-off run folder")
    parser.add_argument("--limits", type=pathlib.Path, required=True, help="locked limits with [power] macro_mw")
    parser.add_argument("--out", type=pathlib.Path, help="CSV to write")
    arguments = parser.parse_args()

    try:
        figures, units, srams, fixed, macro_mw, checks, methods = build(arguments.run, arguments.limits)
    except ReportError as error:
        print(f"power_report: FAIL {error}")
        return 1
    write_text(arguments.run, figures, units, srams, fixed, macro_mw, checks, methods)
    if arguments.out:
        write_csv(arguments.out, figures, units, srams, fixed, macro_mw)
        print(f"power_report: table in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
