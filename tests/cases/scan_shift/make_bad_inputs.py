#!/usr/bin/env python3
"""Faulty inputs on which the scan shift simulation must fail, made from a good netlist and chains file."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../tb/scan"))
from scan_netlist import CellModels, Netlist  # noqa: E402


def cut_netlist(args):
    """Ties low the scan input of the flop in the middle of one chain, as an open scan connection would."""
    netlist = Netlist(args.netlist, CellModels(args.cells))
    flops, _, end = netlist.trace_chain("scan_out[%d]" % args.chain)
    if end != "scan_in[%d]" % args.chain or len(flops) < 3:
        sys.exit("chain %d of %s is not whole to begin with" % (args.chain, args.netlist))
    victim = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()
    escaped = re.escape("\\" + victim + " ") if re.search(r"[^A-Za-z0-9_]", victim) else re.escape(victim) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M)
    if not match:
        sys.exit("instance %s not found in %s" % (victim, args.netlist))
    end = text.index(";", match.end())
    statement, count = re.subn(r"\.SI\(\s*[^)]*?\s*\)", ".SI(1'b0)", text[match.start():end])
    if count != 1:
        sys.exit("instance %s has %d SI connections" % (victim, count))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + statement + text[end:])
    print("chain %d cut at flop %d of %d (%s): SI tied low" % (args.chain, len(flops) // 2 + 1, len(flops), victim))


def miscount_chains(args):
    """Describes one clk chain a flop longer and the hclk chain a flop shorter than stitched."""
    lines = []
    with open(args.chains) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == str(args.longer):
                fields[2] = str(int(fields[2]) + 1)
            if fields and fields[0] == str(args.shorter):
                fields[2] = str(int(fields[2]) - 1)
            lines.append(" ".join(fields))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("chain %d described one flop longer and chain %d one shorter" % (args.longer, args.shorter))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    cut = commands.add_parser("netlist", help=cut_netlist.__doc__)
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--cells", required=True)
    cut.add_argument("--chain", type=int, default=5)
    cut.add_argument("--output", required=True)

    miscount = commands.add_parser("chains", help=miscount_chains.__doc__)
    miscount.add_argument("--chains", required=True)
    miscount.add_argument("--longer", type=int, default=1)
    miscount.add_argument("--shorter", type=int, default=16)
    miscount.add_argument("--output", required=True)

    args = parser.parse_args()
    if args.command == "netlist":
        cut_netlist(args)
    else:
        miscount_chains(args)


if __name__ == "__main__":
    main()
