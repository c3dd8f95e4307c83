#!/usr/bin/env python3
"""LPF and flow settings check"""

import argparse
import json
import re
import sys
import tomllib

IO_VOLTAGE = {
    "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5,
    "LVCMOS12": 1.2, "LVTTL33": 3.3, "LVDS": 2.5, "LVDS25": 2.5,
    "SSTL135_I": 1.35, "SSTL15_I": 1.5, "SSTL18_I": 1.8,
}

UNIT_SCALE = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}

errors = []


def fail(message):
    errors.append(message)
    print(f"  FAIL {message}")


def parse_lpf(path):
    locate, iobuf, frequency = {}, {}, []
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: cannot read ({error.strerror})")
        return None

    # Strip comments, then split into statements
    text = re.sub(r"#.*|//.*", "", text)
    statements = [s.strip() for s in text.split(";")]
    for statement in statements:
        if not statement:
            continue
        words = " ".join(statement.split())
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', words)
        if match:
            if match[1] in locate:
                fail(f"{path}: {match[1]} is located twice")
            locate[match[1]] = match[2]
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\S+)+)', words)
        if match:
            attributes = dict(item.split("=", 1) for item in match[2].split())
            iobuf.setdefault(match[1], {}).update(attributes)
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) ?(HZ|KHZ|MHZ)', words, re.I)
        if match:
            mhz = float(match[3]) * UNIT_SCALE[match[4].upper()]
            frequency.append((match[1].upper(), match[2], mhz))
            continue
        if re.match(r"(SYSCONFIG|BLOCK|USERCODE)\b", words):
            continue
        fail(f"{path}: statement not understood: {words}")
    return {"locate": locate, "iobuf": iobuf, "frequency": frequency}


def makefile_variables(path):
    variables, lines = {}, []
    try:
        raw = open(path).read()
    except OSError as error:
        fail(f"{path}: cannot read ({error.strerror})")
        return variables, lines
    raw = raw.replace("\\\n", " ")
    for number, line in enumerate(raw.splitlines(), 1):
        code = line.split("#", 1)[0].rstrip()
        lines.append((number, code))
        match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*)\s*(:=|\?=|\+=|=)\s*(.*)$", code)
        if match:
            name, operator, value = match.groups()
            if operator == "+=":
                variables[name] = (variables.get(name, "") + " " + value).strip()
            else:
                variables[name] = value.strip()
    return variables, lines


def expand(value, variables, depth=0):
    if depth > 10:
        return value
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)",
                  lambda m: expand(variables.get(m[1], ""), variables, depth + 1), value)


def check_flow(table):
    flow, device = table["flow"], table["device"]
    print(f"[constraints] flow settings in {flow['makefile']}")
    variables, lines = makefile_variables(flow["makefile"])
    if not variables:
        fail(f"{flow['makefile']}: no variables found")
        return

    device_flags = expand(variables.get(flow["device_variable"], ""), variables).split()
    wanted = [device["size"], "--package", device["package"], "--speed", device["speed"]]
    for position, word in enumerate(wanted):
        if word.startswith("--") and word not in device_flags:
            fail(f"{flow['device_variable']} lacks {word}")
        elif not word.startswith("--"):
            option = wanted[position - 1]
            if option in device_flags:
                index = device_flags.index(option)
                given = device_flags[index + 1] if index + 1 < len(device_flags) else ""
                if given != word:
                    fail(f"{flow['device_variable']} has {option} {given}, expected {word}")
    sizes = [flag for flag in device_flags if re.fullmatch(r"--(12|25|45|85)k|--um.*|--um5g.*", flag)]
    if sizes != [device["size"]]:
        fail(f"{flow['device_variable']} selects device {sizes}, expected {device['size']} only")

    pnr_flags = " ".join(expand(variables.get(flow["pnr_variable"], ""), variables).split())
    if " ".join(device_flags) not in pnr_flags:
        fail(f"{flow['pnr_variable']} does not carry the device flags")
    for option in flow["required_pnr_options"]:
        if option not in pnr_flags:
            fail(f"{flow['pnr_variable']} lacks {option}")

    for option in flow["forbidden_everywhere"]:
        for number, code in lines:
            if option in code:
                fail(f"{flow['makefile']}:{number} uses {option}")
    for name in flow["release_variables"]:
        value = expand(variables.get(name, ""), variables)
        for option in flow["forbidden_in_release"]:
            if option in value:
                fail(f"release variable {name} contains {option}")
    # The allow-fail option may only be defined in the first-run variable
    for option in flow["forbidden_in_release"]:
        for number, code in lines:
            if option in code and not code.startswith("FIRST_RUN_FLAGS"):
                fail(f"{flow['makefile']}:{number} uses {option} outside FIRST_RUN_FLAGS")


