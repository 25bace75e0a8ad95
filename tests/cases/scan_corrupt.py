"""Writes a copy of a stitched netlist with one scan fault, for the scan shift check to catch.

usage: scan_corrupt.py skip|enable STITCHED.v CORRUPTED.v

skip    swaps the SI connections of two neighbouring flops, so that the chain passes over the first
        of them, which then shifts into itself
enable  ties SE of one flop in the middle of a chain low, so that the chain captures functional data
        there while the netlist still traces as a whole chain
"""

import os
import re
import sys

FLOP = re.compile(r"(?P<cell>SDF\w+)\s+(?P<name>\\\S+\s|[A-Za-z_][\w$]*)\s*\((?P<pins>.*?)\)\s*;", re.DOTALL)


def pin(pins, name):
    match = re.search(r"\.%s\(\s*(.*?)\s*\)\s*(?:,|$)" % name, pins, re.DOTALL)
    return match


def net_name(text):
    return text.strip().lstrip("\\").strip()


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("skip", "enable"):
        sys.exit(__doc__.strip())
    fault, source, target = sys.argv[1:]
    if not os.path.isfile(source):
        sys.exit(f"scan_corrupt: {source} does not exist")
    with open(source) as handle:
        text = handle.read()

    flops = []
    for match in FLOP.finditer(text):
        scan_input = pin(match.group("pins"), "SI")
        output = pin(match.group("pins"), "QN")
        if scan_input and output:
            flops.append((match, scan_input, output))
    if not flops:
        sys.exit(f"scan_corrupt: no stitched scan flop in {source}")
    by_output = {net_name(output.group(1)): index for index, (_, _, output) in enumerate(flops)}

    # a flop whose SI comes straight from another flop, picked from the middle of the netlist
    pair = None
    for offset in range(len(flops)):
        index = (len(flops) // 2 + offset) % len(flops)
        feeder = by_output.get(net_name(flops[index][1].group(1)))
        if feeder is not None and feeder != index:
            pair = (feeder, index)
            break
    if pair is None:
        sys.exit("scan_corrupt: no flop takes SI straight from another flop's QN")
    first, second = pair
    first_match, first_input, _ = flops[first]
    second_match, second_input, _ = flops[second]
    first_name = net_name(first_match.group("name"))
    second_name = net_name(second_match.group("name"))

    edits = []
    if fault == "skip":
        # first.SI takes first's own QN, second.SI takes what fed first
        edits.append((first_match.start("pins") + first_input.start(1), first_match.start("pins") + first_input.end(1),
                      second_input.group(1)))
        edits.append((second_match.start("pins") + second_input.start(1), second_match.start("pins") + second_input.end(1),
                      first_input.group(1)))
        print(f"scan_corrupt: SI of {first_name} and {second_name} swapped, {first_name} leaves the chain")
    else:
        enable = pin(first_match.group("pins"), "SE")
        if not enable:
            sys.exit(f"scan_corrupt: {first_name} has no SE connection")
        edits.append((first_match.start("pins") + enable.start(1), first_match.start("pins") + enable.end(1), "1'b0"))
        print(f"scan_corrupt: SE of {first_name} tied low")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
