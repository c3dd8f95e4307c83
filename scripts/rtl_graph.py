"""Elaborated netlist graph for the crossing checks"""

import json
import re
import tomllib
from collections import defaultdict

# Flop cells after proc, with the pins that act between clock edges
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
              "$sdff", "$sdffe", "$sdffce"}
ASYNC_PINS = ("ARST", "ALOAD", "AD", "SET", "CLR")
WIDE_PINS = ("D", "Q", "AD", "SET", "CLR")
# Cells whose output bit i depends on input bit i only
BITWISE_TYPES = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$mux", "$bwmux", "$tribuf"}
STORAGE_TYPES = {"$memwr_v2", "$meminit_v2", "$meminit", "$memwr", "$mem_v2"}


class CheckError(Exception):
    pass


class Flop:
    """One bit of a flop cell"""

    def __init__(self, cell_name, connections, index):
        self.cell = cell_name
        self.clock = connections["CLK"][0]
        self.q = connections["Q"][index]

        # Keep the pins that act between clock edges
        self.async_bits = []
        for pin in ASYNC_PINS:
            bits = connections.get(pin, [])
            bit = bits[index] if pin in WIDE_PINS and bits else bits[0] if bits else None
            if isinstance(bit, int):
                self.async_bits.append(bit)
        self.d = connections["D"][index]
        self.clock_name = None
        self.register = None
        self.name = None


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError(f"{path}: cannot read the netlist ({error})")
        tops = [module for module in design["modules"].values()
                if str(module.get("attributes", {}).get("top", "0")).strip("0")]
        if len(tops) != 1:
            raise CheckError(f"{path}: expected one top module, found {len(tops)}")
        module = tops[0]
        self.primitives = {name for name, body in design["modules"].items() if body is not module}
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}

        # Map every instance path to its module from the scope cells of flatten
        self.scopes = {}
        for cell in module["cells"].values():
            if cell["type"] == "$scopeinfo":
                attributes = cell["attributes"]
                self.scopes[attributes["hdlname"].replace(" ", ".")] = attributes["module"].split("$", 1)[0]

        # Name every bit, shortest public name first
        self.nets = {name: net["bits"] for name, net in module["netnames"].items()}
        self.names = defaultdict(list)
        for name, bits in self.nets.items():
            for bit in bits:
                if isinstance(bit, int):
                    self.names[bit].append(name)
        for names in self.names.values():
            names.sort(key=lambda name: (name.startswith("$"), name.count("."), len(name), name))

        self.port_bits = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.port_bits[bit] = (name, port["direction"])

        # Record drivers and readers
        self.driver, self.driver_pin = {}, {}
        self.readers = defaultdict(list)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if not kind.startswith("$") and kind not in self.primitives:
                raise CheckError(f"cell {name} is of type {kind}, which the netlist does not define")
            if kind.startswith("$dlatch") or kind in ("$sr", "$ff"):
                raise CheckError(f"cell {name} is a {kind}, which the checks do not model")
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"cell {name} has no port directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit], self.driver_pin[bit] = name, pin
                    else:
                        self.readers[bit].append((name, pin))

        self.flops = []
        self.flop_at_q = {}
        for name, cell in self.cells.items():
            if cell["type"] in FLOP_TYPES:
                for index in range(len(cell["connections"]["Q"])):
                    flop = Flop(name, cell["connections"], index)
                    flop.register = self.register_name(name, cell, index)
                    width = len(cell["connections"]["Q"])
                    flop.name = f"{flop.register}[{index}]" if width > 1 and "$driver$" in name else flop.register
                    self.flops.append(flop)
                    self.flop_at_q[flop.q] = flop

    def instances(self, module, required=True):
        """Instance paths of a module, which must occur at least once if required"""
        paths = {path for path, name in self.scopes.items() if name == module}
        if required and not paths:
            raise CheckError(f"the netlist has no instance of {module}")
        return paths

    def register_name(self, cell_name, cell, index):
        # read_slang names a flop cell $driver$<register> within its scope
        if "$driver$" not in cell_name:
            return self.bit_name(cell["connections"]["Q"][index], cell_scope(cell_name))
        scope = cell_scope(cell_name)
        return (scope + "." if scope else "") + cell_name.split("$driver$", 1)[1]

    def bit_name(self, bit, scope=""):
        names = self.names.get(bit)
        if not names:
            return f"bit {bit}"
        local = [name for name in names if scope and name.startswith(scope + ".")
                 and "." not in name[len(scope) + 1:].split("[")[0]]
        name = (local or names)[0]
        bits = self.nets[name]
        return f"{name}[{bits.index(bit)}]" if len(bits) > 1 else name

    def kind(self, cell_name):
        """comb, flop, storage (a memory port with a clock) or primitive"""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind in FLOP_TYPES:
            return "flop"
        if kind in STORAGE_TYPES:
            return "storage"
        if kind in self.primitives:
            return "primitive"
        if kind in ("$memrd_v2", "$memrd") and int(str(cell["parameters"].get("CLK_ENABLE", "0")), 2):
            return "storage"
        return "comb"

    def outputs(self, cell_name):
        cell = self.cells[cell_name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "output" for bit in bits if isinstance(bit, int)]

    def inputs(self, cell_name):
        cell = self.cells[cell_name]
        return [bit for pin, bits in cell["connections"].items()
                if cell["port_directions"][pin] == "input" for bit in bits if isinstance(bit, int)]

    def inputs_of(self, cell_name, bit):
        """Input bits of a combinational cell that the output bit depends on"""
        cell = self.cells[cell_name]
        connections = cell["connections"]
        if cell["type"] not in BITWISE_TYPES:
            return self.inputs(cell_name)
        index = connections["Y"].index(bit)
        found = []
        for pin, bits in connections.items():
            if pin == "Y":
                continue
            lined_up = len(bits) == len(connections["Y"]) and (pin != "S" or cell["type"] == "$bwmux")
            found.extend([bits[index]] if lined_up else bits)
        return [bit for bit in found if isinstance(bit, int)]

    def outputs_of(self, cell_name, pin, bit):
        """Output bits of a combinational cell that depend on the input bit"""
        cell = self.cells[cell_name]
        connections = cell["connections"]
        bits = connections[pin]
        lined_up = len(bits) == len(connections.get("Y", [])) and (pin != "S" or cell["type"] == "$bwmux")
        if cell["type"] not in BITWISE_TYPES or not lined_up:
            return self.outputs(cell_name)
        return [connections["Y"][index] for index, input_bit in enumerate(bits)
                if input_bit == bit and isinstance(connections["Y"][index], int)]

    def fan_in(self, bits, stop):
        """Walk back through combinational cells from bits and return the bits
        where stop(bit) holds or where no combinational cell drives them"""
        seen, found, work = set(), set(), list(bits)
        while work:
            bit = work.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            driver = self.driver.get(bit)
            if stop(bit) or driver is None or self.kind(driver) != "comb":
                found.add(bit)
            else:
                work.extend(self.inputs_of(driver, bit))
        return found

    def fan_out(self, bits):
        """Walk forward through combinational cells and return the
        (cell, pin, bit) reads of the other cells reached"""
        seen, reads, work = set(), set(), list(bits)
        while work:
            bit = work.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for cell_name, pin in self.readers.get(bit, []):
                if self.kind(cell_name) == "comb":
                    work.extend(self.outputs_of(cell_name, pin, bit))
                else:
                    reads.add((cell_name, pin, bit))
        return reads


