#!/usr/bin/env python3
"""Carry-chain trim of an ECP5 netlist."""

# nextpnr-ecp5 adds a CCU2C (two LUT sites) at each end of a carry chain in two
# cases that Yosys produces for almost every adder:
#
# - The COUT of the top cell is connected to a wire that nothing reads. The
#   feed-out cell is dropped by setting such a COUT to "x".
# - The CIN of the bottom cell is a constant. The packer then puts a feed-in
#   cell ahead of the chain to generate it. Instead, the first half of the
#   bottom cell is made to generate its own carry-out from A0 and B0 (its
#   propagate LUT is set to zero, which ignores the hardware carry-in), and
#   CIN is disconnected. Its sum bit, when read, moves to a new LUT4.
#
# Both keep the function of the netlist under the CCU2C and LUT4 models of
# Yosys, which is what tests/cases/carry_chains.sv checks.

import argparse
import json
import sys


def bit(value, index):
    return (value >> index) & 1


def init_value(parameter):
    if isinstance(parameter, int):
        return parameter
    if set(parameter) <= {"0", "1"}:
        return int(parameter, 2)
    sys.exit(f"error: cannot read LUT init {parameter!r}")


def const_of(bits):
    if len(bits) == 1 and bits[0] in ("0", "1"):
        return int(bits[0])
    return None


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

    carries = dropped_out = absorbed = moved_sums = kept_in = 0
    new_cells = {}
    for name, cell in cells.items():
        if cell["type"] != "CCU2C":
            continue
        carries += 1
        connections = cell["connections"]
        for port in ("CIN", "COUT", "A0", "B0", "C0", "D0", "S0"):
            if port not in connections:
                sys.exit(f"error: CCU2C {name} has no {port} connection")

        # Drop an unread carry-out
        cout = connections["COUT"]
        if isinstance(cout[0], int) and cout[0] not in read:
            connections["COUT"] = ["x"]
            dropped_out += 1

        # Absorb a constant carry-in
        carry_in = const_of(connections["CIN"])
        if carry_in is None:
            continue
        c0, d0 = const_of(connections["C0"]), const_of(connections["D0"])
        if cell["parameters"].get("INJECT1_0") != "NO" or c0 is None or d0 is None or (c0, d0) == (0, 0):
            kept_in += 1
            continue
        init0 = init_value(cell["parameters"]["INIT0"])
        base = 8 * d0 + 4 * c0
        carry_table = sum_table = 0
        for index in range(4):
            propagate = bit(init0, base + index)
            generate = bit(init0, index)
            carry_table |= (carry_in if propagate else generate) << index
            sum_table |= (propagate ^ carry_in) << index
        new_init = (init0 & ~(0xF << base) & ~0xF) | carry_table
        cell["parameters"]["INIT0"] = format(new_init, "016b")
        connections["CIN"] = ["x"]
        absorbed += 1

        # Rebuild the sum bit outside the chain when it is read
        s0 = connections["S0"]
        if isinstance(s0[0], int) and s0[0] in read:
            new_cells[f"{name}$sum0"] = {
                "hide_name": 1,
                "type": "LUT4",
                "parameters": {"INIT": format(sum_table, "016b")},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": connections["A0"], "B": connections["B0"], "C": ["0"], "D": ["0"],
                                "Z": s0},
            }
            moved_sums += 1
        connections["S0"] = ["x"]

    if carries == 0:
        sys.exit(f"error: no CCU2C in {args.netlist}")
    cells.update(new_cells)

    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"[trim] {carries} CCU2C: {dropped_out} unread carry outputs dropped, {absorbed} constant "
          f"carry inputs absorbed ({moved_sums} sum bits moved to a LUT4), {kept_in} left to the packer")


if __name__ == "__main__":
    main()
