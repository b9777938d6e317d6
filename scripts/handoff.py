#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff.py  Sign-off gate, manifest and model comparison
# ------------------------------------------------------------------
"""Gate and manifest of the hand-off views, and the model against flat timing."""

import argparse
import bisect
import hashlib
import json
import pathlib
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ==================================================================
# Sign-off gate
# ==================================================================

def read_report(report):
    """The report's data, or the fault that stops its use."""
    path = pathlib.Path(report)
    if not path.is_file():
        return None, f"no sign-off report at {report}"
    try:
        return json.loads(path.read_text()), None
    except ValueError as error:
        return None, f"{report} cannot be read: {error}"


def judged_faults(inputs, judged):
    faults = []
    for name in judged:
        if name not in inputs:
            faults.append(f"{name} is not among the judged inputs")
        elif not pathlib.Path(name).is_file():
            faults.append(f"{name} is missing")
        elif sha256(name) != inputs[name]:
            faults.append(f"{name} differs from the file that was judged")
    return faults


def spef_sum(path):
    """SHA-256 of a SPEF without its date line."""
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE "):
                digest.update(line)
    return digest.hexdigest()


def extraction_faults(folder, corners, judged):
    """Faults of the sign-off run that extracted the views' parasitics."""
    data, fault = read_report(pathlib.Path(folder) / "report.json")
    if fault:
        return [fault]
    faults = []
    status = data.get("checks", {}).get("parasitics", {}).get("status")
    if status != "pass":
        faults.append(f"extraction check is {status}, not pass, in {folder}")
    inputs = data.get("inputs", {})
    faults += judged_faults(inputs, [name for name in judged if name.endswith(".def")])
    for corner in corners:
        if not (pathlib.Path(folder) / "parasitics" / f"{corner}.spef").is_file():
            faults.append(f"no {corner}.spef in {folder}/parasitics")
        if not (pathlib.Path(folder) / "timing" / "func" / corner / "sta.tsv").is_file():
            faults.append(f"no timing of mode func at {corner} in {folder}")
    return faults


def gate(report, judged, extraction=None, corners=()):
    """Faults that bar a hand-off, empty when the report passes."""
    data, fault = read_report(report)
    if fault:
        return [fault]
    faults = []
    verdict = data.get("verdict")
    if verdict != "PASS":
        faults.append(f"verdict is {verdict}, not PASS")
    faults += judged_faults(data.get("inputs", {}), judged)
    if extraction:
        faults += extraction_faults(extraction, corners, judged)
        judged_rc = pathlib.Path(report).parent / "parasitics"
        for corner in corners:
            views = pathlib.Path(extraction) / "parasitics" / f"{corner}.spef"
            signed = judged_rc / f"{corner}.spef"
            if not signed.is_file():
                faults.append(f"no {corner}.spef in {judged_rc}")
            elif views.is_file() and spef_sum(views) != spef_sum(signed):
                faults.append(f"{corner}.spef of the views differs from the extraction that was judged")
    return faults


def extraction(args):
    faults = extraction_faults(args.folder, args.corners, args.judged)
    for fault in faults:
        print(f"handoff: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff: sign-off extraction of {', '.join(args.judged)} at {' '.join(args.corners)} in {args.folder}")
    return 0


def check(args):
    faults = gate(args.report, args.judged, args.extraction, args.corners)
    for fault in faults:
        print(f"handoff: FAIL {fault}")
    if faults:
        return 1
    print(f"handoff: sign-off PASS on {', '.join(args.judged)}")
    return 0


# ==================================================================
# Manifest
# ==================================================================

def manifest(args):
    faults = gate(args.report, args.judged, args.extraction, args.corners)
    if faults:
        for fault in faults:
            print(f"handoff: FAIL {fault}")
        return 1
    report = json.loads(pathlib.Path(args.report).read_text())
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    root = pathlib.Path(args.folder)
    out = root / "MANIFEST"
    skipped = [root / name for name in args.skip]
    files = sorted(path for path in root.rglob("*")
                   if path.is_file() and path != out and not any(folder in path.parents for folder in skipped))
    lines = [
        f"commit   {commit}{' (tree dirty)' if dirty else ' (tree clean)'}",
        f"signoff  SIGNOFF {report['verdict']} {report.get('name', '')} (signoff {report.get('version', '')}, {args.report})",
    ]
    if args.extraction:
        lines.append(f"spef     models and SPEF from the sign-off extraction in {args.extraction}, equal to the judged one")
    lines += [f"judged   {sha256(name)}  {name}" for name in args.judged]
    lines.append("")
    lines += [f"{sha256(path)}  {path.relative_to(root)}" for path in files]
    out.write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files in {out}")
    return 0


