#!/usr/bin/env python3
# ------------------------------------------------------------------
# equiv_report.py  Compare points of an eqcheck report
# ------------------------------------------------------------------
"""Compare points of an eqcheck report: proved, undecided or differing."""

import json
import pathlib
import sys


def summary(path):
    """Lines to print and whether the report is a full proof."""
    if not path.is_file():
        return [f"equivalence: FAIL no report at {path}"], False
    try:
        report = json.loads(path.read_text())
        golden = next(design for design in report["designs"] if design["role"] == "golden")
        points = golden["compare_points"]
        comparison = report["comparison"]
        counted = report["counted"]
        verdict, exit_code = report["verdict"], report["exit_code"]
        total = points["collected"]
        compared = comparison["compare_points_compared"]
        undecided = points["open"] + points["agreed_open"]
        differ = comparison["differences_found"]
        left_out = points["broken"] + points["one_sided"] + sum(points["skipped"].values())
        outputs, macro_pins = counted["outputs_compared"], counted["box_pins_compared"]
        registers = points["sequential_inputs"]
        assumes = report.get("assumes", [])
    except (ValueError, KeyError, TypeError, StopIteration) as error:
        return [f"equivalence: FAIL {path} cannot be read ({error!r})"], False

    lines = [f"equivalence: {total} compare points of the reference: {outputs} outputs, "
             f"{macro_pins} macro pins, {registers} register inputs"]
    full = verdict == "EQUIVALENT" and exit_code == 0 and undecided == 0 and left_out == 0 and compared == total
    if verdict == "EQUIVALENT" and exit_code == 0:
        proved = compared - undecided
        lines.append(f"equivalence: {proved} proved, {undecided} undecided, {differ} differ, {left_out} not compared")
    elif exit_code == 2:
        # No answer: nothing in such a report counts as proved
        lines.append(f"equivalence: UNDECIDED, 0 proved, {total} undecided ({report.get('why') or 'no answer'})")
    else:
        lines.append(f"equivalence: {verdict} (exit {exit_code}), {differ} differ, none counted as proved")
    lines += [f"equivalence: assumes {item}" for item in assumes]
    lines.append("equivalence: PASS, full proof" if full else "equivalence: FAIL, not a full proof")
    return lines, full


def main():
    if len(sys.argv) != 2:
        print(f"usage: {sys.argv[0]} REPORT.json")
        return 2
    lines, full = summary(pathlib.Path(sys.argv[1]))
    print("\n".join(lines))
    return 0 if full else 1


if __name__ == "__main__":
    sys.exit(main())
