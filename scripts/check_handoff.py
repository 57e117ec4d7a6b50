#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_handoff.py  Verdict of the hand-off SDC read back
# ----------------------------------------------------------------------
"""Compares each level's hand-off SDC of each mode, read alone in a
fresh session outside the project, with the project's SDC on the same
netlist, parasitics and libraries, one corner a session. Fails where the
file sources anything or calls the sign-off helper, where reading it
says anything or stops, where it leaves an end or a port unconstrained
that the project's does not, and where the worst setup or hold slack
differs by more than the tolerance."""

import argparse
import re
import sys
from pathlib import Path

FORBIDDEN = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff")


def read_session(path):
    result = {"messages": [], "unconstrained": set()}
    if not path.is_file():
        return None
    for line in path.read_text().splitlines():
        word, _, rest = line.partition(" ")
        if word in ("setup", "hold"):
            result[word] = float(rest)
        elif word in ("sdc_message", "sdc_error"):
            result["messages"].append(rest)
        elif word == "unconstrained":
            result["unconstrained"].add(rest)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--results", required=True, help="the sessions' outputs")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    results = Path(args.results)
    passed = 0
    failed = 0

    def judge(item, faults):
        nonlocal passed, failed
        if faults:
            print(f"FAIL handoff/{item}: {'; '.join(faults)}")
            failed += 1
        else:
            passed += 1

    for level in args.levels:
        for mode in args.modes:
            sdc = Path(args.handoff) / level / f"{level}.{mode}.sdc"
            if not sdc.is_file():
                judge(f"{level}/{mode}", [f"no {sdc}"])
                continue
            lines = [f"line {number}: {line.strip()[:80]}"
                     for number, line in enumerate(sdc.read_text().splitlines(), 1)
                     if FORBIDDEN.search(line)]
            judge(f"{level}/{mode}/standalone", lines[:3])

            for corner in args.corners:
                item = f"{level}/{mode}/{corner}"
                name = f"{level}.{mode}.{corner}"
                project = read_session(results / f"{name}.project.txt")
                handoff = read_session(results / f"{name}.handoff.txt")
                faults = []
                for kind, session in (("project", project), ("hand-off", handoff)):
                    if session is None or "setup" not in session or "hold" not in session:
                        faults.append(f"the {kind} session gave no slack")
                if handoff:
                    faults += [f"reading says: {message}" for message in handoff["messages"][:3]]
                if faults:
                    judge(item, faults)
                    continue

                for kind in ("setup", "hold"):
                    gap = handoff[kind] - project[kind]
                    if abs(gap) > args.tolerance:
                        faults.append(f"{kind} {handoff[kind]:+.1f} ps against the project's "
                                      f"{project[kind]:+.1f} ps")
                extra = sorted(handoff["unconstrained"] - project["unconstrained"])
                if extra:
                    faults.append(f"{len(extra)} ends or ports unconstrained that the project's SDC "
                                  f"constrains, {', '.join(extra[:3])}")
                judge(item, faults)
                if not faults:
                    print(f"PASS handoff/{item}: setup {handoff['setup']:+.1f} ps "
                          f"(project {project['setup']:+.1f}), hold {handoff['hold']:+.1f} ps "
                          f"(project {project['hold']:+.1f}), "
                          f"{len(handoff['unconstrained'])} ends or ports unconstrained")

    print(f"check_handoff: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
