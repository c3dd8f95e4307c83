#!/usr/bin/env python3
"""Equivalence proof of the carry trim"""

# Every cell other than LUT4 and CCU2C is cut out of both netlists. Its outputs
# become free inputs and its inputs become points to prove, each named after
# the cell and pin, so the two netlists are matched by name and the proof is
# combinational. Every net that a LUT4 or CCU2C drives in both netlists is a
# point to prove as well, matched by its net name.
#
# A point whose driving cells match in type, parameters and inputs on both
# sides is equal by structure. Inputs count as matching when they are the same
# free input or an already matched point. The remaining points, and only the
# cells between them, go to Yosys with its LUT4 and CCU2C models
# (equiv_make, equiv_simple, equiv_status). A point that Yosys proves is taken
# as matched further on, as equiv_simple does with its own $equiv cells.
#
# A constant x read by a cell becomes a free input of its own, because the SAT
# model of Yosys takes x as 0 and would hide an absorbed carry input that is
# still used.

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time

COMBINATIONAL = ("LUT4", "CCU2C")
TIMEOUT = 1200


def load(path, top):
    print(f"[proof] reading {path}", flush=True)
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"].get(top)
    if module is None:
        sys.exit(f"error: module {top} not in {path}")
    return module


def compare_cut_cells(gold, gate):
    def boundary(module):
        return {name: cell for name, cell in module["cells"].items() if cell["type"] not in COMBINATIONAL}

    gold_cells, gate_cells = boundary(gold), boundary(gate)
    problems = [f"{name} only in the untrimmed netlist" for name in sorted(gold_cells.keys() - gate_cells.keys())]
    problems += [f"{name} only in the trimmed netlist" for name in sorted(gate_cells.keys() - gold_cells.keys())]
    for name in sorted(gold_cells.keys() & gate_cells.keys()):
        before, after = gold_cells[name], gate_cells[name]
        for field in ("type", "parameters", "port_directions"):
            if before.get(field) != after.get(field):
                problems.append(f"{name}: {field} differs")
        if {port: len(bits) for port, bits in before["connections"].items()} != \
                {port: len(bits) for port, bits in after["connections"].items()}:
            problems.append(f"{name}: pin widths differ")
    if problems:
        for problem in problems[:20]:
            print(f"[proof] cut cell mismatch: {problem}")
        sys.exit(f"FAIL {len(problems)} cut cells differ between the netlists")
    return len(gold_cells)