def top_ports(netlist_path):
    try:
        netlist = json.load(open(netlist_path))
    except (OSError, ValueError) as error:
        fail(f"{netlist_path}: cannot read the netlist ({error})")
        return None
    tops = [module for module in netlist["modules"].values()
            if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    if len(tops) != 1:
        fail(f"{netlist_path}: expected one top module, found {len(tops)}")
        return None
    ports = {}
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and offset == 0:
            ports[name] = port["direction"]
        else:
            for index in range(width):
                ports[f"{name}[{offset + index}]"] = port["direction"]
    return ports


def top_ports_from_source(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: cannot read the top level ({error.strerror})")
        return None
    text = re.sub(r"//.*", "", text)
    header = re.search(r"\bmodule\s+triller_top\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path}: no ANSI port list of triller_top found")
        return None
    ports = {}
    for item in header[1].split(","):
        item = " ".join(item.split())
        if not item:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(?:(?:logic|wire|tri|var)\s*)?(?:signed\s*)?"
                             r"(?:\[(\d+):(\d+)\]\s*)?(\w+)", item)
        if not match:
            fail(f"{path}: port declaration not understood: {item}")
            continue
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{index}]"] = direction
    return ports


def load_iodb(path, package):
    iodb = json.load(open(path))
    balls = iodb["packages"][package]
    metadata = {(pio["row"], pio["col"], pio["pio"]): pio for pio in iodb["pio_metadata"]}
    return balls, metadata


def check_pins(table, lpf, ports, variant):
    path = table["lpf"][variant]
    print(f"[constraints] pins and banks in {path} ({len(ports)} port bits)")
    balls, metadata = load_iodb(table["device"]["iodb"], table["device"]["package"])
    ball_at = {(b["row"], b["col"], b["pio"]): name for name, b in balls.items()}
    vccio = {bank["number"]: bank["vccio"] for bank in table["bank"]}

    for port in sorted(ports):
        if port not in lpf["locate"]:
            fail(f"{path}: port {port} has no LOCATE")
        if "IO_TYPE" not in lpf["iobuf"].get(port, {}):
            fail(f"{path}: port {port} has no IO_TYPE")
    for name in sorted(set(lpf["locate"]) | set(lpf["iobuf"])):
        if name not in ports:
            fail(f"{path}: {name} is constrained but is no top-level port")

    used = {}
    pins_per_interface = {interface["name"]: 0 for interface in table["interface"]}
    for port, ball in sorted(lpf["locate"].items()):
        if port not in ports:
            continue
        if ball not in balls:
            fail(f"{path}: {port} on {ball}, which is no ball of {table['device']['package']}")
            continue
        if ball in used:
            fail(f"{path}: {port} and {used[ball]} share ball {ball}")
        used[ball] = port
        site = balls[ball]
        pio = metadata.get((site["row"], site["col"], site["pio"]))
        if pio is None:
            fail(f"{path}: {ball} has no PIO metadata")
            continue
        bank = pio["bank"]
        io_type = lpf["iobuf"].get(port, {}).get("IO_TYPE", "")

        interface = next((i for i in table["interface"] if re.search(i["ports"], port)), None)
        if interface is None:
            fail(f"{path}: {port} belongs to no interface of the bank plan")
            continue
        differential = io_type.startswith("LVDS")
        pins_per_interface[interface["name"]] += 2 if differential else 1
        if bank not in interface["banks"]:
            fail(f"{path}: {port} on {ball} is in bank {bank}, plan says {interface['banks']}")
        if io_type not in interface["io_types"]:
            fail(f"{path}: {port} is {io_type}, plan says {interface['io_types']}")
        if io_type not in IO_VOLTAGE:
            fail(f"{path}: {port} has unknown IO_TYPE {io_type}")
        elif bank not in vccio:
            fail(f"{path}: {port} uses bank {bank}, which the bank plan does not power")
        elif IO_VOLTAGE[io_type] != vccio[bank]:
            fail(f"{path}: {port} is {io_type} in bank {bank} at {vccio[bank]} V")

        # A differential input takes the true pad (A or C) and leaves its complement free
        if differential:
            if site["pio"] not in ("A", "C"):
                fail(f"{path}: {port} is LVDS on {ball}, which is no true (A or C) pad")
            complement = {"A": "B", "C": "D"}.get(site["pio"], "")
            partner = ball_at.get((site["row"], site["col"], complement))
            if partner is None:
                fail(f"{path}: {port} on {ball} has no complement pad")
            elif partner in lpf["locate"].values():
                fail(f"{path}: complement {partner} of {port} is used by another port")

    for special in table["function"]:
        ball = lpf["locate"].get(special["port"])
        if ball is None or ball not in balls:
            fail(f"{path}: {special['port']} is not on a ball")
            continue
        site = balls[ball]
        function = metadata.get((site["row"], site["col"], site["pio"]), {}).get("function", "")
        if special["function"] not in function.split("/"):
            fail(f"{path}: {special['port']} on {ball} ({function or 'no function'}), "
                 f"needs {special['function']}")

    for interface in table["interface"]:
        count = pins_per_interface[interface["name"]]
        if count != interface["pins"]:
            fail(f"{path}: {interface['name']} uses {count} pins, plan says {interface['pins']}")
    print(f"[constraints] {len(used)} locations, "
          f"{sum(pins_per_interface.values())} pins in {len(table['interface'])} interfaces")


