#!/usr/bin/env python3
"""Carry-out trim of an image netlist."""

# nextpnr-ecp5 puts a feed-out CCU2C behind every carry chain whose last COUT
# is connected, even when nothing reads that net. Yosys leaves the COUT of the
# top cell of each adder connected to an unread wire, so every chain cost one
# extra CCU2C (two LUT sites). Unread COUT bits are set to "x" here, which is
# the netlist Yosys would write for an unconnected output.

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flattened Yosys JSON netlist, rewritten in place")
    parser.add_argument("--top", required=True, help="top module name")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design["modules"].get(args.top)
    if module is None:
        sys.exit(f"error: module {args.top} not in {args.netlist}")
    cells = module["cells"]

    # Collect every bit that some input port or top-level output reads
    read = set()
    for cell in cells.values():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"error: cell of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                read.update(bit for bit in bits if isinstance(bit, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            read.update(bit for bit in port["bits"] if isinstance(bit, int))

    # Disconnect unread carry outputs
    carries = trimmed = 0
    for cell in cells.values():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        cout = cell["connections"].get("COUT")
        if cout is None:
            sys.exit("error: CCU2C without a COUT connection")
        if isinstance(cout[0], int) and cout[0] not in read:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1
    if carries == 0:
        sys.exit(f"error: no CCU2C in {args.netlist}")

    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"[trim] {trimmed} of {carries} CCU2C carry outputs were unread and are now unconnected")


if __name__ == "__main__":
    main()
