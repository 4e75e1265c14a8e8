#!/usr/bin/env python3
# =============================================================================
# scan_capture_fault.py
# Bank output gates held open in a netlist
# =============================================================================

import re
import sys

GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+")
INSTANCE = re.compile(r"(?<![^\s;])(sg13g2_\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(")
GATE_PIN = re.compile(r"\.GATE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"scan_capture_fault: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_capture_fault.py NETLIST OUTPUT")
    netlist, output = sys.argv[1:]
    try:
        with open(netlist) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {netlist}: {error.strerror}")

    # Clock gate cells of the bank output registers
    pieces = []
    tied = []
    start = 0
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip()
        if not GATE_CELL.fullmatch(cell) or "u_output_gate" not in name:
            continue
        end = text.find(";", match.end())
        if end < 0:
            fail(f"instance {name} has no end")
        statement = text[match.start():end]
        statement, count = GATE_PIN.subn(".GATE(1'b1)", statement)
        if count != 1:
            fail(f"instance {name} has {count} GATE connections")
        pieces += [text[start:match.start()], statement]
        start = end
        tied.append(name)
    pieces.append(text[start:])

    if not tied:
        fail(f"no clock gate cell named u_output_gate in {netlist}")

    with open(output, "w") as file:
        file.write("".join(pieces))
    print(f"scan_capture_fault: GATE tied to 1'b1 on {len(tied)} output gates, first {tied[0]}, "
          f"written to {output}")


if __name__ == "__main__":
    main()