SYNCHRONIZER = "sync_bits"
RESET_SYNCHRONIZER = "reset_sync"


def cell_scope(cell_name):
    # $flatten\shell.\mac.\link_fifo.$driver$pay_ready lies in shell.mac.link_fifo
    if not cell_name.startswith("$flatten\\"):
        return ""
    return cell_name[len("$flatten\\"):].split(".$", 1)[0].replace(".\\", ".")


def load_table(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{path}: cannot read the table ({error})")


def name_clocks(netlist, table):
    """Name the clock of every flop from the clock table, or fail"""
    clock_of_bit = {}
    for clock in table.get("clock", []):
        pattern = re.compile(clock["match"])
        for bit, names in netlist.names.items():
            if any(pattern.search(name) for name in names):
                if clock_of_bit.get(bit, clock["name"]) != clock["name"]:
                    raise CheckError(f"net {names[0]} matches clocks {clock_of_bit[bit]} and {clock['name']}")
                clock_of_bit[bit] = clock["name"]
    if not clock_of_bit:
        raise CheckError("no net of the netlist matches a clock of the table")
    unknown = sorted({netlist.bit_name(flop.clock) for flop in netlist.flops if flop.clock not in clock_of_bit})
    if unknown:
        raise CheckError(f"flops are clocked by nets that are no clock of the table: {', '.join(unknown[:8])}")
    for flop in netlist.flops:
        flop.clock_name = clock_of_bit[flop.clock]
    return clock_of_bit
