#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_remove_port.py  Netlist copy with an output port made internal
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", required=True)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    header = re.compile(rf"^(\s*module\s+{re.escape(args.top)}\s*\()([^;]*?)(\)\s*;)", re.M | re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"scan remove port: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in match.group(2).split(",")]
    if args.port not in ports:
        sys.exit(f"scan remove port: {args.top} has no port {args.port}")
    ports.remove(args.port)
    text = text[:match.start(2)] + ",\n    ".join(ports) + text[match.end(2):]

    # The port's nets stay, as wires of the module.
    body_start = match.start()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(args.port)}\s*;", re.M)
    body, count = declaration.subn(rf"\1wire\2{args.port};", body)
    if count != 1:
        sys.exit(f"scan remove port: {count} output declarations of {args.port} in {args.top}")
    text = text[:body_start] + body + text[body_end:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
