#!/usr/bin/env python3
# ------------------------------------------------------------------
# wire_growth.py  Routed wire by unit and net, two DEFs compared
# ------------------------------------------------------------------
"""Reads the routed wires of two DEFs (an earlier and a later layout) and
prints, for each, the wire length by unit, by net class and by layer,
and the differences. Synthesis is flat, so a net belongs to the unit of
its driver: a named register or SRAM gives the unit by its name, and an
unnamed cell takes the unit most common among its named neighbours
(nets of more than MAX_FANOUT pins are not followed). Nets driven by a
register are matched across the two layouts by driver name, so that the
nets that grew most can be listed with their placement.

Usage: wire_growth.py BEFORE.def AFTER.def [--lef-dir DIR] [--top N]
       [--window [NAME=]X0,Y0,X1,Y1]...
       [--across [NAME=]X0,X1,Y0,Y1]... [--names NAME_BEFORE,NAME_AFTER]
"""

import argparse
import collections
import glob
import os
import re
import statistics
import sys

MAX_FANOUT = 32
TWO_LEVEL_UNITS = ("u_engine", "u_feedback_unit")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(text):
    print(f"wire_growth: FAIL {text}")
    sys.exit(1)


def output_pins(lef_dir):
    """Master name -> set of output pin names, from every LEF of the kit."""
    outputs = collections.defaultdict(set)
    files = glob.glob(os.path.join(lef_dir, "*.lef"))
    if not files:
        fail(f"no LEF in {lef_dir}")
    for path in files:
        macro = pin = None
        with open(path, errors="replace") as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT") or words[1].startswith("INOUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


def unit_of_name(name):
    """Unit of a named instance, or None for a cell that synthesis named."""
    name = name.replace("\\", "")
    if not name.startswith("u_"):
        return None
    parts = name.split(".")
    if parts[0] in TWO_LEVEL_UNITS and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


class Layout:
    """Instances, nets and routed wire of one DEF."""

    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.master = {}
        self.place = {}
        self.nets = {}      # name -> dict(pins, use, length per layer)
        self.core = (float("inf"), float("inf"))
        self.read(path)
        # places in core coordinates, from the lower left row
        if self.core[0] == float("inf"):
            self.core = (0.0, 0.0)
        self.place = {name: (x - self.core[0], y - self.core[1]) for name, (x, y) in self.place.items()}

    def read(self, path):
        section = None
        net = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "ROW":
                        x, y = int(words[3]) / self.dbu, int(words[4]) / self.dbu
                        self.core = (min(self.core[0], x), min(self.core[1], y))
                    elif words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] == "COMPONENTS":
                        section = "components"
                    elif words[0] == "NETS":
                        section = "nets"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                    section = None
                    continue
                if section == "components":
                    if words[0] == "-":
                        name = words[1].replace("\\", "")
                        self.master[name] = words[2]
                        if "PLACED" in words or "FIXED" in words:
                            at = words.index("(")
                            self.place[name] = (int(words[at + 1]) / self.dbu, int(words[at + 2]) / self.dbu)
                    continue
                # nets
                if words[0] == "-":
                    net = {"pins": [], "use": "SIGNAL", "length": collections.Counter()}
                    self.nets[words[1].replace("\\", "")] = net
                    self.parse_pins(line, net)
                    continue
                if net is None:
                    continue
                if words[0] == "+" and len(words) > 1 and words[1] == "USE":
                    net["use"] = words[2]
                if "+ USE" in line:
                    net["use"] = line.split("+ USE")[1].split()[0]
                if line.lstrip().startswith("("):
                    self.parse_pins(line, net)
                self.parse_wire(words, net)

    @staticmethod
    def parse_pins(line, net):
        for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", line):
            if inst.lstrip("-").isdigit() or inst == "*":
                continue
            net["pins"].append((inst.replace("\\", ""), pin))

    def parse_wire(self, words, net):
        # "+ ROUTED M3 ( x y ) ( x2 * )" or "NEW M2 ( x y ) ( * y2 )"
        if "ROUTED" in words:
            at = words.index("ROUTED")
        elif words[0] == "NEW":
            at = 0
        else:
            return
        layer = words[at + 1]
        if "RECT" in words or "VIRTUAL" in words:
            return
        points = []
        i = at + 2
        while i < len(words):
            if words[i] == "(":
                close = words.index(")", i)
                points.append(words[i + 1:close])
                i = close + 1
            else:
                i += 1
        if len(points) < 2:
            return
        x, y = int(points[0][0]), int(points[0][1])
        length = 0
        for point in points[1:]:
            nx = x if point[0] == "*" else int(point[0])
            ny = y if point[1] == "*" else int(point[1])
            length += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
        net["length"][layer] += length / self.dbu


