#!/usr/bin/env python3
"""Print the testbench's +lengthN arguments from the stitch order that
flow/scan_stitch.tcl writes, and fail unless the chains hold every scan flop
of the netlist exactly once, spare flops aside, which no chain may hold.

usage: chain_lengths.py REPORT NETLIST [PARTITION_REPORT PARTITION_NETLIST]
"""

import re
import sys

CHAINS = 4


def read_report(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as report:
        for line in report:
            chain, kind, name, _domain = line.split()
            chains[int(chain)].append((kind, name))
    return chains


SPARE = re.compile(r"^\\?spare_\d+_flop_\d+$")


def scan_flops(path):
    with open(path) as netlist:
        text = netlist.read()
    return re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)", text, re.MULTILINE)


def own_lengths(report, netlist):
    chains = read_report(report)
    on_chains = [name for chain in chains for kind, name in chain if kind == "flop"]
    # spare flops stay off the chains until a change in metal uses one
    in_netlist = [name for name in scan_flops(netlist) if not SPARE.match(name)]
    spares = len(scan_flops(netlist)) - len(in_netlist)
    if len(on_chains) != len(set(on_chains)):
        sys.exit(f"FAIL {report}: a flop is on the chains twice")
    if any(SPARE.match(name) for name in on_chains):
        sys.exit(f"FAIL {report}: a spare flop is on a chain")
    # the netlist writer escapes names that the report gives as odb holds them
    plain = {name.replace("\\", "") for name in in_netlist}
    if plain != {name.replace("\\", "") for name in on_chains}:
        sys.exit(f"FAIL {report}: the chains hold {len(on_chains)} flops, {netlist} has {len(in_netlist)}")
    print(f"{netlist}: {spares} spare flops left off the chains", file=sys.stderr)
    return chains, [sum(kind == "flop" for kind, _ in chain) for chain in chains]


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit(__doc__)
    chains, lengths = own_lengths(sys.argv[1], sys.argv[2])
    if len(sys.argv) == 5:
        _, partition_lengths = own_lengths(sys.argv[3], sys.argv[4])
        for chain in range(CHAINS):
            visits = sum(kind == "partition" for kind, _ in chains[chain])
            lengths[chain] += visits * partition_lengths[chain]
    print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))


if __name__ == "__main__":
    main()
