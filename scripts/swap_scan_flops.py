#!/usr/bin/env python3
"""Flop swap in a scan chain file, for the order check's self-test"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain file to read")
    parser.add_argument("--chain", type=int, required=True, help="chain whose flops are swapped")
    parser.add_argument("--positions", type=int, nargs=2, metavar=("FIRST", "SECOND"),
                        help="flop positions from scan_in, 0 first (default: two in the middle with one flop between)")
    parser.add_argument("--output", help="file to write (default: the chain file itself)")
    arguments = parser.parse_args()

    # Find the chain's flop lines
    with open(arguments.chains) as chain_file:
        lines = chain_file.readlines()
    flop_lines = []
    inside = False
    for number, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "chain":
            inside = len(fields) > 1 and fields[1] == str(arguments.chain)
        elif inside and fields:
            flop_lines.append(number)
    if len(flop_lines) < 3:
        print(f"swap scan flops: chain {arguments.chain} has {len(flop_lines)} flops in {arguments.chains}",
              file=sys.stderr)
        return 1

    # Swap the two lines
    if arguments.positions:
        first, second = arguments.positions
    else:
        # Leave one flop between the two, so that both have the same polarity on a chain
        # of inverting flops, and only the pattern can tell them apart.
        first = len(flop_lines) // 2 - 1
        second = first + 2
    if first == second or not all(0 <= position < len(flop_lines) for position in (first, second)):
        print(f"swap scan flops: positions {first} and {second} are not two flops of chain {arguments.chain} "
              f"({len(flop_lines)} flops)", file=sys.stderr)
        return 1
    a, b = flop_lines[first], flop_lines[second]
    lines[a], lines[b] = lines[b], lines[a]

    output = arguments.output or arguments.chains
    with open(output, "w") as chain_file:
        chain_file.writelines(lines)
    print(f"swap scan flops: chain {arguments.chain}, flops {first} ({lines[b].strip()}) and "
          f"{second} ({lines[a].strip()}) swapped in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
