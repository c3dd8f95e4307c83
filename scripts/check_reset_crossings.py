#!/usr/bin/env python3
"""Reset crossing check"""

# A reset that a flop takes from another clock domain clears it between two
# edges of its own clock. Every flop of its own clock that reads it must then
# be cleared by the same reset, or it can sample the change. Synchronizers are
# built for such inputs and are left out, and a reader of a third clock is a
# clock crossing, which the synchronizer rules cover.

import argparse
import re
import sys
from collections import defaultdict

from rtl_graph import (ASYNC_PINS, RESET_SYNCHRONIZER, SYNCHRONIZER, CheckError, Netlist, cell_scope, load_table,
                       name_clocks)


class Resets:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.root_of_bit = {}
        self.domain = {}
        self.cache = {}
        self.errors = []

        # Find the roots of the reset table
        for entry in table.get("reset", []):
            match = re.fullmatch(r"(.+?)(?:\[(\d+)\])?", entry["net"])
            bits = netlist.nets.get(match[1])
            if bits is None:
                raise CheckError(f"reset root {entry['net']} is no net of the netlist")
            if match[2] is None and len(bits) != 1:
                raise CheckError(f"reset root {entry['net']} has {len(bits)} bits, name one")
            bit = bits[int(match[2] or 0)]
            flop = netlist.flop_at_q.get(bit)
            if flop and flop.clock_name != entry["clock"]:
                raise CheckError(f"reset root {entry['net']} is clocked by {flop.clock_name}, "
                                 f"the table says {entry['clock']}")
            if not flop and bit not in netlist.port_bits:
                raise CheckError(f"reset root {entry['net']} is neither a flop nor a port")
            self.root_of_bit[bit] = entry["net"]
            self.domain[entry["net"]] = entry["clock"]
        if not self.root_of_bit:
            raise CheckError("the table lists no reset root")

        # Reset synchronizers pass an asynchronous assertion straight through
        synchronizers = netlist.instances(RESET_SYNCHRONIZER)
        self.passing = {flop.q: flop for flop in netlist.flops if cell_scope(flop.cell) in synchronizers}

    def roots(self, async_bits):
        """Reset roots that assert these asynchronous pins"""
        key = tuple(sorted(async_bits))
        if key in self.cache:
            return self.cache[key]
        self.cache[key] = frozenset()
        found = set()
        for bit in self.netlist.fan_in(async_bits, lambda b: b in self.root_of_bit or b in self.passing):
            flop = self.netlist.flop_at_q.get(bit)
            if bit in self.root_of_bit:
                found.add(self.root_of_bit[bit])
            elif bit in self.passing:
                found |= self.roots(self.passing[bit].async_bits)
            elif flop:
                # Take any other flop as a reset of its own clock
                self.domain[flop.register] = flop.clock_name
                found.add(flop.register)
            else:
                self.errors.append(f"an asynchronous reset comes from {self.netlist.bit_name(bit)}, "
                                   "which is neither a flop nor a reset root of the table")
        self.cache[key] = frozenset(found)
        return self.cache[key]


def flop_reads(netlist, reads):
    """Flop bits that sample the reads at their clock edge"""
    for cell_name, pin, bit in reads:
        if netlist.kind(cell_name) != "flop" or pin in ASYNC_PINS:
            continue
        connections = netlist.cells[cell_name]["connections"]
        indices = range(len(connections["Q"]))
        if pin == "D":
            indices = [index for index, data in enumerate(connections["D"]) if data == bit]
        for index in indices:
            yield netlist.flop_at_q[connections["Q"][index]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="elaborated JSON netlist (proc and flatten, no techmap)")
    parser.add_argument("--table", default="syn/signoff.toml", help="clock and reset root table")
    args = parser.parse_args()

    print(f"[resets] reading {args.netlist}", flush=True)
    try:
        netlist = Netlist(args.netlist)
        table = load_table(args.table)
        name_clocks(netlist, table)
        resets = Resets(netlist, table)
        power_on = {entry["net"] for entry in table["reset"] if entry.get("power_on")}
        print(f"[resets] {len(netlist.flops)} flop bits, {len(resets.root_of_bit)} reset roots")

        # Leave out the reset synchronizers that make the roots
        root_cells = {netlist.flop_at_q[bit].cell for bit in resets.root_of_bit if bit in netlist.flop_at_q}
        synchronizers = netlist.instances(SYNCHRONIZER)

        # Find flops cleared by a reset of another domain
        findings = defaultdict(lambda: (set(), set()))
        foreign_count = 0
        for flop in netlist.flops:
            if flop.cell in root_cells:
                continue
            foreign = [root for root in resets.roots(flop.async_bits)
                       if resets.domain[root] != flop.clock_name and root not in power_on]
            if not foreign:
                continue
            foreign_count += 1

            # Collect readers of the same clock that such a reset leaves alone
            for reader in flop_reads(netlist, netlist.fan_out([flop.q])):
                if reader.clock_name != flop.clock_name or cell_scope(reader.cell) in synchronizers:
                    continue
                cleared = resets.roots(reader.async_bits)
                missing = [root for root in foreign if root not in cleared]
                if missing:
                    roots, readers = findings[(flop.register, flop.clock_name)]
                    roots.update(f"{root} ({resets.domain[root]})" for root in missing)
                    readers.add(reader.register)
    except CheckError as error:
        print(f"[resets] FAIL {error}")
        return 1

    for message in sorted(set(resets.errors)):
        print(f"[resets] FAIL {message}")
    print(f"[resets] {foreign_count} flop bits are cleared by a reset of another domain")
    for (name, clock), (roots, readers) in sorted(findings.items()):
        shown = ", ".join(sorted(readers)[:4]) + (f" and {len(readers) - 4} more" if len(readers) > 4 else "")
        print(f"[resets] FAIL {name} ({clock}) is cleared by {', '.join(sorted(roots))}, "
              f"and {len(readers)} {clock} registers that this leaves running read it: {shown}")
    if findings or resets.errors:
        print(f"[resets] FAILED with {len(findings)} registers cleared across domains "
              f"and {len(set(resets.errors))} errors")
        return 1
    print("[resets] passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