# ==================================================================
# Model against flat timing
# ==================================================================

def children(body):
    """Direct child groups of a Liberty group body."""
    result, index = [], 0
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = pattern.search(body, index)
        if not match:
            return result
        depth, end = 1, match.end()
        while depth:
            opening = body.find("{", end)
            closing = body.find("}", end)
            if 0 <= opening < closing:
                depth, end = depth + 1, opening + 1
            else:
                depth, end = depth - 1, closing + 1
        result.append((match.group(1), match.group(2), body[match.end():end - 1]))
        index = end


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Table:
    def __init__(self, template, body):
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.index = [template.get("index_1"), template.get("index_2")]
        own = re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body)
        for number, values in own:
            self.index[int(number) - 1] = [float(value) for value in values.split(",")]
        values = re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)
        self.values = numbers(values)

    def lookup(self, **given):
        """Linear interpolation on each axis; a scalar table has no axis."""
        axes = [(variable, index) for variable, index in zip(self.variables, self.index) if variable and index]
        if not axes:
            return self.values[0]
        if len(axes) == 1:
            return interpolate(axes[0][1], self.values, given[axes[0][0]])
        (first, rows), (second, columns) = axes
        width = len(columns)
        row_values = [interpolate(columns, self.values[row * width:(row + 1) * width], given[second])
                      for row in range(len(rows))]
        return interpolate(rows, row_values, given[first])


def interpolate(index, values, at):
    if len(index) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
    low, high = index[place], index[place + 1]
    return values[place] + (values[place + 1] - values[place]) * (at - low) / (high - low)


def model_figures(path, load):
    """{(port, clock, check): ps} of a timing model, at ideal edges and the given load."""
    text = pathlib.Path(path).read_text()
    library = children(text)[0][2]
    templates = {}
    for head, name, body in children(library):
        if head == "lu_table_template":
            templates[name] = {
                "variable_1": attribute(body, "variable_1"),
                "variable_2": attribute(body, "variable_2"),
                "index_1": [float(v) for v in re.search(r'index_1\s*\("([^"]*)"', body).group(1).split(",")]
                if "index_1" in body else None,
                "index_2": [float(v) for v in re.search(r'index_2\s*\("([^"]*)"', body).group(1).split(",")]
                if "index_2" in body else None,
            }
    cell = next(body for head, name, body in children(library) if head == "cell")
    pins = []
    for head, name, body in children(cell):
        if head == "pin":
            pins.append((name, body))
        elif head == "bus":
            pins += [(pin_name, pin_body) for pin_head, pin_name, pin_body in children(body) if pin_head == "pin"]
    found = {}
    kinds = {"setup_rising": "setup", "hold_rising": "hold"}
    for name, body in pins:
        # An output drives its own pin capacitance as well as the load
        own = float(attribute(body, "capacitance") or 0.0) if attribute(body, "direction") == "output" else 0.0
        ideal = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + own}
        for head, _, arc in children(body):
            if head != "timing":
                continue
            kind = attribute(arc, "timing_type")
            clock = attribute(arc, "related_pin")
            values = []
            for table_head, template, table in children(arc):
                if table_head in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                    values.append(Table(templates.get(template, {}), table).lookup(**ideal))
            if not values:
                continue
            if kind in kinds:
                key, value, better = (name, clock, kinds[kind]), max(values), max
            elif kind == "rising_edge":
                early = attribute(arc, "sdf_cond") is not None
                key = (name, clock, "output_min" if early else "output_max")
                value, better = (min(values), min) if early else (max(values), max)
            else:
                continue
            found[key] = better(found[key], value) if key in found else value
    return found


