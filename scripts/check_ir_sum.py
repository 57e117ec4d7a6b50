#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_ir_sum.py  Static drop of slice and top added per rail
# ----------------------------------------------------------------------

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="the slice's sign-off report.json")
parser.add_argument("--top", required=True, help="the top's sign-off report.json")
parser.add_argument("--total", type=float, required=True, help="limit of the sum, in percent of the supply")
arguments = parser.parse_args()

failed = 0


def fail(text, item=""):
    global failed
    failed += 1
    print(f"FAIL check_ir_sum{item}: {text}")


# Worst drop of each supply net, from the items drop/NET of the ir check
def drops(level, path):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        fail(f"no report of {level} ({path})")
        return None
    except (OSError, ValueError) as error:
        fail(f"report of {level} cannot be read ({path}: {error})")
        return None

    if report.get("top") != level:
        fail(f"{path} is a report of {report.get('top')}, not of {level}")
        return None
    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"the ir check did not run in the report of {level} ({path})")
        return None

    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or value is None:
            fail(f"no drop measured on {net} in the report of {level}: {item.get('text', '')}")
            continue
        found[net] = float(value.group(1))
    if not found:
        fail(f"the ir check of {level} gives no drop on any net ({path})")
        return None
    return found


slice_drops = drops("pe_slice", arguments.slice)
top_drops = drops("pe_top", arguments.top)

if slice_drops is not None and top_drops is not None:
    for net in sorted(slice_drops.keys() | top_drops.keys()):
        if net not in slice_drops or net not in top_drops:
            fail(f"{net} has a drop at one level only", f"/{net}")
            continue
        total = slice_drops[net] + top_drops[net]
        text = (f"{net} slice {slice_drops[net]:.3f}% + top {top_drops[net]:.3f}% = {total:.3f}% "
                f"(at most {arguments.total:g}%)")
        if total > arguments.total:
            fail(text, f"/{net}")
        else:
            print(f"PASS check_ir_sum/{net}: {text}")

print(f"check_ir_sum: {'failed' if failed else 'passed'}")
sys.exit(1 if failed else 0)
