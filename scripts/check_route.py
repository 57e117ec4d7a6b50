#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_route.py  Routing gate of a level's final layout
# ----------------------------------------------------------------------
"""Fails on what the final layout of a level must not have, unless
signoff/pending lists the level's item: router violations (the own row
router-LEVEL, apart from sign-off's routing check), negative setup or
hold slack (LEVEL:slack), and always on unconnected supply
pins, unrouted nets, antenna violations, unconstrained ends, constraints
that match nothing, and parasitics that the extraction did not give."""

import argparse
import re
import sys
from pathlib import Path


def figures(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) >= 2:
            try:
                values[parts[0]] = float(parts[1])
            except ValueError:
                pass
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--reports", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--extract-log", help="the final extraction's log; "
                        "default 6_final_extract.log beside the reports folder")
    args = parser.parse_args()

    level = args.level
    reports = Path(args.reports)
    passed = 0
    failed = 0

    def judge(name, faults, pending_item=None):
        nonlocal passed, failed
        listed = pending_item is not None and pending_item in pending
        if not faults:
            print(f"PASS route/{level}/{name}")
            passed += 1
        elif listed:
            print(f"OPEN route/{level}/{name}: {'; '.join(faults)} (listed as {pending_item})")
            passed += 1
        else:
            print(f"FAIL route/{level}/{name}: {'; '.join(faults)}")
            failed += 1

    pending = set()
    for line in Path(args.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

    needed = {
        "summary": reports / "6_final_summary.txt",
        "route": reports / "6_route_summary.txt",
        "checks": reports / "6_final_checks.txt",
        "setup": reports / "6_final_check_setup.txt",
        "log": Path(args.log),
    }
    missing = [str(path) for path in needed.values() if not path.is_file()]
    if missing:
        print(f"FAIL route/{level}: missing {', '.join(missing)}")
        sys.exit(1)

    # The repair stage routes again, so its count is the final one.
    eco = reports / "6_eco_summary.txt"
    if eco.is_file():
        needed["route"] = eco
    route = figures(needed["route"])
    if "router_violations" not in route:
        print(f"FAIL route/{level}: no router_violations in {needed['route']}")
        sys.exit(1)
    count = int(route["router_violations"])
    judge("drc", [f"{count} router violations"] if count else [], f"router-{level}")

    summary = figures(needed["summary"])
    slack_faults = []
    for name in ("setup_wns_SS", "setup_wns_FF", "hold_wns_SS", "hold_wns_FF"):
        if name not in summary:
            print(f"FAIL route/{level}: no {name} in {needed['summary']}")
            sys.exit(1)
        if summary[name] < 0:
            slack_faults.append(f"{name} {summary[name]:+.1f} ps")
    judge("slack", slack_faults, f"{level}:slack")

    check_faults = []
    for line in needed["checks"].read_text().splitlines():
        match = re.match(r"(unconnected supply pins|unrouted nets|antenna violations)\s+(\d+)", line)
        if match and int(match.group(2)) > 0:
            check_faults.append(f"{match.group(2)} {match.group(1)}")
    if len([l for l in needed["checks"].read_text().splitlines() if l.strip()]) < 3:
        check_faults.append(f"{needed['checks']} is incomplete")
    judge("connections", check_faults)

    # An input that the level never reads is an endpoint without a
    # constraint. Those that the sign-off configuration allows as unread
    # inputs, with their reason, are left out; any other name fails.
    allowed = set()
    config = Path(f"signoff/{level}.toml")
    if config.is_file():
        import tomllib
        for entry in tomllib.loads(config.read_text()).get("allow", []):
            if entry.get("what") == "unread_input":
                allowed.update(entry.get("names", []))
    setup_faults = []
    listed = []
    for line in needed["setup"].read_text().splitlines():
        if re.search(r"unconstrained|unclocked|no clock|loop", line, re.I):
            setup_faults.append(line.strip())
        elif line.startswith("  ") and line.strip():
            listed.append(line.strip())
    if setup_faults and listed and all(name in allowed for name in listed) \
            and all("unconstrained endpoint" in fault for fault in setup_faults):
        print(f"note route/{level}/constrained: {len(listed)} unread inputs allowed by signoff/{level}.toml")
        setup_faults = []
    judge("constrained", setup_faults[:5])

    log_faults = [line.strip() for line in needed["log"].read_text().splitlines()
                  if re.search(r"STA-\d+\].*(not found|does nothing|there is no clock)", line)][:5]
    judge("constraints_match", log_faults)

    # The final parasitics come from the extraction, whose log ends its
    # run with a line of its own; the stage falls back to estimates from
    # the global routes only with a line in its log.
    extract_log = Path(args.extract_log) if args.extract_log else reports.parent / "6_final_extract.log"
    parasitics_faults = [line.strip() for line in needed["log"].read_text().splitlines()
                         if "PARASITICS ESTIMATED" in line][:1]
    if not extract_log.is_file():
        parasitics_faults.append(f"no extraction log {extract_log}")
    elif "EXTRACTION DONE" not in extract_log.read_text():
        parasitics_faults.append(f"{extract_log} does not end its run")
    judge("parasitics", parasitics_faults)

    print(f"check_route {level}: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