def flat_figures(path):
    found = {}
    lines = pathlib.Path(path).read_text().splitlines()
    for line in lines[1:]:
        port, clock, kind, value = line.split("\t")
        found[(port, clock, kind)] = float(value)
    return found


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def by_bus(figures):
    """Worst figure of each bus: the latest requirement, the latest and the earliest output."""
    worst = {}
    for (port, clock, kind), value in figures.items():
        key = (bus(port), clock, kind)
        pick = min if kind == "output_min" else max
        worst[key] = pick(worst[key], value) if key in worst else value
    return worst


NAMES = {"setup": "setup", "hold": "hold", "output_max": "clock to output, max", "output_min": "clock to output, min"}
ORDER = ["setup", "hold", "output_max", "output_min"]


def flat_slack(path):
    """{(side, endpoint): ps}, the slack of the worst path at each endpoint."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("side\t"):
        raise ValueError(f"{path} has no header line")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number} has {len(fields)} fields, not 4")
        side, end, _, value = fields
        found[(side, end)] = min(found.get((side, end), float("inf")), float(value))
    return found


def signoff_slack(path):
    """{(side, endpoint): (startpoint, check, ps)} of the sign-off's timing facts, which are in ns."""
    found = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}:{number} is a slack line of {len(fields)} fields, not 7")
            _, side, check, _, value, end, start = fields
            entry = (start, check, float(value) * 1000.0)
            if (side, end) not in found or entry[2] < found[(side, end)][2]:
                found[(side, end)] = entry
    if not found:
        raise ValueError(f"{path} holds no slack")
    return found


def worst_paths(path):
    """{(port, clock, kind): (ps, from, to, cells, [output arcs])} of the worst path of each port figure."""
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("port\tclock\tcheck\tps\t"):
        raise ValueError(f"{path} has no header line")
    found = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8:
            raise ValueError(f"{path}:{number} has {len(fields)} fields, not 8")
        port, clock, kind, value, start, end, cells, arcs = fields
        found[(port, clock, kind)] = (float(value), start, end, int(cells), [] if arcs == "-" else arcs.split(","))
    return found


