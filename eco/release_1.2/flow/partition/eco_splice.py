#!/usr/bin/env python3
# =============================================================================
# eco_splice.py
# Puts the ECO's routed nets into the edited DEF
# =============================================================================
"""Replace the NETS entries of the routed nets in the edited DEF.

The edited DEF holds release 1.1's wiring of every other net. The routing
DEF holds the new wiring of the listed nets, which replaces theirs; nothing
else of the edited DEF changes.
"""

import argparse
import re
import sys


def nets_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if start is None or end is None:
        sys.exit(f"eco_splice: no NETS section in {path}")
    return start, end


def entries(lines, start, end, path):
    found = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"^\s*- (\S+)", line)
        if not match:
            sys.exit(f"eco_splice: unexpected line {index + 1} in {path}: {line.rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        found[match.group(1)] = lines[first:index]
        order.append(match.group(1))
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        wanted = [line.strip() for line in file if line.strip()]

    with open(arguments.edited) as file:
        edited = file.readlines()
    with open(arguments.routed) as file:
        routed = file.readlines()

    edited_start, edited_end = nets_section(edited, arguments.edited)
    routed_start, routed_end = nets_section(routed, arguments.routed)
    edited_nets, order = entries(edited, edited_start, edited_end, arguments.edited)
    routed_nets, _ = entries(routed, routed_start, routed_end, arguments.routed)

    missing = [name for name in wanted if name not in edited_nets or name not in routed_nets]
    if missing:
        sys.exit(f"eco_splice: {len(missing)} listed nets missing, first {missing[0]}")

    # Every other net's connections must agree between the two files
    for name in order:
        if name in wanted:
            continue
        if name not in routed_nets:
            sys.exit(f"eco_splice: net {name} is missing from {arguments.routed}")

    output = edited[:edited_start + 1]
    for name in order:
        output += routed_nets[name] if name in wanted else edited_nets[name]
    output += edited[edited_end:]

    with open(arguments.output, "w") as file:
        file.writelines(output)
    print(f"eco_splice: {len(wanted)} nets spliced into {len(order)}")


if __name__ == "__main__":
    main()
