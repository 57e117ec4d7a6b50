#!/usr/bin/env python3
# ----------------------------------------------------------------------
# bump_sources.py  Bump feed points for the top's sign-off
# ----------------------------------------------------------------------
"""Writes the feed points that the top's grid script finds under its
bumps (power_sources.toml) as the [power] part of the sign-off
configuration, or checks that the committed part still equals them."""

import argparse
import sys
import tomllib
from pathlib import Path

BANNER = """\
# ----------------------------------------------------------------------
# {name}  Bump feed points of the top's grid
# ----------------------------------------------------------------------

# Written by 'make bump-sources' from the power grid's own list, and
# compared with it by 'make check-bumps'. Each bump feeds the M9 straps
# of its net that lie whole under its pad, at three points along each.
[power]
"""


def grid_sources(path):
    return tomllib.loads(Path(path).read_text())["sources"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("grid", help="power_sources.toml of the grid stage")
    parser.add_argument("config", help="the committed [power] part")
    args = parser.parse_args()

    try:
        grid = grid_sources(args.grid)
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL bumps: no feed points in {args.grid}: {error}")
        sys.exit(1)

    config = Path(args.config)
    if args.action == "write":
        text = BANNER.format(name=config.name) + Path(args.grid).read_text()
        config.write_text(text)
        print(f"bumps: {config} written, " + ", ".join(
            f"{net} {len(points)} points" for net, points in grid.items()))
        return

    try:
        committed = tomllib.loads(config.read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL bumps: no [power] sources in {config}: {error}")
        sys.exit(1)
    faults = []
    for net in sorted(set(grid) | set(committed)):
        built = [tuple(point) for point in grid.get(net, [])]
        listed = [tuple(point) for point in committed.get(net, [])]
        if built != listed:
            extra = len(set(listed) - set(built))
            missing = len(set(built) - set(listed))
            faults.append(f"{net}: {len(listed)} committed points against {len(built)} "
                          f"from the grid ({missing} missing, {extra} not the grid's)")
    for fault in faults:
        print(f"FAIL bumps/{fault}")
    if faults:
        print(f"check_bumps: {config} differs from {args.grid}; run make bump-sources")
        sys.exit(1)
    print(f"PASS bumps: {config} equals the grid's " + ", ".join(
        f"{net} {len(points)} points" for net, points in grid.items()))


if __name__ == "__main__":
    main()