def label_units(layout, outputs):
    """Unit of every instance: by name, else by its named neighbours."""
    unit = {}
    for name in layout.master:
        named = unit_of_name(name)
        if named:
            unit[name] = named
    neighbours = collections.defaultdict(list)
    for net in layout.nets.values():
        insts = [inst for inst, _ in net["pins"] if inst != "PIN"]
        if len(insts) > MAX_FANOUT or net["use"] in ("CLOCK", "POWER", "GROUND"):
            continue
        for inst in insts:
            neighbours[inst].extend(other for other in insts if other != inst)
    pending = [name for name in layout.master if name not in unit and name in neighbours]
    for _ in range(64):
        found = {}
        for name in pending:
            votes = collections.Counter(unit[other] for other in neighbours[name] if other in unit)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        pending = [name for name in pending if name not in unit]
    # Clock buffers: the unit most common among the cells they clock,
    # from the leaves of each tree up to its root
    clocks = [net for net in layout.nets.values() if net["use"] == "CLOCK"]
    for _ in range(16):
        found = {}
        for net in clocks:
            driver = [inst for inst, pin in net["pins"]
                      if inst != "PIN" and pin in outputs.get(layout.master.get(inst, ""), ())]
            if not driver or driver[0] in unit:
                continue
            votes = collections.Counter(unit[inst] for inst, pin in net["pins"]
                                        if inst != driver[0] and inst in unit)
            if votes:
                found[driver[0]] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
    return unit


def classify(layout, outputs, unit):
    """Per net: driver, unit, class and length."""
    table = {}
    for name, net in layout.nets.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        driver = None
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if pin in outputs.get(layout.master.get(inst, ""), ()):
                driver = (inst, pin)
                break
        if driver is None:
            ports = [pin for inst, pin in net["pins"] if inst == "PIN"]
            driver = ("PIN", ports[0]) if ports else ("?", "?")
        drv_unit = "port" if driver[0] == "PIN" else unit.get(driver[0], "none")
        masters = {layout.master.get(inst, "") for inst, _ in net["pins"]}
        if net["use"] == "CLOCK" or name.startswith("clknet") or driver[0].startswith("clkbuf"):
            kind = "clock"
        elif any(master.startswith("fakeram") for master in masters):
            kind = "SRAM pins"
        elif len(net["pins"]) > MAX_FANOUT:
            kind = f"fanout > {MAX_FANOUT}"
        else:
            kind = "signal"
        points = [layout.place[inst] for inst, _ in net["pins"] if inst in layout.place]
        hpwl = 0.0
        if len(points) > 1:
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            hpwl = max(xs) - min(xs) + max(ys) - min(ys)
        table[name] = {
            "driver": driver, "unit": drv_unit, "kind": kind, "pins": len(net["pins"]),
            "length": net["length"], "wire": sum(net["length"].values()), "hpwl": hpwl,
            "at": layout.place.get(driver[0]),
        }
    return table


def sums(table, key):
    total = collections.defaultdict(lambda: [0, 0.0, 0.0, collections.Counter()])
    for row in table.values():
        entry = total[key(row)]
        entry[0] += 1
        entry[1] += row["wire"]
        entry[2] += row["hpwl"]
        entry[3].update(row["length"])
    return total


