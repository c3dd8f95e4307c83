#!/usr/bin/env python3
"""Synchronizer input check"""

# The first flop of every synchronizer must sample one flop of another clock,
# because a decode of several bits can glitch and the glitch is captured. A
# function of one bit (a wire or an inverter) cannot glitch and is accepted.

import argparse
import re
import sys

from rtl_graph import RESET_SYNCHRONIZER, SYNCHRONIZER, CheckError, Netlist, cell_scope, load_table, name_clocks

HAND_MADE = re.compile(r"_sync$")
# The PLL lock is a level from a hard block, with no logic in front
UNCLOCKED_SOURCES = {("EHXPLLL", "LOCK")}


def first_stages(netlist):
    """First flop bits of the synchronizer modules and of hand-made *_sync registers"""
    synchronizers = netlist.instances(SYNCHRONIZER)
    stages = []
    for flop in netlist.flops:
        scope = cell_scope(flop.cell)
        source = netlist.flop_at_q.get(flop.d)
        if scope in synchronizers:
            if not (source and cell_scope(source.cell) == scope):
                stages.append(flop)
        elif HAND_MADE.search(flop.register.rsplit(".", 1)[-1]):
            if not (source and source.register == flop.register):
                stages.append(flop)
    return stages


def source_problem(netlist, flop, reset_synchronizers):
    """Say what is wrong with the input of a first stage, or None"""
    leaves = sorted(netlist.fan_in([flop.d], lambda bit: bit in netlist.port_bits))
    names = [netlist.bit_name(bit) for bit in leaves]
    if len(leaves) != 1:
        shown = ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")
        return f"decoded from {len(leaves)} bits: {shown}" if leaves else "driven by a constant"
    bit = leaves[0]
    source = netlist.flop_at_q.get(bit)
    if source:
        if source.clock_name == flop.clock_name and cell_scope(source.cell) not in reset_synchronizers:
            return f"takes {names[0]}, a flop of its own clock {flop.clock_name}"
        return None
    if bit in netlist.port_bits:
        return None
    driver = netlist.driver.get(bit)
    if driver and (netlist.cells[driver]["type"], netlist.driver_pin[bit]) in UNCLOCKED_SOURCES:
        return None
    kind = f"a {netlist.cells[driver]['type']} cell" if driver else "an undriven net"
    return f"takes {names[0]} from {kind}, not from a flop"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="elaborated JSON netlist (proc and flatten, no techmap)")
    parser.add_argument("--table", default="syn/signoff.toml", help="clock table")
    args = parser.parse_args()

    print(f"[syncs] reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
        name_clocks(netlist, load_table(args.table))
        stages = first_stages(netlist)
    except CheckError as error:
        print(f"[syncs] FAIL {error}")
        return 1
    print(f"[syncs] {len(stages)} first synchronizer stages")

    # A reset synchronizer asserts between edges of its own clock, so its
    # output may feed a synchronizer of the same clock
    reset_synchronizers = netlist.instances(RESET_SYNCHRONIZER, required=False)

    # Group the findings by register
    findings = {}
    for flop in stages:
        problem = source_problem(netlist, flop, reset_synchronizers)
        if problem:
            findings.setdefault((flop.register, flop.clock_name), []).append(problem)
    for (name, clock), problems in sorted(findings.items()):
        print(f"[syncs] FAIL {name} ({clock}): {'; '.join(sorted(set(problems)))}")
    if findings:
        print(f"[syncs] FAILED with {len(findings)} synchronizers")
        return 1
    print("[syncs] passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