class Side:
    """One netlist cut into free inputs, LUT4 and CCU2C cells, and named points."""

    def __init__(self, module, label):
        self.label = label
        self.free = {}
        self.driver = {}
        self.cells = {}
        self.points = {}
        self.counts = dict.fromkeys(("input bits", "cell output bits", "undefined bits", "undriven bits",
                                     "output bits", "cell input bits"), 0)
        cells = module["cells"]
        self.next_bit = 1 + max([bit for port in module["ports"].values() for bit in port["bits"]
                                 if isinstance(bit, int)] +
                                [bit for cell in cells.values() for bits in cell["connections"].values()
                                 for bit in bits if isinstance(bit, int)] + [0])

        # Take top-level inputs and inouts, then the outputs of every cut cell, as free bits
        for port_name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for index, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.free.setdefault(bit, f"{port_name}|{index}")
                        self.counts["input bits"] += 1
        for cell_name in sorted(cells):
            cell = cells[cell_name]
            if cell["type"] in COMBINATIONAL:
                continue
            for port, bits in sorted(cell["connections"].items()):
                if cell["port_directions"].get(port) in ("output", "inout"):
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int) and bit not in self.free:
                            self.free[bit] = f"cut|{cell_name}|{port}|{index}"
                            self.counts["cell output bits"] += 1

        # Keep LUT4 and CCU2C cells, each x they read replaced by a free bit of its own
        for cell_name, cell in cells.items():
            if cell["type"] not in COMBINATIONAL:
                continue
            inputs, outputs = [], []
            for port in sorted(cell["connections"]):
                direction = cell["port_directions"].get(port)
                bits = list(cell["connections"][port])
                if direction == "input":
                    bits = [self.undefined(f"{cell_name}|{port}|{index}") if bit in ("x", "z") else bit
                            for index, bit in enumerate(bits)]
                    inputs.append((port, bits))
                elif direction == "output":
                    for index, bit in enumerate(bits):
                        if not isinstance(bit, int):
                            continue
                        if bit in self.free or bit in self.driver:
                            sys.exit(f"error: {label}: bit {bit} of {cell_name}.{port} has a second driver")
                        self.driver[bit] = (cell_name, port)
                    outputs.append((port, bits))
                else:
                    sys.exit(f"error: {label}: {cell['type']} {cell_name} has pin {port} of direction {direction}")
            self.cells[cell_name] = {"type": cell["type"], "parameters": cell["parameters"],
                                     "key": json.dumps(cell["parameters"], sort_keys=True),
                                     "port_directions": cell["port_directions"],
                                     "inputs": inputs, "outputs": outputs}

        # Make every top-level output and cut cell input bit a point to prove
        for port_name, port in module["ports"].items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    self.points[f"{port_name}|{index}"] = self.observed(bit, port_name, index)
                    self.counts["output bits"] += 1
        for cell_name in sorted(cells):
            cell = cells[cell_name]
            if cell["type"] in COMBINATIONAL:
                continue
            for port, bits in sorted(cell["connections"].items()):
                if cell["port_directions"].get(port) == "input":
                    for index, bit in enumerate(bits):
                        name = f"cut|{cell_name}|{port}|{index}"
                        self.points[name] = self.observed(bit, name, None)
                        self.counts["cell input bits"] += 1

        # Name every bit after the first net that holds it, public names first
        self.names = {}
        for net_name, net in sorted(module["netnames"].items(), key=lambda item: (item[0].startswith("$"), item[0])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = f"net|{net_name}|{index}"

        # Give each read bit that nothing drives a free input named after its net
        read = {bit for cell in self.cells.values() for _, bits in cell["inputs"] for bit in bits}
        read |= set(self.points.values())
        for bit in sorted(bit for bit in read if isinstance(bit, int)):
            if bit not in self.free and bit not in self.driver:
                if bit not in self.names:
                    sys.exit(f"error: {label}: undriven bit {bit} has no net name to match it by")
                self.free[bit] = "undriven|" + self.names[bit]
                self.counts["undriven bits"] += 1
        self.by_name = {self.names[bit]: bit for bit in self.driver if bit in self.names}
        self.signature = {}

    def fresh(self):
        self.next_bit += 1
        return self.next_bit

    def undefined(self, name):
        bit = self.fresh()
        self.free[bit] = "undef|" + name
        self.counts["undefined bits"] += 1
        return bit

    def observed(self, bit, name, index):
        if bit in ("x", "z"):
            return self.undefined(name if index is None else f"{name}|{index}")
        return bit


class Matcher:
    """Structural signatures shared by both sides."""

    def __init__(self, gold, gate):
        self.sides = (gold, gate)
        self.table = {}
        self.net_points = {}
        self.busy = set()

    def intern(self, key):
        return self.table.setdefault(key, len(self.table))

    def raw(self, side, bit):
        cell_name, port = side.driver[bit]
        cell = side.cells[cell_name]
        if (side.label, cell_name) in self.busy:
            sys.exit(f"error: {side.label}: combinational loop through {cell_name}")
        self.busy.add((side.label, cell_name))
        inputs = tuple((name, tuple(self.of(side, each) for each in bits)) for name, bits in cell["inputs"])
        self.busy.discard((side.label, cell_name))
        return self.intern(("cell", cell["type"], cell["key"], port, inputs))

    def of(self, side, bit):
        if not isinstance(bit, int):
            return self.intern(("constant", bit))
        if bit in side.signature:
            return side.signature[bit]
        if bit in side.free:
            side.signature[bit] = self.intern(("free", side.free[bit]))
            return side.signature[bit]
        if bit not in side.driver:
            sys.exit(f"error: {side.label}: bit {bit} is read but not driven")
        name = side.names.get(bit)
        gold, gate = self.sides
        if name is not None and name in gold.by_name and name in gate.by_name:
            # Compare a net driven on both sides, and take it as matched from here on
            gold_bit, gate_bit = gold.by_name[name], gate.by_name[name]
            before, after = self.raw(gold, gold_bit), self.raw(gate, gate_bit)
            if gold_bit in gold.signature and gate_bit in gate.signature:
                return side.signature[bit]
            if before == after:
                gold.signature[gold_bit] = gate.signature[gate_bit] = before
            else:
                self.net_points[name] = (gold_bit, gate_bit)
                gold.signature[gold_bit] = gate.signature[gate_bit] = self.intern(("point", name))
            return side.signature[bit]
        side.signature[bit] = self.raw(side, bit)
        return side.signature[bit]


def region(matcher, roots):
    """Write the cells between the unmatched points of both sides as two JSON modules."""
    gold, gate = matcher.sides
    shared = set(gold.signature.values()) & set(gate.signature.values())
    point_ids = {matcher.intern(("point", name)): name for name in matcher.net_points}
    free_names = {}
    for side in (gold, gate):
        for bit, name in side.free.items():
            free_names[matcher.intern(("free", name))] = name
    modules = []
    for index, side in enumerate((gold, gate)):
        ports, cells, variables = {}, {}, {}

        def variable(identity):
            name = free_names.get(identity) or (f"net|{point_ids[identity]}" if identity in point_ids
                                                else f"shared|{identity}")
            if name not in variables:
                variables[name] = side.fresh()
                ports["in|" + name] = {"direction": "input", "bits": [variables[name]]}
            return variables[name]

        def include(bit, root):
            if not isinstance(bit, int):
                return bit
            identity = side.signature[bit]
            if bit in side.free or (not root and (identity in shared or identity in point_ids)):
                return variable(identity)
            cell_name, _ = side.driver[bit]
            if cell_name not in cells:
                cell = side.cells[cell_name]
                cells[cell_name] = None
                connections = {port: [include(each, False) for each in bits] for port, bits in cell["inputs"]}
                for port, bits in cell["outputs"]:
                    connections[port] = [each if isinstance(each, int) else side.fresh() for each in bits]
                cells[cell_name] = {"type": cell["type"], "parameters": cell["parameters"], "attributes": {},
                                    "port_directions": cell["port_directions"], "connections": connections}
            return bit

        for name, bits in roots:
            ports["out|" + name] = {"direction": "output", "bits": [include(bits[index], True)]}
        modules.append({"ports": ports, "cells": cells, "netnames": {}})

    # Share the free inputs of either side, so that equiv_make pairs every port
    for index, module in enumerate(modules):
        other = modules[1 - index]
        for name, port in other["ports"].items():
            if port["direction"] == "input" and name not in module["ports"]:
                module["ports"][name] = {"direction": "input", "bits": [matcher.sides[index].fresh()]}
    return modules


def plant_fault(gold, gate, kind):
    """Change one rewritten chain of the trimmed netlist in a way that must show."""
    cells = gate["cells"]
    readers = {}
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    readers.setdefault(bit, []).append(cell)
    outputs = {bit for port in gate["ports"].values() if port["direction"] == "output" for bit in port["bits"]}

    def observed(bit):
        return bit in outputs or any(reader["type"] not in COMBINATIONAL for reader in readers.get(bit, []))

    def varying(bits):
        return all(isinstance(bit, int) for bit in bits) and len(set(bits)) == len(bits)

    for cell_name in sorted(cells):
        cell = cells[cell_name]
        original = gold["cells"].get(cell_name)
        if cell["type"] != "CCU2C" or original is None or original["connections"]["CIN"] == cell["connections"]["CIN"]:
            continue
        connections = cell["connections"]
        if kind == "carry":
            # Flip the generated carry for A0=1, B0=0, which the second half adds into S1
            if cell["parameters"].get("INJECT1_1") != "NO" or not varying(connections["A0"] + connections["B0"]) \
                    or not observed(connections["S1"][0]):
                continue
            table = int(cell["parameters"]["INIT0"], 2)
            cell["parameters"]["INIT0"] = format(table ^ 0x2, "016b")
            return f"carry table bit 1 of {cell_name} flipped"
        if kind == "input":
            # Swap A0 and B0 where the carry table is not symmetric in them
            table = int(cell["parameters"]["INIT0"], 2) & 0xF
            if ((table >> 1) & 1) == ((table >> 2) & 1) or not varying(connections["A0"] + connections["B0"]) \
                    or cell["parameters"].get("INJECT1_1") != "NO" or not observed(connections["S1"][0]):
                continue
            connections["A0"], connections["B0"] = connections["B0"], connections["A0"]
            return f"inputs A0 and B0 of {cell_name} swapped"
        # Flip the rebuilt sum bit for A=1, B=0
        sum_cell = cells.get(f"{cell_name}$sum0")
        if sum_cell is None or not varying(sum_cell["connections"]["A"] + sum_cell["connections"]["B"]) \
                or not observed(sum_cell["connections"]["Z"][0]):
            continue
        table = int(sum_cell["parameters"]["INIT"], 2)
        sum_cell["parameters"]["INIT"] = format(table ^ 0x2, "016b")
        return f"sum table bit 1 of {cell_name}$sum0 flipped"
    sys.exit(f"error: no rewritten chain offers a site for a {kind} fault")


def yosys(script, work, log_name):
    log_path = os.path.join(work, log_name)
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(["yosys", "-p", script], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            sys.exit(f"error: yosys ran past {TIMEOUT} s, see {log_path}")
    return code, log_path


def prove(args):
    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    models = os.path.join(datdir, "lattice", "cells_sim_ecp5.v")
    if not os.path.exists(models):
        sys.exit(f"error: {models} is missing")

    # Cut both netlists at the same cells
    gold_module = load(args.untrimmed, args.top)
    gate_module = load(args.trimmed, args.top)
    if gold_module["ports"] != gate_module["ports"]:
        sys.exit("FAIL the top-level ports differ between the netlists")
    cut_cells = compare_cut_cells(gold_module, gate_module)
    if args.plant:
        print(f"[proof] planted fault: {plant_fault(gold_module, gate_module, args.plant)}")
    gold, gate = Side(gold_module, "untrimmed"), Side(gate_module, "trimmed")
    del gold_module, gate_module
    if gold.points.keys() != gate.points.keys():
        sys.exit("FAIL the points to prove differ between the netlists")
    counts = gold.counts
    print(f"[proof] {cut_cells} cut cells, {len(gold.cells)} / {len(gate.cells)} LUT4 and CCU2C cells; "
          f"free inputs: {counts['input bits']} port bits, {counts['cell output bits']} cell output bits, "
          f"{gold.counts['undefined bits']} / {gate.counts['undefined bits']} undefined and "
          f"{gold.counts['undriven bits']} / {gate.counts['undriven bits']} undriven bits", flush=True)

    # Match both sides by structure
    matcher = Matcher(gold, gate)
    open_points = []
    for name in sorted(gold.points):
        before = matcher.of(gold, gold.points[name])
        after = matcher.of(gate, gate.points[name])
        if before != after:
            open_points.append((name, (gold.points[name], gate.points[name])))
    for name in sorted(gold.by_name.keys() & gate.by_name.keys()):
        matcher.of(gold, gold.by_name[name])
    nets = len(gold.by_name.keys() & gate.by_name.keys())
    roots = sorted(matcher.net_points.items()) + open_points
    total = len(gold.points) + nets
    print(f"[proof] {total} points ({counts['output bits']} output bits, {counts['cell input bits']} cut cell "
          f"input bits, {nets} nets): {total - len(roots)} equal by structure, {len(roots)} left to SAT", flush=True)

    # Prove the rest against the cell models
    proven = 0
    if roots:
        modules = region(matcher, roots)
        for side, module in zip(("gold", "gate"), modules):
            with open(os.path.join(args.work, f"{side}.json"), "w") as handle:
                json.dump({"modules": {side: module}}, handle)
        for side in ("gold", "gate"):
            code, log_path = yosys(f"read_verilog -overwrite {models}; read_json {side}.json; "
                                   f"hierarchy -check -top {side}; flatten -noscopeinfo; hierarchy -top {side}; "
                                   f"rename -hide w:*; opt_clean; write_rtlil {side}.il", args.work, f"{side}.log")
            if code != 0:
                sys.exit(f"error: yosys failed on the {side} side, see {log_path}")
        code, log_path = yosys("read_rtlil gold.il; read_rtlil gate.il; equiv_make gold gate equiv; "
                               "hierarchy -top equiv; equiv_simple; equiv_induct; equiv_status",
                               args.work, "equiv.log")
        text = open(log_path).read()
        found = re.findall(r"Found (\d+) \$equiv cells in equiv:", text)
        status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
        if code != 0 or not found:
            sys.exit(f"error: the proof did not finish (yosys exit {code}), see {log_path}")
        if status:
            proven, unproven = map(int, status[-1])
        elif "Equivalence successfully proven!" in text:
            proven, unproven = int(found[-1]), 0
        else:
            sys.exit(f"error: no equiv_status verdict in {log_path}")
        if int(found[-1]) != len(roots) or proven + unproven != len(roots):
            sys.exit(f"error: {found[-1]} $equiv cells for {len(roots)} points, see {log_path}")
        for line in re.findall(r"^\s+Unproven \$equiv .*$", text, re.M)[:10]:
            print(f"[proof] {line.strip()}")
    print(f"[proof] {len(roots)} points to SAT: {proven} proven, {len(roots) - proven} unproven; "
          f"{time.time() - started:.0f} s in all")
    return total, len(roots) - proven


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("untrimmed", help="Yosys JSON netlist before scripts/trim_carry.py")
    parser.add_argument("trimmed", help="the same netlist after the trim")
    parser.add_argument("--top", required=True, help="top module name")
    parser.add_argument("--work", required=True, help="folder for the cut netlists and logs")
    parser.add_argument("--plant", choices=("carry", "input", "sum"),
                        help="change one rewritten chain of the trimmed netlist and require the proof to fail")
    args = parser.parse_args()

    # Allow deep recursion through long carry chains
    sys.setrecursionlimit(1 << 20)
    threading.stack_size(1 << 29)
    result = {}

    def run():
        try:
            result["verdict"] = prove(args)
        except SystemExit as stop:
            result["stop"] = stop.code

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    if "verdict" not in result:
        sys.exit(result.get("stop", "error: the proof stopped without a verdict"))
    total, unproven = result["verdict"]

    if args.plant:
        if unproven == 0:
            sys.exit("FAIL the proof did not see the planted fault")
        print("[proof] PASS planted fault caught")
    elif unproven:
        sys.exit(f"FAIL {unproven} of {total} points not proven equal")
    else:
        print(f"[proof] PASS all {total} points of the trimmed netlist proven equal to the untrimmed one")


if __name__ == "__main__":
    main()
