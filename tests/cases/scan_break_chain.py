#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_break_chain.py  Deliberate fault: scan chains swapped or cut
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def chain_members(listing, chain):
    members = []
    for line in listing.read_text().splitlines():
        port, _, name = line.strip().partition(" ")
        if port == f"scan_in[{chain}]":
            members.append(name.strip().replace("\\", ""))
    if not members:
        sys.exit(f"scan break: no chain scan_in[{chain}] in {listing}")
    return members


def scan_input(text, instance):
    """Span of the net on the SI pin of an instance."""
    start = re.search(r"\\" + re.escape(instance) + r"\s+\(", text)
    if not start:
        sys.exit(f"scan break: no instance {instance}")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"scan break: {instance} has no SI pin")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap", "cut"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("listing", type=Path)
    parser.add_argument("output", type=Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Swap: the scan inputs of a flop in chain 0 and one in chain 1
    # trade nets. Cut: a flop in chain 3 loses its scan input.
    if args.mode == "swap":
        first = chain_members(args.listing, 0)[500]
        second = chain_members(args.listing, 1)[900]
        first_span = scan_input(text, first)
        second_span = scan_input(text, second)
        first_net = text[slice(*first_span)]
        second_net = text[slice(*second_span)]
        for span, net in sorted([(first_span, second_net), (second_span, first_net)], reverse=True):
            text = text[:span[0]] + net + text[span[1]:]
        print(f"scan break: SI of {first} ({first_net}) and {second} ({second_net}) swapped")
    else:
        victim = chain_members(args.listing, 3)[1000]
        span = scan_input(text, victim)
        print(f"scan break: SI of {victim} ({text[slice(*span)]}) cut")
        text = text[:span[0]] + text[span[1]:]

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