def compare(title, before, after, names):
    print(f"\n{title}")
    print(f"{'':34} {'nets':>7} {'nets':>7} {'wire um':>10} {'wire um':>10} {'change':>9} {'share':>6}"
          f"   {'M6 um':>8} {'M6 um':>8} {'pin box':>9}")
    print(f"{'':34} {names[0]:>7.7} {names[1]:>7.7} {names[0]:>10.10} {names[1]:>10.10} {'':>9} {'':>6}"
          f"   {names[0]:>8.8} {names[1]:>8.8} {'change':>9}")
    grand = sum(v[1] for v in after.values()) - sum(v[1] for v in before.values())
    keys = sorted(set(before) | set(after), key=lambda k: -(after.get(k, [0, 0])[1] - before.get(k, [0, 0])[1]))
    empty = [0, 0.0, 0.0, collections.Counter()]
    for key in keys:
        b, a = before.get(key, empty), after.get(key, empty)
        change = a[1] - b[1]
        share = 100 * change / grand if grand else 0
        print(f"{key:34.34} {b[0]:7d} {a[0]:7d} {b[1]:10.0f} {a[1]:10.0f} {change:+9.0f} {share:5.1f}%"
              f"   {b[3]['M6']:8.0f} {a[3]['M6']:8.0f} {a[2] - b[2]:+9.0f}")
    bt, at = sum(v[1] for v in before.values()), sum(v[1] for v in after.values())
    bh, ah = sum(v[2] for v in before.values()), sum(v[2] for v in after.values())
    print(f"{'total':34} {sum(v[0] for v in before.values()):7d} {sum(v[0] for v in after.values()):7d} "
          f"{bt:10.0f} {at:10.0f} {at - bt:+9.0f} ({100 * (at - bt) / bt:+.1f}%)")
    print(f"{'pin-box (HPWL) of the same nets':34} {'':7} {'':7} {bh:10.0f} {ah:10.0f} {ah - bh:+9.0f} "
          f"({100 * (ah - bh) / bh:+.1f}%)")


