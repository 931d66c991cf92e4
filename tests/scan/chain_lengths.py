#!/usr/bin/env python3
# =============================================================================
# chain_lengths.py : expected scan chain lengths from the chain reports
# =============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--partition", required=True, help="partition chain report")
parser.add_argument("--top", help="top chain report; partition chains repeat at 8N")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def read_report(path):
    lengths = {}
    header = False
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            header = True
            continue
        if not header:
            continue
        counts = [int(field) for field in fields[1:3] if field.isdigit()]
        if fields[0].isdigit() and counts:
            lengths[int(fields[0])] = counts[0]
        elif lengths:
            break
    if not lengths:
        sys.exit(f"chain_lengths: no chain rows in {path}")
    return lengths


partition = read_report(args.partition)
if sorted(partition) != list(range(8)):
    sys.exit(f"chain_lengths: partition report lists chains {sorted(partition)}, not 0 to 7")

chains = {}
if args.top:
    for index in range(args.partitions):
        for chain, count in partition.items():
            chains[8 * index + chain] = count
    chains.update(read_report(args.top))
else:
    chains = partition

with open(args.output, "w") as output:
    for chain in sorted(chains):
        output.write(f"{chain} {chains[chain]}\n")
print(f"chain_lengths: {len(chains)} chains, longest {max(chains.values())} flops")
