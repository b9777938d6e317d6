#!/usr/bin/env python3
# ------------------------------------------------------------------
# listed_misses.py  A check's failed items against the listed misses
# ------------------------------------------------------------------
"""Reads the log of one of the project's checks and passes only when the
items that failed are exactly the misses listed for the configuration.

The check itself runs unchanged and still fails on a listed miss; this
script lets CI go on past a miss that README and the run records list,
and fails when the log ends without the check's summary line, when an
item fails that is not listed, or when a listed miss no longer fails
(the list must then lose that line). A listed line matches a FAIL line
of the log exactly, figures included, so a miss that grows fails too.

The list holds lines of the form

    CONFIG CHECK: FAIL ITEM: TEXT

with comments (#) that give each miss its reason."""

import argparse
import pathlib
import re
import sys


def listed(path, config, check):
    """The FAIL lines listed for one configuration and check."""
    lines = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(\S+) (\w+: FAIL \S.*)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: not a listed miss: {line}")
        if match.group(1) == config and match.group(2).startswith(check + ": "):
            lines.append(match.group(2))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True, help="file of listed misses")
    parser.add_argument("--config", required=True, help="configuration, as named in the list")
    parser.add_argument("--check", required=True, help="prefix of the check's lines, e.g. check_floorplan")
    parser.add_argument("log", help="log of the check")
    args = parser.parse_args()

    tag = "listed_misses"
    try:
        expected = listed(args.list, args.config, args.check)
        text = pathlib.Path(args.log).read_text()
    except (OSError, ValueError) as error:
        print(f"{tag}: FAIL {error}")
        return 1

    summary = re.findall(rf"^{args.check}: (\d+) passed, (\d+) failed$", text, re.M)
    if len(summary) != 1:
        print(f"{tag}: FAIL {args.log} has {len(summary)} summary lines of {args.check}, expected 1")
        return 1
    failed_count = int(summary[0][1])
    failed = re.findall(rf"^({args.check}: FAIL .*)$", text, re.M)

    ok = True
    if failed_count != len(failed):
        print(f"{tag}: FAIL {args.log} counts {failed_count} failed items but shows {len(failed)}")
        ok = False
    for line in failed:
        if line in expected:
            print(f"{tag}: listed miss of {args.config}: {line}")
        else:
            print(f"{tag}: FAIL not listed: {line}")
            ok = False
    for line in expected:
        if line not in failed:
            print(f"{tag}: FAIL listed for {args.config} but not seen: {line}")
            ok = False
    if ok:
        print(f"{tag}: PASS {args.check} of {args.config}: {int(summary[0][0])} passed, "
              f"{len(failed)} failed, each failure a listed miss")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
