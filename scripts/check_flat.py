#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_flat.py  Verdict of the flat timing runs
# ----------------------------------------------------------------------
"""Fails on negative setup or hold slack of any slice pin group, or of
the whole design, in any flat timing report, unless signoff/pending has
a row for it (flat-setup-GROUP or flat-hold-GROUP) whose figure the
slack does not fall below. A row must start its reason with that figure
in ps, the worst slack allowed over every mode and corner, and a row
whose miss no report shows any more fails too, so that it is removed."""

import argparse
import re
import sys
from pathlib import Path

KINDS = ("setup", "hold")
KEY = re.compile(r"flat-(setup|hold)-(\w+)$")
FIGURE = re.compile(r"([+-]?\d+(?:\.\d+)?) ps\b")
HEADER = re.compile(r"# flat timing of \S+, mode (\w+), corner (\w+)")


def read_report(path):
    lines = Path(path).read_text().splitlines()
    match = HEADER.match(lines[0]) if lines else None
    if not match:
        raise ValueError(f"{path} has no header line")
    slacks = {}
    for line in lines[1:]:
        parts = line.split()
        if not parts or parts[0] == "group":
            continue
        if len(parts) < 3:
            raise ValueError(f"{path}: short line '{line}'")
        slacks[parts[0]] = {kind: None if value == "none" else float(value)
                            for kind, value in zip(KINDS, parts[1:3])}
    if "all" not in slacks:
        raise ValueError(f"{path} ends before its line for the whole design")
    return match.group(1), match.group(2), slacks


def read_pending(path):
    rows = {}
    faults = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if not key.startswith("flat-"):
            continue
        match = KEY.match(key)
        figure = FIGURE.match(reason.strip())
        if not match or not figure:
            faults.append(f"row {key} must read flat-setup-GROUP or flat-hold-GROUP "
                          f"and start its reason with a figure in ps")
            continue
        rows[(match.group(1), match.group(2))] = float(figure.group(1))
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    failed = []
    listed, faults = read_pending(args.pending)
    failed += [f"FAIL flat/pending: {fault}" for fault in faults]

    runs = []
    for path in args.reports:
        try:
            runs.append(read_report(path))
        except (OSError, ValueError) as error:
            failed.append(f"FAIL flat: {error}")

    met = 0
    opened = []
    missed = set()
    groups = set()
    for mode, corner, slacks in runs:
        for group, values in slacks.items():
            groups.add(group)
            for kind in KINDS:
                slack = values[kind]
                item = f"flat/{mode}/{corner}/{kind}/{group}"
                if slack is None or slack >= 0:
                    met += 1
                    continue
                missed.add((kind, group))
                figure = listed.get((kind, group))
                if figure is None:
                    failed.append(f"FAIL {item}: {slack:+.1f} ps, not listed in {args.pending}")
                elif slack < figure:
                    failed.append(f"FAIL {item}: {slack:+.1f} ps, worse than its pending "
                                  f"figure of {figure:+.1f} ps")
                else:
                    opened.append(f"OPEN {item}: {slack:+.1f} ps "
                                  f"(listed as flat-{kind}-{group} at {figure:+.1f} ps)")

    # Rows are judged only once every report has been read.
    if len(runs) == len(args.reports):
        for kind, group in sorted(set(listed) - missed):
            reason = "no report has this group" if group not in groups else "met in every run"
            failed.append(f"FAIL flat/{kind}/{group}: {reason}, so its row "
                          f"flat-{kind}-{group} must be removed")

    for line in opened + failed:
        print(line)
    print(f"check_flat: {met} met, {len(opened)} open, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