def inside(point, window):
    return point and window[0] <= point[0] <= window[2] and window[1] <= point[1] <= window[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--window", action="append", default=[],
                        help="[NAME=]x0,y0,x1,y1 in core um: also count the cells placed in it, by unit")
    parser.add_argument("--across", action="append", default=[],
                        help="[NAME=]X0,X1,Y0,Y1 in core um: nets with pins both west of X0 and east of X1, "
                             "all of them between Y0 and Y1 (a macro row), by unit")
    parser.add_argument("--names", default="before,after")
    args = parser.parse_args()
    names = args.names.split(",")
    outputs = output_pins(args.lef_dir)

    layouts, tables, units = [], [], []
    for path in (args.before, args.after):
        if not os.path.exists(path):
            fail(f"{path} not found")
        layout = Layout(path)
        if not layout.nets:
            fail(f"{path} has no nets")
        unit = label_units(layout, outputs)
        table = classify(layout, outputs, unit)
        routed = sum(row["wire"] for row in table.values())
        if routed == 0:
            fail(f"{path} has no routed wire")
        cells = sum(1 for inst, master in layout.master.items()
                    if not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", master) and not inst.startswith("FILLER"))
        unlabelled = sum(1 for inst, master in layout.master.items() if inst not in unit
                         and not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", master))
        print(f"wire_growth: {os.path.basename(path)} ({names[len(layouts)]}): {len(table)} nets, "
              f"{routed:.0f} um routed, {cells} cells (no filler, tap or macro), {unlabelled} without a unit")
        layouts.append(layout)
        tables.append(table)
        units.append(unit)

    # Cells by unit
    print("\nCells by unit (no filler, tap or macro)")
    counts = []
    for layout, unit in zip(layouts, units):
        count = collections.Counter(unit.get(inst, "none") for inst, master in layout.master.items()
                                    if not re.match(r"(FILLER|TAPCELL|DECAP|fakeram)", master)
                                    and not inst.startswith("FILLER"))
        counts.append(count)
    for key in sorted(set(counts[0]) | set(counts[1])):
        print(f"  {key:34.34} {counts[0][key]:7d} {counts[1][key]:7d} {counts[1][key] - counts[0][key]:+6d}")

    compare("Wire by driver unit", sums(tables[0], lambda r: r["unit"]), sums(tables[1], lambda r: r["unit"]), names)
    compare("Wire by net class", sums(tables[0], lambda r: r["kind"]), sums(tables[1], lambda r: r["kind"]), names)
    compare("Wire by driver unit and class",
            sums(tables[0], lambda r: f"{r['unit']} / {r['kind']}"),
            sums(tables[1], lambda r: f"{r['unit']} / {r['kind']}"), names)

    print("\nWire by layer (um)")
    for layer in LAYERS:
        b = sum(row["length"][layer] for row in tables[0].values())
        a = sum(row["length"][layer] for row in tables[1].values())
        if a or b:
            print(f"  {layer:4} {b:10.0f} {a:10.0f} {a - b:+9.0f}")

    # Placement of each unit's registers: median position and spread
    print("\nRegisters by unit: median core x, y (um) and median shift of the same register")
    for key in sorted({unit_of_name(n) for n in layouts[1].place if unit_of_name(n)}):
        rows = []
        for layout in layouts:
            points = [p for n, p in layout.place.items() if unit_of_name(n) == key]
            rows.append(points)
        shared = [n for n in layouts[1].place if unit_of_name(n) == key and n in layouts[0].place]
        shifts = [abs(layouts[1].place[n][0] - layouts[0].place[n][0]) + abs(layouts[1].place[n][1] - layouts[0].place[n][1])
                  for n in shared]
        text = f"  {key:34.34}"
        for points in rows:
            if points:
                text += f"  {statistics.median(p[0] for p in points):6.1f} {statistics.median(p[1] for p in points):6.1f}"
            else:
                text += f"  {'-':>6} {'-':>6}"
        if shifts:
            text += f"  shift {statistics.median(shifts):5.1f} um ({len(shared)} shared)"
        print(text)

    for text in args.window:
        label, _, box = text.rpartition("=")
        window = [float(v) for v in box.split(",")]
        print(f"\nCells placed in {label or 'the window'} {window} (core um), by unit")
        for layout, unit, name in zip(layouts, units, names):
            count = collections.Counter(unit.get(n, "none") for n, p in layout.place.items()
                                        if inside(p, window) and not n.startswith(("FILLER", "TAP"))
                                        and not layout.master[n].startswith(("FILLER", "TAPCELL", "DECAP")))
            print(f"  {name}: " + ", ".join(f"{k} {v}" for k, v in count.most_common(8)))

    for text in args.across:
        label, _, box = text.rpartition("=")
        x0, x1, y0, y1 = [float(v) for v in box.split(",")]
        print(f"\nNets across {label or 'the band'} (pins west of x {x0} and east of x {x1}, y {y0} to {y1} um), by unit")
        rows = []
        for layout, table in zip(layouts, tables):
            count = collections.defaultdict(lambda: [0, 0.0, 0.0])
            for name, row in table.items():
                points = [layout.place[inst] for inst, _ in layout.nets[name]["pins"] if inst in layout.place]
                if not points or any(not y0 <= p[1] <= y1 for p in points):
                    continue
                if min(p[0] for p in points) < x0 and max(p[0] for p in points) > x1:
                    entry = count[row["unit"]]
                    entry[0] += 1
                    entry[1] += row["wire"]
                    entry[2] += row["length"]["M6"]
            rows.append(count)
        for key in sorted(set(rows[0]) | set(rows[1]), key=lambda k: -rows[1].get(k, [0])[0]):
            b, a = rows[0].get(key, [0, 0.0, 0.0]), rows[1].get(key, [0, 0.0, 0.0])
            print(f"  {key:34.34} {b[0]:5d} nets {b[1]:8.0f} um (M6 {b[2]:6.0f})   "
                  f"{a[0]:5d} nets {a[1]:8.0f} um (M6 {a[2]:6.0f})")

    # Register-driven nets matched by driver
    def by_driver(table):
        return {row["driver"]: (name, row) for name, row in table.items()
                if row["driver"][0] != "PIN" and unit_of_name(row["driver"][0])}
    before_d, after_d = by_driver(tables[0]), by_driver(tables[1])
    shared = set(before_d) & set(after_d)
    growth = sorted(shared, key=lambda d: -(after_d[d][1]["wire"] - before_d[d][1]["wire"]))
    total = sum(after_d[d][1]["wire"] - before_d[d][1]["wire"] for d in shared)
    print(f"\nNets driven by a named register or SRAM: {len(shared)} matched, "
          f"wire change {total:+.0f} um; the {args.top} that grew most")
    for d in growth[:args.top]:
        b, a = before_d[d][1], after_d[d][1]
        print(f"  {d[0] + '/' + d[1]:70.70} {b['pins']:3d} pins {b['wire']:7.1f} -> {a['wire']:7.1f} um"
              f" (M6 {b['length']['M6']:5.1f} -> {a['length']['M6']:5.1f})")
    print("wire_growth: done")


if __name__ == "__main__":
    main()
