#!/usr/bin/env python3
# ----------------------------------------------------------------------
# equiv_invert_output.py  Deliberate fault: an output buffer inverts
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # The buffer whose Y pin drives the port becomes an inverter of the
    # same threshold voltage. Repair may have sized it into a hold buffer.
    buffer = re.compile(r"^(\s*)(?:BUF|HB)\w*?_ASAP7_75t_(R|L|SL)(\s+[^\s(]+\s*\([^;]*?\.Y\(" + re.escape(args.port) + r"\))", re.M | re.S)
    match = buffer.search(text)
    if not match:
        sys.exit(f"equiv case: no buffer drives {args.port} in {args.netlist}")
    text = text[:match.start()] + f"{match.group(1)}INVx2_ASAP7_75t_{match.group(2)}{match.group(3)}" + text[match.end():]
    print(f"equiv case: the buffer on {args.port} is now an inverter")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