def compare(args):
    model = by_bus(model_figures(args.model, args.load))
    flat = by_bus(flat_figures(args.flat))
    signoff_ports = flat_figures(args.signoff_flat)
    signoff = by_bus(signoff_ports)

    # Every port figure of the sign-off's timer must come with its worst
    # path, and no such path may cross an arc between two outputs of a
    # cell, which the model writer leaves out.
    paths = worst_paths(args.paths)
    unlisted = sorted(key for key in signoff_ports if key not in paths)
    crossing_arcs = sorted((key, path) for key, path in paths.items() if path[4])
    crossings = {tuple(item.split(":")) for item in args.crossing}
    keys = sorted(set(model) | set(flat) | set(signoff), key=lambda key: (ORDER.index(key[2]), key[1], key[0]))
    header = ["Bus", "Clock", "Figure", "Flat (ps)", "Model (ps)", "Model - flat (ps)",
              "Sign-off (ps)", "Model - sign-off (ps)"]
    rows, over, lost, crossed = [], 0, 0, 0
    for key in keys:
        values = [flat.get(key), model.get(key), signoff.get(key)]
        cells = ["missing" if value is None else f"{value:.1f}" for value in values]
        row = [key[0], key[1], NAMES[key[2]], cells[0], cells[1], "", cells[2], ""]
        if values[0] is None and values[2] is None and (key[0], key[1]) in crossings:
            row[3] = row[6] = "crossing"
            crossed += 1
        elif None in values:
            lost += 1
        else:
            beyond = False
            for column, other in ((5, values[0]), (7, values[2])):
                difference = values[1] - other
                beyond |= abs(difference) > args.limit
                row[column] = f"{difference:+.1f}" + (" *" if abs(difference) > args.limit else "")
            over += beyond
        rows.append(row)

    # The sign-off's timer must reproduce the sign-off's own slack at
    # every endpoint, or its figures do not stand for the sign-off's.
    timer = flat_slack(args.signoff_slack)
    facts = signoff_slack(args.signoff_timing)
    absent = [key for key in facts if key not in timer]
    extra = [key for key in timer if key not in facts]
    differences = sorted(((facts[key][2] - timer[key], key) for key in facts if key in timer),
                         key=lambda item: abs(item[0]))
    worst = differences[-1] if differences else (0.0, ("", ""))
    disagree = sum(abs(difference) > args.agree for difference, _ in differences)

    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(f"{args.corner}: model {pathlib.Path(args.model).name} against flat timing and the sign-off's timer,"
          f" load {args.load} fF, ideal edges")
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"{args.corner}: {len(rows) - over - lost - crossed} within {args.limit} ps, {over} over,"
          f" {lost} not on every side, {crossed} crossings in the model only")
    print(f"{args.corner}: the sign-off's timer against the sign-off at {len(differences)} endpoints,"
          f" worst difference {worst[0]:+.3f} ps ({' '.join(worst[1])}), {disagree} over {args.agree} ps,"
          f" {len(absent)} not timed, {len(extra)} not in the sign-off")
    checks = {kind: sum(1 for key in paths if key[2] == kind) for kind in ORDER}
    print(f"{args.corner}: worst paths read at {len(paths)} port figures"
          f" ({', '.join(f'{count} {NAMES[kind]}' for kind, count in checks.items())}),"
          f" {len(unlisted)} figures without a path, {len(crossing_arcs)} crossing an arc between two outputs of a cell")
    for key in unlisted:
        print(f"{args.corner}: FAIL no worst path listed for {' '.join(key)}")
    for key, (value, start, end, _, arcs) in crossing_arcs:
        print(f"{args.corner}: FAIL {key[0]} {NAMES[key[2]]} ({key[1]}, {value:.1f} ps) from {start} to {end}"
              f" crosses {', '.join(arcs)}")
    failed = over or lost or disagree or absent or extra or unlisted or crossing_arcs
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    gate_command = commands.add_parser("check", help="fail unless the sign-off report passed on these files")
    gate_command.add_argument("--report", required=True)
    gate_command.add_argument("--extraction", help="run folder of the views' extraction, which must equal the judged one")
    gate_command.add_argument("--corners", nargs="+", default=[])
    gate_command.add_argument("judged", nargs="+", help="files the sign-off must have judged")
    gate_command.set_defaults(run=check)

    extraction_command = commands.add_parser("extraction", help="fail unless the views' extraction run is of these files")
    extraction_command.add_argument("--folder", required=True)
    extraction_command.add_argument("--corners", nargs="+", required=True)
    extraction_command.add_argument("judged", nargs="+")
    extraction_command.set_defaults(run=extraction)

    manifest_command = commands.add_parser("manifest", help="write FOLDER/MANIFEST")
    manifest_command.add_argument("--report", required=True)
    manifest_command.add_argument("--extraction")
    manifest_command.add_argument("--corners", nargs="+", default=[])
    manifest_command.add_argument("--folder", required=True)
    manifest_command.add_argument("--skip", action="append", default=[], help="subfolder left out")
    manifest_command.add_argument("judged", nargs="+")
    manifest_command.set_defaults(run=manifest)

    compare_command = commands.add_parser("compare", help="print the model against the flat port figures")
    compare_command.add_argument("--corner", required=True)
    compare_command.add_argument("--model", required=True)
    compare_command.add_argument("--flat", required=True)
    compare_command.add_argument("--signoff-flat", required=True, help="port figures in the sign-off's timer")
    compare_command.add_argument("--signoff-slack", required=True, help="slack at each endpoint in the sign-off's timer")
    compare_command.add_argument("--signoff-timing", required=True, help="the sign-off's timing of the same extraction")
    compare_command.add_argument("--paths", required=True, help="worst path of each port figure in the sign-off's timer")
    compare_command.add_argument("--agree", type=float, default=0.5, help="ps allowed between the two timings of the sign-off")
    compare_command.add_argument("--load", type=float, default=5.0)
    compare_command.add_argument("--limit", type=float, default=5.0)
    compare_command.add_argument("--crossing", action="append", default=[],
                                 help="PORT:CLOCK that the flat timing bounds by set_max_delay only")
    compare_command.set_defaults(run=compare)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
