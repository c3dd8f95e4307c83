#!/usr/bin/env python3
"""External interface timing budgets"""

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

from report_util import clock_name

failures = []
lines = []


REQUIRED = [
    "clock_insertion_min", "clock_insertion_max", "clock_skew", "clock_duty_distortion",
    "trace_min", "trace_max", "trace_skew", "adc_dco_phase", "adc_skew", "delay_tap_min", "delay_tap_max",
    "rgmii_setup", "rgmii_hold",
    "mdio_setup", "mdio_hold", "mdio_output_delay", "mdc_period_min", "mdc_pulse_min",
    "host_output_valid", "host_output_hold", "host_input_setup", "host_input_hold", "host_sck_duty",
    "host_cs_lead", "sdram_tac", "sdram_toh", "sdram_thz", "sdram_tlz", "sdram_tis", "sdram_tih"]


class Missing(Exception):
    pass


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def say(text=""):
    print(text)
    lines.append(text)


# Fast and slow corner of a delay, in ns
def corners(low, high):
    return (float(low), float(high))


def add(*terms):
    return tuple(sum(term[i] if isinstance(term, tuple) else term for term in terms) for i in range(2))


def largest(*terms):
    return tuple(max(term[i] for term in terms) for i in range(2))


def minus(term):
    return tuple(-value for value in term)