def check_clocks(table, lpf, variant):
    path = table["lpf"][variant]
    print(f"[constraints] clocks in {path}")
    matched = set()
    for clock in table["clock"]:
        entries = [f for f in lpf["frequency"] if re.search(clock["match"], f[1])]
        expected = clock[f"{variant}_mhz"]
        if not entries:
            if clock.get("required", True):
                fail(f"{path}: no FREQUENCY for {clock['name']}")
            continue
        for kind, name, mhz in entries:
            matched.add(name)
            if abs(mhz - expected) > 1e-4 * expected + 0.005:
                fail(f"{path}: {clock['name']} ({kind} {name}) is {mhz:g} MHz, expected {expected:g}")
            else:
                print(f"  ok   {clock['name']:18s} {mhz:g} MHz")
        if len(entries) > 1:
            fail(f"{path}: {clock['name']} has {len(entries)} FREQUENCY entries")
    for kind, name, mhz in lpf["frequency"]:
        if name not in matched:
            fail(f"{path}: FREQUENCY {kind} {name} names no clock of the clock plan")


def check_same_pins(table, lpfs):
    print("[constraints] both images on the same pins")
    long, short = lpfs["long"], lpfs["short"]
    if long["locate"] != short["locate"]:
        names = set(long["locate"].items()) ^ set(short["locate"].items())
        fail(f"LOCATE differs between the images: {sorted(names)[:6]}")
    if long["iobuf"] != short["iobuf"]:
        names = [n for n in set(long["iobuf"]) | set(short["iobuf"])
                 if long["iobuf"].get(n) != short["iobuf"].get(n)]
        fail(f"IOBUF differs between the images: {sorted(names)[:6]}")


# Bound of each kind of crossing from the periods of its two clocks
BOUND_RULES = {
    "synchronizer": lambda source, destination: min(source, destination),
    "held": lambda source, destination: destination,
    "reset": lambda source, destination: destination,
}


def check_crossing_bounds(table):
    print("[constraints] crossing bounds against their rules")
    period = {clock["name"]: 1000.0 / max(clock["long_mhz"], clock["short_mhz"]) for clock in table["clock"]}
    if not table.get("crossing"):
        fail("the table lists no crossing")
    for crossing in table.get("crossing", []):
        pair = f"{crossing.get('from')} -> {crossing.get('to')}"
        label = f"crossing {pair} ({crossing.get('what', '')})"
        unknown = [name for name in (crossing.get("from"), crossing.get("to")) if name not in period]
        kinds = crossing.get("kinds", [])
        if unknown:
            fail(f"{label} names no clock of the table: {unknown}")
            continue
        if not kinds or any(kind not in BOUND_RULES for kind in kinds):
            fail(f"{label} has kinds {kinds}, expected some of {sorted(BOUND_RULES)}")
            continue
        if "bound_ns" not in crossing:
            fail(f"{label} has no bound_ns")
            continue

        # Hold the bound to the tightest kind, allowing rounding to 0.01 ns
        rules = {kind: BOUND_RULES[kind](period[crossing["from"]], period[crossing["to"]]) for kind in kinds}
        kind = min(rules, key=rules.get)
        if crossing["bound_ns"] > rules[kind] + 0.005:
            fail(f"{label} is bounded at {crossing['bound_ns']:g} ns, its {kind} rule gives {rules[kind]:.2f} ns")
        else:
            print(f"  ok   {pair:22s} {crossing['bound_ns']:5.2f} ns, {kind} rule {rules[kind]:.2f} ns")

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="syn/signoff.toml")
    parser.add_argument("--top", default="rtl/top/triller_top.sv",
                        help="source of the top level, whose ANSI port list gives the device ports")
    parser.add_argument("--netlist", help="yosys JSON netlist to take the ports from instead")
    parser.add_argument("--crossings-only", action="store_true",
                        help="check only the crossing bounds of the table")
    args = parser.parse_args()

    table = tomllib.load(open(args.table, "rb"))
    check_crossing_bounds(table)
    if args.crossings_only:
        return finish()
    check_flow(table)

    lpfs = {variant: parse_lpf(table["lpf"][variant]) for variant in ("long", "short")}
    ports = top_ports(args.netlist) if args.netlist else top_ports_from_source(args.top)
    for variant, lpf in lpfs.items():
        if lpf is None:
            continue
        check_clocks(table, lpf, variant)
        if ports is not None:
            check_pins(table, lpf, ports, variant)
    if all(lpfs.values()):
        check_same_pins(table, lpfs)
    return finish()


def finish():
    if errors:
        print(f"[constraints] FAILED with {len(errors)} errors")
        return 1
    print("[constraints] passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
