#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_excerpt.py  Excerpt of a routed run's log for the run records
# ------------------------------------------------------------------
"""Writes the excerpt of a routed run that runs/ keeps: the ECO stage's
lines, the sign-off checks with their figures and verdict, the own
checks and the proof of the final netlist, in the order of the log.

A routed run's excerpt must carry the register file's worst read slack,
worst write slack and share of cell area, which the own check prints
(scripts/register_file.tcl). The script fails, and writes nothing, when
one of these lines, the own checks' summary or, for a sign-off run, the
sign-off verdict is missing from the log, so that no excerpt lacks them.

    run_excerpt.py LOG --title TEXT [--checks-only] [--out FILE]

--checks-only takes a log of the own checks alone (make checks), with
no sign-off run in it."""

import argparse
import pathlib
import re
import sys

# Lines kept, by their start
SIGNOFF_LINES = r"(PASS|FAIL|N/A|OPEN|PENDING|WAIVED|ERROR) +[a-z_]+ +|figures: |SIGNOFF "
OWN_LINES = r"(eco|scan|clock_tree|register_file|utilization|vt_share|spare_report|sram_clock|checks|equivalence): "

# Lines that must be there, with what they stand for
REGISTER_FILE = [
    (r"register_file: worst read slack [-+0-9.]+ ps", "register file worst read slack"),
    (r"register_file: worst write slack [-+0-9.]+ ps$", "register file worst write slack"),
    (r"register_file: \d+ cells named .* [0-9.]+% of [0-9.]+ um2 cell area$", "register file share of cell area"),
    (r"register_file: with the logic that drives only them, .* [0-9.]+% of the cell area$",
     "register file share with its port logic"),
    (r"register_file: pass$", "register file check verdict"),
]
CHECKS = [(r"checks: \d+ passed, \d+ failed$", "own checks summary")]
SIGNOFF = [(r"SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)", "sign-off verdict")]


def excerpt(lines, checks_only):
    """The kept lines and the required ones that are missing."""
    pattern = re.compile(f"^({OWN_LINES})" if checks_only else f"^({SIGNOFF_LINES}|{OWN_LINES})")
    kept = [line for line in lines if pattern.match(line)]
    required = REGISTER_FILE + CHECKS + ([] if checks_only else SIGNOFF)
    missing = [what for regex, what in required if not any(re.match(regex, line) for line in kept)]
    return kept, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=pathlib.Path)
    parser.add_argument("--title", required=True, help="first line, after '# '")
    parser.add_argument("--checks-only", action="store_true")
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"run_excerpt: FAIL no log {args.log}")
        return 1
    lines = args.log.read_text(errors="replace").splitlines()
    kept, missing = excerpt(lines, args.checks_only)
    if missing:
        for what in missing:
            print(f"run_excerpt: FAIL no {what} in {args.log}")
        return 1
    text = "\n".join([f"# {args.title}"] + kept) + "\n"
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    print(f"run_excerpt: PASS {len(kept)} lines of {args.log}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