class Routed:
    def __init__(self, path, table):
        data = json.load(open(path))
        modules = data.get("modules", {})
        if len(modules) != 1:
            raise Missing(f"{path}: expected one module, found {len(modules)}")
        top = next(iter(modules.values()))
        self.table = table
        self.settings = top.get("settings", {})
        self.cells = top["cells"]
        self.names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)
        self.drivers, self.users = {}, {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.users.setdefault(bit, []).append((name, port))

    def cell(self, name):
        if name not in self.cells:
            raise Missing(f"no cell {name} in the routed netlist")
        return self.cells[name]

    def bit(self, cell, port):
        bits = [b for b in self.cell(cell)["connections"].get(port, []) if isinstance(b, int)]
        if not bits:
            raise Missing(f"{cell}.{port} is not connected")
        if bits[0] not in self.names:
            raise Missing(f"the net on {cell}.{port} is missing from the routed netlist")
        return bits[0]

    def delay_taps(self, cell):
        text = str(self.cell(cell)["parameters"].get("DELAY.DEL_VALUE", "")).strip()
        if not re.fullmatch(r"[01]+", text):
            raise Missing(f"{cell}: cannot parse DELAY.DEL_VALUE = {text!r}")
        return int(text, 2)

    def connected(self, cell, port):
        return any(isinstance(b, int) for b in self.cell(cell)["connections"].get(port, []))

    def joined(self, first, first_port, second, second_port):
        if self.bit(first, first_port) != self.bit(second, second_port):
            raise Missing(f"{first}.{first_port} and {second}.{second_port} are not on one net")

    def constant(self, cell, port):
        if not self.connected(cell, port):
            return None
        source = self.drivers.get(self.bit(cell, port), ("", ""))[0]
        return {"$PACKER_GND": "low", "$PACKER_VCC": "high"}.get(source)

    def clock(self, cell):
        names = self.names[self.bit(cell, "CLK")]
        return clock_name(sorted(names, key=lambda n: not n.startswith("$glbnet$"))[0], self.table)

    def pad(self, port, io_type):
        cell = f"{port}$tr_io"
        found = self.cell(cell)["attributes"].get("IO_TYPE")
        if found != io_type:
            raise Missing(f"{port} is {found}, the budget assumes {io_type}")
        return cell

    def io_register(self, port, clock, mode, ports):
        cell = f"{port}$tr_io$IOL"
        iol = self.cell(cell)
        if iol["parameters"].get("MODE") != mode:
            raise Missing(f"{port}: I/O cell mode {iol['parameters'].get('MODE')}, the budget assumes {mode}")
        for used in ports:
            if not self.connected(cell, used):
                raise Missing(f"{port}: {used} of its I/O cell is unused")
        if self.clock(cell) != clock:
            raise Missing(f"{port}: I/O register on {self.clock(cell)}, the budget assumes {clock}")
        for link in ("IOLDO", "PADDI"):
            if link in ports:
                self.joined(cell, link, f"{port}$tr_io", "IOLDO" if link == "IOLDO" else "O")
        return cell

    def pll_outputs(self, ref_mhz):
        outputs = {}
        for name, cell in self.cells.items():
            if cell["type"] != "EHXPLLL":
                continue
            params = cell["parameters"]

            def number(key):
                text = str(params.get(key, "")).strip()
                if not re.fullmatch(r"[01]+", text):
                    raise Missing(f"{name}: cannot parse {key} = {text!r}")
                return int(text, 2)

            feedback = params.get("FEEDBK_PATH", "")
            if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                raise Missing(f"{name}: unsupported feedback path {feedback!r}")
            vco_mhz = ref_mhz / number("CLKI_DIV") * number("CLKFB_DIV") * number(f"{feedback}_DIV")
            for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
                if not self.connected(name, output):
                    continue
                net = sorted(self.names[self.bit(name, output)], key=len)[0]
                steps = number(f"{output}_CPHASE") + number(f"{output}_FPHASE") / 8
                outputs[clock_name(net, self.table)] = {
                    "pll": name, "mhz": vco_mhz / number(f"{output}_DIV"),
                    "phase_ns": steps * 1000 / vco_mhz}
        return outputs


class Report:
    def __init__(self, path, log_path, table):
        report = json.load(open(path))
        for section in ("critical_paths", "detailed_net_timings"):
            if section not in report:
                raise Missing(f"{path}: no {section} section (run nextpnr with --detailed-timing-report)")
        log = open(log_path).read()
        for marker in ("Routing complete.", "Program finished normally."):
            if marker not in log:
                raise Missing(f"{log_path}: '{marker}' not found, the run did not finish")
        self.table = table
        self.arrivals = {}
        self.fanout = {}
        for net in report["detailed_net_timings"]:
            for end in net["endpoints"]:
                low, high = end["delay"]
                entry = {"net": net["net"], "launch": net["event"], "delay": corners(low, high)}
                self.arrivals[(end["cell"], end["port"])] = entry
                self.fanout.setdefault((net["driver"], net["port"]), []).append(entry)
        self.paths = {}
        for path_entry in report["critical_paths"]:
            key = (self.event(path_entry["from"]), self.event(path_entry["to"]))
            total = sum(step["delay"] for step in path_entry["path"])
            start = path_entry["path"][0]["from"]["cell"] if path_entry["path"] else ""
            self.paths[key] = {"delay": total, "start": start}

    def event(self, text):
        if text == "<async>":
            return "<async>"
        edge, net = text.split(" ", 1)
        return f"{edge} {clock_name(net, self.table)}"

    def arrival(self, cell, port, launch):
        if (cell, port) not in self.arrivals:
            raise Missing(f"no routed arrival at {cell}.{port} in the timing report")
        entry = self.arrivals[(cell, port)]
        if self.event(entry["launch"]) != launch:
            raise Missing(f"{cell}.{port} is launched by {entry['launch']}, the budget assumes {launch}")
        return entry["delay"]

    def from_pad(self, cell):
        entries = self.fanout.get((cell, "O"), [])
        if not entries:
            raise Missing(f"no routed path from {cell} in the timing report")
        return entries

    def path(self, source, sink):
        if (source, sink) not in self.paths:
            raise Missing(f"no critical path {source} -> {sink} in the timing report")
        return self.paths[(source, sink)]


class Database:
    def __init__(self, path):
        self.cells = json.load(open(path))

    def entries(self, cell_type):
        if cell_type not in self.cells:
            raise Missing(f"timing database has no {cell_type}")
        return self.cells[cell_type]

    def delay(self, cell_type, source, sink):
        for entry in self.entries(cell_type):
            if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
                return corners(min(entry["rising"][0], entry["falling"][0]) / 1000,
                               max(entry["rising"][2], entry["falling"][2]) / 1000)
        raise Missing(f"timing database has no {cell_type} {source} -> {sink}")

    def check(self, cell_type, pin):
        for entry in self.entries(cell_type):
            if entry.get("type") == "SetupHold" and entry.get("pin") == pin:
                return (corners(entry["setup"][0] / 1000, entry["setup"][2] / 1000),
                        corners(entry["hold"][0] / 1000, entry["hold"][2] / 1000))
        raise Missing(f"timing database has no {cell_type} setup and hold on {pin}")


def rtl_value(path, pattern):
    text = Path(path).read_text()
    found = re.search(pattern, text)
    if not found:
        raise Missing(f"{path}: cannot find {pattern!r}")
    return int(found.group(1))


class Budget:
    def __init__(self, interface):
        self.interface = interface
        self.figures = []
        self.rows = []

    def figure(self, what, value, source):
        if isinstance(value, tuple):
            text = f"{value[0]:.3f} / {value[1]:.3f} ns" if value[0] != value[1] else f"{value[0]:.3f} ns"
        else:
            text = value
        self.figures.append((what, text, source))

    def row(self, what, slack):
        worst = min(slack) if isinstance(slack, tuple) else slack
        self.rows.append((what, worst))


def check_adc(budget, routed, report, base, assumed, chain, mhz):
    clock = f"adc{chain}_clk"
    bit_ns = 1000 / mhz / 2

    # Check that the DCO reaches a global buffer
    dco = routed.pad(f"adc{chain}_dco", "LVDS")
    global_buffer = routed.users.get(routed.bit(dco, "O"), [])
    if not any(routed.cell(user)["type"] == "DCCA" for user, _ in global_buffer):
        raise Missing(f"adc{chain}_dco does not drive a global clock buffer")

    # Check that every pair enters an IDDRX1F through the dedicated input path, and read its delay setting
    fabric = corners(0, 0)
    taps = []
    for pair in range(12):
        port = f"adc{chain}_data[{pair}]"
        routed.pad(port, "LVDS")
        iol = routed.io_register(port, clock, "IDDRX1_ODDRX1", ["PADDI", "RXDATA0", "RXDATA1"])
        taps.append(routed.delay_taps(iol))
        for output in ("RXDATA0", "RXDATA1"):
            for entry in report.fanout.get((iol, output), []):
                fabric = largest(fabric, entry["delay"])
    if fabric == (0, 0):
        raise Missing(f"no routed path from the adc{chain} IDDRX1F outputs in the timing report")

    # Collect the cell figures
    setup, hold = base.check("IOLOGIC:MODE=IDDRX1F", "DI")
    buffer = base.delay("PIO:IOTYPE=LVDS", "PAD", "PADDI")
    budget.figure("LVDS input buffer, data and DCO alike", buffer, "timing database")
    budget.figure("IDDRX1F setup / hold", (setup[1], hold[1]), "timing database")
    budget.figure("DCO insertion, input buffer to IDDRX1F", (assumed["clock_insertion_min"],
                  assumed["clock_insertion_max"]), "assumed")
    budget.figure("IDDRX1F to fabric register, nextpnr", fabric, f"routed, inside {clock}")
    delay = (min(taps) * assumed["delay_tap_min"], max(taps) * assumed["delay_tap_max"])
    tap_text = f"{min(taps)}" if min(taps) == max(taps) else f"{min(taps)} to {max(taps)}"
    budget.figure("data input delay, DELAYG taps", tap_text, "routed, DELAY.DEL_VALUE of the I/O cells")
    budget.figure("data input delay", delay, "routed taps times the assumed tap delay")

    # Place the capture edge in the bit at the DCO phase plus the insertion, and the data at its input delay
    before = assumed["adc_dco_phase"] * bit_ns
    after = bit_ns - before
    for edge, distortion in (("rising", 0.0), ("falling", assumed["clock_duty_distortion"])):
        margin = assumed["adc_skew"] + assumed["trace_skew"] + distortion
        budget.row(f"{edge} edge setup", add(before + assumed["clock_insertion_min"] - margin,
                                             minus(setup), minus(delay)))
        budget.row(f"{edge} edge hold", add(after - assumed["clock_insertion_max"] - margin,
                                            minus(hold), delay))

    # Give the tap delays at which the falling edge, the tighter one, still passes
    margin = assumed["adc_skew"] + assumed["trace_skew"] + assumed["clock_duty_distortion"]
    if min(taps) > 0:
        lowest = (after - assumed["clock_insertion_max"] - margin - max(hold)) / -min(taps)
        highest = (before + assumed["clock_insertion_min"] - margin - max(setup)) / max(taps)
        budget.figure("tap delay the budget allows", f"{1000 * max(lowest, 0.0):.1f} to {1000 * highest:.1f} ps",
                      "derived")
    budget.row("IDDRX1F to fabric register", add(2 * bit_ns, minus(fabric)))


def check_rgmii(budget, routed, report, base, assumed, plls):
    period = 1000 / plls["eth_clk"]["mhz"]
    phase = plls["eth_clk90"]["phase_ns"] - plls["eth_clk"]["phase_ns"]

    # Check the DDR output cells and their clocks
    fabric = corners(0, 0)
    for port in ["rgmii_txd[0]", "rgmii_txd[1]", "rgmii_txd[2]", "rgmii_txd[3]", "rgmii_tx_ctl"]:
        routed.pad(port, "LVCMOS25")
        iol = routed.io_register(port, "eth_clk", "IDDRX1_ODDRX1", ["TXDATA0", "TXDATA1", "IOLDO"])
        for data in ("TXDATA0", "TXDATA1"):
            fabric = largest(fabric, report.arrival(iol, data, "posedge eth_clk"))
    routed.pad("rgmii_txc", "LVCMOS25")
    routed.io_register("rgmii_txc", "eth_clk90", "IDDRX1_ODDRX1", ["IOLDO"])

    # Take the output register setup as the ODDRX1F figure, which the database lacks
    output = base.delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    setup = base.check("IOLOGIC:MODE=OREG", "TXDATA0")[0]
    budget.figure("TXC after TXD at the PLL, eth_clk90 against eth_clk", f"{phase:.3f} ns", "routed PLL settings")
    budget.figure("ODDRX1F clock to output, TXC and data alike", output, "timing database")
    budget.figure("fabric to ODDRX1F, nextpnr", fabric, "routed, inside eth_clk")

    # Compare TXC against the data at the PHY, both leaving through the same cell type
    for edge, distortion in (("rising", 0.0), ("falling", assumed["clock_duty_distortion"])):
        margin = assumed["clock_skew"] + assumed["trace_skew"] + distortion
        budget.row(f"TXC {edge} edge, setup at the PHY", phase - margin - assumed["rgmii_setup"])
        budget.row(f"TXC {edge} edge, hold at the PHY", period / 2 - phase - margin - assumed["rgmii_hold"])
    budget.row("fabric to ODDRX1F", add(period, minus(fabric), minus(setup)))


def check_qspi(budget, routed, report, base, assumed, sck_mhz, plls, answer, dummy):
    # Check the pins and the SCK global buffer
    sck = routed.pad("qspi_sck", "LVCMOS33")
    if not any(routed.cell(user)["type"] == "DCCA" for user, _ in routed.users.get(routed.bit(sck, "O"), [])):
        raise Missing("qspi_sck does not drive a global clock buffer")

    cs = routed.pad("qspi_cs_n", "LVCMOS33")
    routed.bit(cs, "O")
    for k in range(4):
        for pin in ("O", "I", "T"):
            routed.bit(routed.pad(f"qspi_io[{k}]", "LVCMOS33"), pin)

    # Bound the host-to-FPGA paths, sampled on the rising edge
    into = report.path("<async>", "posedge qspi_sck")
    into_falling = report.path("<async>", "negedge qspi_sck")
    # The report lists no path that passes a LUT, so the shortest input path is taken as zero
    shortest = 0.0
    cs_shortest = min(entry["delay"][0] for entry in report.from_pad(cs))
    hold_flop = largest(base.check("SLOGICB", "M0")[1], base.check("SLOGICB", "DI0")[1])

    # Bound the FPGA-to-host paths, launched on the falling edge
    launched, enabled = corners(0, 0), corners(0, 0)
    data_first = corners(1e9, 1e9)
    for k in range(4):
        pad = f"qspi_io[{k}]$tr_io"
        data = report.arrival(pad, "I", "negedge qspi_sck")
        launched = largest(launched, data)
        data_first = tuple(min(a, b) for a, b in zip(data_first, data))
        enabled = largest(enabled, report.arrival(pad, "T", "negedge qspi_sck"))
    buffer_in = base.delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    buffer_out = base.delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    buffer_enable = base.delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")

    budget.figure("input pad to SCK register, worst routed path", f"{into['delay']:.3f} ns",
                  f"routed, from {into['start']}")
    budget.figure("input pad to SCK register, shortest", f"{shortest:.3f} ns", "taken as zero")
    budget.figure("falling-edge register to IO pad (data / enable)", (launched[1], enabled[1]), "routed")
    budget.figure("LVCMOS33 input / output / enable buffer", (buffer_in[1], buffer_out[1]),
                  f"timing database, enable {buffer_enable[1]:.3f} ns")
    budget.figure("SCK insertion, input buffer to register", (assumed["clock_insertion_min"],
                  assumed["clock_insertion_max"]), "assumed")

    # Check the host's writes and CS# against the SCK registers
    half = assumed["host_sck_duty"] * 1000 / sck_mhz
    budget.row(f"host data setup at {sck_mhz:g} MHz", half + assumed["clock_insertion_min"]
               - assumed["host_output_valid"] - into["delay"] - assumed["trace_skew"])
    budget.row(f"host data hold at {sck_mhz:g} MHz", add(half + assumed["host_output_hold"] + shortest
               - assumed["clock_insertion_max"] - assumed["trace_skew"], minus(hold_flop)))
    cs_longest = max(into["delay"], into_falling["delay"])
    budget.row("CS# low to first SCK, reset recovery", assumed["host_cs_lead"] + assumed["clock_insertion_min"]
               - cs_longest - assumed["trace_skew"])
    budget.row("last SCK to CS# high, reset removal", assumed["host_cs_lead"] + cs_shortest
               - assumed["clock_insertion_max"] - assumed["trace_skew"])

    # Follow read data from the host's falling edge back to its sampling edge
    slowest = add(2 * assumed["trace_max"], buffer_in, assumed["clock_insertion_max"],
                  largest(add(launched, buffer_out), add(enabled, buffer_enable)))
    fastest = add(2 * assumed["trace_min"], buffer_in, assumed["clock_insertion_min"], data_first, buffer_out)
    budget.figure("host falling edge to read data at the host (fast / slow corner)", slowest,
                  "routed, timing database and assumed")
    edge_limit = 1000 * assumed["host_sck_duty"] / (slowest[1] + assumed["host_input_setup"])
    budget.figure("fastest SCK with edge sampling", f"{edge_limit:.1f} MHz", "derived")
    for sampling in assumed["read_sampling"]:
        period = 1000 / sampling["sck_mhz"]
        low = assumed["host_sck_duty"] * period
        window = low if sampling["mode"] == "edge" else period
        after = low if sampling["mode"] == "edge" else 0.0
        label = f"read data at {sampling['sck_mhz']:g} MHz, {sampling['mode']} sampling"
        budget.row(f"{label}, setup", add(window - assumed["host_input_setup"], minus(slowest)))
        budget.row(f"{label}, hold", add(after - assumed["host_input_hold"], fastest))

    # Count the dummy cycles from the last address edge to the answer at the SCK synchronizer
    bus = 1000 / plls["bus_clk"]["mhz"]
    request = report.path("posedge qspi_sck", "posedge bus_clk")["delay"]
    back = report.path("posedge bus_clk", "posedge qspi_sck")["delay"]
    worst, worst_target = 0.0, ""
    for target, cycles in answer.items():
        period = 1000 / plls[target]["mhz"]
        out = report.path("posedge bus_clk", f"posedge {target}")["delay"]
        home = report.path(f"posedge {target}", "posedge bus_clk")["delay"]
        total = request + out + home + back + 10 * bus + (cycles + 4) * period
        if total > worst:
            worst, worst_target = total, target
    sck_period = 1000 / sck_mhz
    needed = math.ceil(worst / sck_period) + 2
    budget.figure("register read, last address edge to answer at the SCK synchronizer",
                  f"{worst:.1f} ns", f"derived, slowest through {worst_target}")
    budget.figure("dummy cycles needed / built", f"{needed} / {dummy}", f"derived at {sck_mhz:g} MHz")
    budget.figure("fastest SCK for the built dummy cycles", f"{1000 * (dummy - 2) / worst:.1f} MHz", "derived")
    budget.row(f"read answer inside {dummy} dummy cycles", (dummy - 2) * sck_period - worst)


def check_mdio(budget, routed, report, base, assumed, plls, half_period):
    period = 1000 / plls["eth_clk"]["mhz"]

    # Collect the pad paths, all launched and sampled on eth_clk
    mdc = report.arrival(routed.pad("phy_mdc", "LVCMOS25"), "I", "posedge eth_clk")
    mdio = routed.pad("phy_mdio", "LVCMOS25")
    for cell, pin in (("phy_mdc$tr_io", "I"), (mdio, "O"), (mdio, "I"), (mdio, "T")):
        routed.bit(cell, pin)
    data = report.arrival(mdio, "I", "posedge eth_clk")
    enable = report.arrival(mdio, "T", "posedge eth_clk")
    sampled = [entry["delay"] for entry in report.from_pad(mdio)]
    into = (min(s[0] for s in sampled), max(s[1] for s in sampled))
    buffer_in = base.delay("PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    buffer_out = base.delay("PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    buffer_enable = base.delay("PIO:IOTYPE=LVCMOS25", "PADDT", "PAD")
    hold_flop = base.check("SLOGICB", "M0")[1]

    mdc_pad = add(mdc, buffer_out)
    data_pad = add(data, buffer_out)
    enable_pad = add(enable, buffer_enable)
    budget.figure("MDC register to pad", mdc_pad, "routed and timing database")
    budget.figure("MDIO data / enable register to pad", (data_pad[1], enable_pad[1]), "routed and timing database")
    budget.figure("MDIO pad to synchronizer", into, "routed")
    budget.figure("MDC period, half period", f"{2 * half_period * period:.0f} ns, {half_period} clocks", "RTL")

    # Check MDC, then writes at the PHY, then reads at the synchronizer
    skew = assumed["clock_skew"]
    budget.row("MDC period", 2 * half_period * period - assumed["mdc_period_min"])
    budget.row("MDC high and low time", half_period * period - assumed["mdc_pulse_min"])
    budget.row("MDIO setup at the PHY", add((half_period - 1) * period - skew - assumed["trace_skew"]
               - assumed["mdio_setup"], mdc_pad, minus(largest(data_pad, enable_pad))))
    budget.row("MDIO hold at the PHY", add((half_period + 1) * period - skew - assumed["trace_skew"]
               - assumed["mdio_hold"], data_pad, minus(mdc_pad)))
    budget.row("MDIO released before the PHY drives", add((half_period - 1) * period - skew, mdc_pad,
               minus(enable_pad)))
    # The synchronizer output that the MDC rise takes left the pin two clocks earlier
    budget.row("read data setup at the sample point", add((2 * half_period - 2) * period - skew
               - 2 * assumed["trace_max"] - assumed["mdio_output_delay"],
               minus(mdc_pad), minus(buffer_in), -into[1]))
    budget.row("read data hold at the sample point", add(2 * period - skew + 2 * assumed["trace_min"], mdc_pad,
               buffer_in, into[0], minus(hold_flop)))


def check_sdram(budget, routed, report, base, assumed, plls, capture, latency, design):
    period = 1000 / plls["sdram_clk"]["mhz"]
    phase = plls["sdram_clk_shifted"]["phase_ns"] - plls["sdram_clk"]["phase_ns"]

    # Check CK and the command outputs, each from its I/O register
    routed.pad("sdram_ck", "LVCMOS33")
    routed.io_register("sdram_ck", "sdram_clk_shifted", "IDDRX1_ODDRX1", ["TXDATA0", "TXDATA1", "IOLDO"])
    outputs = (["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_cke"]
               + [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]
               + [f"sdram_dqm[{i}]" for i in range(4)])
    tied = []
    for port in outputs:
        pad = routed.pad(port, "LVCMOS33")
        level = routed.constant(pad, "I")
        if level:
            tied.append(f"{port} {level}")
            continue
        routed.io_register(port, "sdram_clk", "IREG_OREG", ["TXDATA0", "IOLDO"])
    if tied:
        budget.figure("outputs tied by synthesis, not timed", ", ".join(tied), "routed")

    # Bound the DQ enables, in the fabric or in the I/O cell
    buffer_enable = base.delay("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    in_cell = base.delay("IOLOGIC:MODE=TSREG", "CLK", "IOLTO")
    enable, slowest_pin, fabric_pins = corners(0, 0), "", 0
    enable_first = corners(1e9, 1e9)
    for i in range(32):
        port = f"sdram_dq[{i}]"
        pad = routed.pad(port, "LVCMOS33")
        iol = routed.io_register(port, "sdram_clk", "IREG_OREG", ["TXDATA0", "IOLDO", "INFF", "PADDI"])
        if routed.connected(iol, "TSDATA0") and routed.connected(pad, "IOLTO"):
            path = in_cell
        else:
            routed.bit(pad, "T")
            path = report.arrival(pad, "T", "posedge sdram_clk")
            fabric_pins += 1
        if path[1] > enable[1]:
            slowest_pin = port
        enable = largest(enable, path)
        enable_first = tuple(min(a, b) for a, b in zip(enable_first, path))

    out_reg = base.delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    out_ddr = base.delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    in_setup, in_hold = base.check("IOLOGIC:MODE=IREG", "DI")
    buffer_out = base.delay("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    buffer_in = base.delay("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")

    budget.figure("CK after sdram_clk at the PLL, phi", f"{phase:.3f} ns", "routed PLL settings")
    budget.figure("output register / CK ODDRX1F to IOLDO", (out_reg[1], out_ddr[1]), "timing database")
    budget.figure("LVCMOS33 output / enable / input buffer", (buffer_out[1], buffer_enable[1]),
                  f"timing database, input {buffer_in[1]:.3f} ns")
    budget.figure("DQ enable, register to I/O cell, fastest / slowest",
                  (enable_first[0], enable[1]), f"routed, {fabric_pins} of 32 in the fabric, slowest {slowest_pin}")
    budget.figure("DQ enable at the pad after its clock edge", add(enable, buffer_enable), "routed and timing database")
    budget.figure("input register setup / hold", (in_setup[1], in_hold[1]), "timing database")

    # Compare every path with CK at the pins, where the buffers of one type cancel
    skew = assumed["clock_skew"] + assumed["trace_skew"]
    clock_pad = add(phase, out_ddr, buffer_out)
    command_pad = add(out_reg, buffer_out)
    budget.row("command and write data setup", add(clock_pad, minus(command_pad),
               -skew - assumed["sdram_tis"]))
    budget.row("command and write data hold", add(period, command_pad, minus(clock_pad),
               -skew - assumed["sdram_tih"]))
    # The enables turn on enable_lead_edges before the WRITE command and its first beat
    first_beat = largest(command_pad, add(enable, buffer_enable, -design["enable_lead_edges"] * period))
    budget.row("first write beat setup, enable included", add(clock_pad, minus(first_beat),
               -skew - assumed["sdram_tis"]))
    memory_off = add(clock_pad, design["read_release_edge"] * period + assumed["sdram_thz"])
    budget.row("enable on after the memory releases DQ", add(design["read_to_enable_edges"] * period,
               enable_first, buffer_enable, minus(memory_off), -skew))
    budget.row("enable off before the memory drives DQ", add(design["write_to_read_edges"] * period, clock_pad,
               minus(add(enable, buffer_enable)), assumed["sdram_tlz"] - skew))
    arrive_late = add(clock_pad, 2 * assumed["trace_max"] + (latency - 1) * period + assumed["sdram_tac"], buffer_in)
    arrive_early = add(clock_pad, 2 * assumed["trace_min"] + latency * period + assumed["sdram_toh"], buffer_in)
    budget.row("read data setup at the input register", add(capture * period - assumed["clock_skew"],
               minus(arrive_late), minus(in_setup)))
    budget.row("read data hold at the input register", add(arrive_early, -capture * period - assumed["clock_skew"],
               minus(in_hold)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["long", "short"], required=True)
    parser.add_argument("--run", help="folder of one routed run (routed.json, report.json, pnr.log)")
    parser.add_argument("--routed")
    parser.add_argument("--report")
    parser.add_argument("--log")
    parser.add_argument("--table", default="syn/signoff.toml")
    parser.add_argument("--budget", default="syn/io_budget.toml")
    parser.add_argument("--out", help="Markdown report")
    parser.add_argument("--json", help="figures and slacks as JSON")
    args = parser.parse_args()
    routed_path = args.routed or (args.run and f"{args.run}/routed.json")
    report_path = args.report or (args.run and f"{args.run}/report.json")
    log_path = args.log or (args.run and f"{args.run}/pnr.log")
    if not (routed_path and report_path and log_path):
        parser.error("give --run or all of --routed, --report and --log")
    print(f"[io-timing] {args.variant} image, {routed_path}")
    results = {}
    try:
        table = tomllib.load(open(args.table, "rb"))
        budget_table = tomllib.load(open(args.budget, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the tables ({error})")
        return finish(args, results)

    # Read the assumed figures, each a number with its source
    assumed = {}
    for key, entry in budget_table.get("assumed", {}).items():
        if not isinstance(entry.get("value"), (int, float)) or not entry.get("source"):
            fail(f"{args.budget}: assumed figure {key} needs a number and a source")
            continue
        assumed[key] = float(entry["value"])
    for key in REQUIRED:
        if key not in assumed:
            fail(f"{args.budget}: assumed figure {key} is missing")
    assumed["read_sampling"] = budget_table.get("read_sampling", [])
    for sampling in assumed["read_sampling"]:
        if sampling.get("mode") not in ("edge", "late") or not isinstance(sampling.get("sck_mhz"), (int, float)):
            fail(f"{args.budget}: read sampling entry {sampling} needs sck_mhz and mode edge or late")

    # Read the design figures of the budget table
    answer = budget_table.get("answer", {})
    design = budget_table.get("sdram_controller", {})
    for key in ("read_release_edge", "read_to_enable_edges", "enable_lead_edges", "write_to_read_edges"):
        if not isinstance(design.get(key), int):
            fail(f"{args.budget}: sdram_controller.{key} needs a whole number of clocks")
    for target in ("core_clk", "eth_clk", "sdram_clk"):
        if not isinstance(answer.get(target), int):
            fail(f"{args.budget}: answer.{target} needs a whole number of clocks")
    if failures:
        return finish(args, results)

    # Load the run, the cell timing of its speed grade and the RTL constants
    try:
        routed = Routed(routed_path, table)
        report = Report(report_path, log_path, table)
        speed = routed.settings.get("arch.speed", "").strip()
        device = routed.settings.get("arch.type", "").strip()
        if speed != table["device"]["speed"] or device != "lfe5u_85f":
            raise Missing(f"the run is for {device} speed {speed}, the sign-off is lfe5u_85f speed "
                          f"{table['device']['speed']}")
        base = Database(Path(table["device"]["iodb"]).parents[1] / "timing" / f"speed_{speed}" / "cells.json")
        plls = routed.pll_outputs(clock_mhz(table, "ref_clk", args))
        for clock in ("eth_clk", "eth_clk90", "bus_clk", "core_clk", "sdram_clk", "sdram_clk_shifted"):
            if clock not in plls:
                raise Missing(f"no PLL output drives {clock}")
            planned = clock_mhz(table, clock, args)
            if abs(plls[clock]["mhz"] - planned) > planned * 1e-3:
                raise Missing(f"{clock} runs at {plls[clock]['mhz']:.3f} MHz, the plan says {planned}")
        dummy = rtl_value("rtl/shell/qspi_port.sv", r"localparam int DUMMY_CYCLES\s*=\s*(\d+)")
        half_period = rtl_value("rtl/shell/mdio_master.sv", r"parameter int HALF_PERIOD\s*=\s*(\d+)")
        capture = rtl_value("rtl/shell/sdram_ctrl.sv", r"parameter int READ_CAPTURE\s*=\s*(\d+)")
        latency = rtl_value("rtl/shell/sdram_ctrl.sv", r"localparam int CAS_LATENCY\s*=\s*(\d+)")
        for path, name in (("rtl/shell/capture_top.sv", "READ_CAPTURE"), ("rtl/shell/mac_top.sv", "HALF_PERIOD")):
            if name in Path(path).read_text():
                raise Missing(f"{path} overrides {name}, the budget reads the default only")
    except (Missing, OSError, ValueError, KeyError, StopIteration) as error:
        fail(f"cannot set up the budgets ({error})")
        return finish(args, results)

    # Work out each interface, and go on to the next one after an error
    checks = [
        ("ADC 0 capture", lambda b: check_adc(b, routed, report, base, assumed, 0,
                                              clock_mhz(table, "adc0_clk", args))),
        ("ADC 1 capture", lambda b: check_adc(b, routed, report, base, assumed, 1,
                                              clock_mhz(table, "adc1_clk", args))),
        ("RGMII transmit", lambda b: check_rgmii(b, routed, report, base, assumed, plls)),
        ("QSPI host port", lambda b: check_qspi(b, routed, report, base, assumed,
                                                clock_mhz(table, "qspi_sck", args), plls, answer, dummy)),
        ("MDIO", lambda b: check_mdio(b, routed, report, base, assumed, plls, half_period)),
        ("SDRAM", lambda b: check_sdram(b, routed, report, base, assumed, plls, capture, latency, design)),
    ]
    say(f"# External interface timing, {args.variant}-hop image")
    say()
    say(f"Run: `{routed_path}`")
    for interface, check in checks:
        budget = Budget(interface)
        print(f"[io-timing] {interface}")
        try:
            check(budget)
        except (Missing, KeyError, ValueError, IndexError, TypeError, ZeroDivisionError) as error:
            fail(f"{interface}: {error}")
        say()
        say(f"## {interface}")
        say()
        say("| FPGA-side figure | Value | Source |")
        say("|---|---|---|")
        for what, value, source in budget.figures:
            say(f"| {what} | {value} | {source} |")
        say()
        say("| Budget | Slack ns | Verdict |")
        say("|---|---:|---|")
        results[interface] = {"figures": budget.figures, "slacks": {}}
        for what, slack in budget.rows:
            verdict = "PASS" if slack >= 0 else "FAIL"
            say(f"| {what} | {slack:.3f} | {verdict} |")
            results[interface]["slacks"][what] = round(slack, 4)
            if slack < 0:
                fail(f"{interface}: {what} misses by {-slack:.3f} ns")
        if not budget.rows:
            fail(f"{interface}: no budget was computed")

    say()
    say("Assumed figures:")
    say()
    for key, entry in budget_table["assumed"].items():
        say(f"- {key} = {entry['value']}: {entry.get('what')} (assumed, from {entry['source']})")
    return finish(args, results)


def clock_mhz(table, name, args):
    return next(c[f"{args.variant}_mhz"] for c in table["clock"] if c["name"] == name)


def finish(args, results):
    say()
    say(f"Verdict: {'FAIL' if failures else 'PASS'}")
    for message in failures:
        lines.append(f"- {message}")
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    if args.json:
        Path(args.json).write_text(json.dumps({"variant": args.variant, "results": results,
                                               "failures": failures}, indent=1) + "\n")
    if failures:
        print(f"[io-timing] FAILED with {len(failures)} errors")
        return 1
    print("[io-timing] passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
