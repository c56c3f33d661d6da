#!/usr/bin/env python3
"""Writes a copy of a placed netlist with a broken scan chain, as a bad input
for the scan shift simulation:
scan_fault.py IN.v CHAINS.txt OUT.v cut CHAIN (the middle flop's SI tied low)
scan_fault.py IN.v CHAINS.txt OUT.v swap CHAIN_A CHAIN_B (two middle flops' SI nets swapped)"""

import re
import sys


def middle_flop(chains_path, chain):
    members = []
    for line in open(chains_path):
        fields = line.split()
        if len(fields) == 3 and not line.startswith("#") and int(fields[0]) == chain:
            members.append((int(fields[1]), fields[2].replace("\\", "")))
    if not members:
        sys.exit(f"chain {chain} not found in {chains_path}")
    members.sort()
    return members[len(members) // 2]


def si_span(text, instance):
    header = re.compile(r"^\s*\w+\s+\\?" + re.escape(instance) + r"\s*\(", re.M)
    match = header.search(text)
    if not match:
        sys.exit(f"instance {instance} not found")
    end = text.index(");", match.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, match.end(), end)
    if not pin:
        sys.exit(f"instance {instance} has no SI connection")
    return pin.start(1), pin.end(1)


def main():
    source, chains_path, target, mode = sys.argv[1:5]
    chains = [int(value) for value in sys.argv[5:]]
    text = open(source).read()

    if mode == "cut" and len(chains) == 1:
        position, instance = middle_flop(chains_path, chains[0])
        start, end = si_span(text, instance)
        print(f"chain {chains[0]} cut at position {position} ({instance}): SI {text[start:end]} replaced by 1'b0")
        text = text[:start] + "1'b0" + text[end:]
    elif mode == "swap" and len(chains) == 2:
        spans = []
        for chain in chains:
            position, instance = middle_flop(chains_path, chain)
            span = si_span(text, instance)
            print(f"chain {chain} position {position} ({instance}) takes SI {text[slice(*span)]}")
            spans.append(span)
        first, second = sorted(spans)
        first_net, second_net = text[slice(*first)], text[slice(*second)]
        text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]
        print(f"SI nets {first_net} and {second_net} swapped")
    else:
        sys.exit(__doc__)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
