#!/usr/bin/env python3
"""Expected length, inversion and clock of each scan chain, for the scan shift testbench."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_netlist import CellModels, Netlist, plain_name  # noqa: E402


def read_chains(path):
    """Chains file lines: index, clock, length, then the flop names (all of them, or the first and last)."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit("%s:%d: expected 'index clock length flops...'" % (path, number))
            chains[int(fields[0])] = (fields[1], int(fields[2]), [plain_name(name) for name in fields[3:]])
    return chains


def path_verdict(described, flops, end, index, netlist):
    """'match' when the netlist's chain is the one described, else the first difference found."""
    clock, length, names = described
    if end != "scan_in[%d]" % index:
        return "open"
    if len(flops) != length:
        return "length"
    if names and names != flops and names != [flops[0], flops[-1]]:
        return "flops"
    clocks = {netlist.clock_port(netlist.pin_net(flop, "CLK")) for flop in flops}
    if clocks != {clock}:
        return "clock"
    return "match"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cells", required=True, help="cell models of the netlist")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    models = CellModels(args.cells)
    try:
        netlist = Netlist(args.netlist, models)
    except KeyError as error:
        sys.exit("%s; regenerate the cell models with the command in the header of %s" % (error.args[0], args.cells))
    chains = read_chains(args.chains)
    scan_outputs = sorted(int(name[9:-1]) for name in netlist.outputs if name.startswith("scan_out["))
    extra = sorted(set(chains) - set(scan_outputs))
    if extra:
        sys.exit("%s describes chains %s, which have no scan output" % (args.chains, extra))

    # Inverting cells on each chain's path in the netlist; every scan flop inverts once more, through QN
    lines = []
    for index in scan_outputs:
        flops, inverters, end = netlist.trace_chain("scan_out[%d]" % index)
        if index not in chains:
            lines.append("%d none 0 0 undescribed" % index)
            print("chain %d: not in %s" % (index, args.chains))
            continue
        clock, length, _ = chains[index]
        verdict = path_verdict(chains[index], flops, end, index, netlist)
        parity = (length + inverters) % 2
        lines.append("%d %s %d %d %s" % (index, clock, length, parity, verdict))
        print("chain %d: %s, %d flops described, %d traced from %s, %d inverting cells besides the flops, path %s"
              % (index, clock, length, len(flops), end, inverters, verdict))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
