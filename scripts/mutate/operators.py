"""Planted-bug operators"""

import re

KEYWORDS = set("""
always always_comb always_ff assign begin case default else end endcase endmodule for generate
if initial int localparam logic module negedge or parameter posedge reg signed unsigned wire
unique priority casez casex inside genvar function endfunction return automatic typedef enum
struct packed bit byte integer
""".split())

# Which check should catch a planted bug in a file, cheapest first
CHECKS = [
    (r"^constraints/.*\.lpf$|^mk/flow\.mk$", "constraints"),
    (r"^rtl/core/(eq_|trk_|qam_slice)", "unit-eqtrk"),
    (r"^rtl/core/(mf_|tr_|hdr_|align_|mon_)", "unit-timing"),
    (r"^rtl/core/(fs_|dfm_|soft_|merge_|acq_)", "unit-frame"),
    (r"^rtl/shell/(pay_|gfp_|mac_|mdio|sdram_|capture_)", "unit-macsdram"),
    (r"^rtl/", "tb-long/clean_link"),
]


def check_for(path):
    for pattern, check in CHECKS:
        if re.search(pattern, path):
            return check
    return None


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


def invert_condition(line):
    match = re.search(r"\bif\s*\(", line)
    if not match:
        return None
    start = match.end() - 1
    end = closing_paren(line, start)
    if end < 0:
        return None
    return line[:start + 1] + "!(" + line[start + 1:end] + ")" + line[end:]


def off_by_one(line):
    if re.match(r"\s*(input|output|inout|logic|wire|reg)\b", line):
        return None
    code = line.split("//", 1)[0]
    for match in re.finditer(r"(?<![\w'.$\[:])(\d+)(?![\w'.:\]])", code):
        value = int(match[1])
        return line[:match.start()] + str(value + 1) + line[match.end():]
    return None


def swap_signals(line):
    code = line.split("//", 1)[0]
    ports = list(re.finditer(r"\.(\w+)\s*\(\s*(\w+)\s*\)", code))
    if len(ports) >= 2 and ports[0][2] != ports[1][2]:
        first, second = ports[0], ports[1]
        return (line[:first.start(2)] + second[2] + line[first.end(2):second.start(2)]
                + first[2] + line[second.end(2):])
    match = re.search(r"(<=|(?<![<>=!])=(?!=))(.*);", code)
    if not match:
        return None
    names = []
    for token in re.finditer(r"(?<![\w'$.])([A-Za-z_]\w*)(?!\s*\()", match[2]):
        if token[1] not in KEYWORDS and token[1] not in [n[1] for n in names]:
            names.append(token)
        if len(names) == 2:
            break
    if len(names) < 2:
        return None
    # Skip operands of a commutative operator, whose swap would be an equivalent mutant
    between = re.sub(r"[\s()]", "", match[2][names[0].end(1):names[1].start(1)])
    if not (between in ("-", "<", ">", "<=", ">=", "<<", ">>", ">>>", "<<<", "/", "%", "-$signed")
            or "?" in between or ":" in between or "," in between):
        return None
    offset = match.start(2)
    first, second = names
    text = line
    return (text[:offset + first.start(1)] + second[1] + text[offset + first.end(1):offset + second.start(1)]
            + first[1] + text[offset + second.end(1):])


def change_operator(line):
    code = line.split("//", 1)[0]
    for old, new in ((" + ", " - "), (" - ", " + "), ("&&", "||"), ("||", "&&"),
                     ("==", "!="), ("!=", "=="), (" & ", " | "), (" | ", " & ")):
        index = code.find(old)
        if index >= 0:
            return line[:index] + new + line[index + len(old):]
    return None


def change_frequency(line):
    match = re.search(r'(FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)([0-9.]+)', line)
    if not match:
        return None
    value = float(match[2]) / 10
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def drop_constraint(line):
    if re.match(r"\s*(LOCATE|IOBUF|FREQUENCY)\b", line):
        return ""
    return None


def change_io_type(line):
    swaps = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match[1] not in swaps:
        return None
    return line[:match.start(1)] + swaps[match[1]] + line[match.end(1):]


def change_flow_option(line):
    if not re.match(r"(DEVICE_FLAGS|PNR_FLAGS|RELEASE_FLAGS)\s*:?=", line):
        return None
    for old, new in (("--speed 7", "--speed 8"), ("--85k", "--45k"), ("CABGA554", "CABGA381"),
                     ("--placer static", "--placer heap")):
        if old in line:
            return line.replace(old, new, 1)
    return None


def add_flow_option(line):
    if re.match(r"RELEASE_FLAGS\s*:?=", line):
        return line.rstrip("\n") + " --timing-allow-fail"
    if re.match(r"PNR_FLAGS\s*:?=", line):
        return line.rstrip("\n") + " --lpf-allow-unconstrained"
    return None


OPERATORS = {
    "rtl": [("invert-condition", invert_condition), ("off-by-one", off_by_one),
            ("swap-signals", swap_signals), ("change-operator", change_operator)],
    "lpf": [("change-frequency", change_frequency), ("drop-constraint", drop_constraint),
            ("change-io-type", change_io_type)],
    "flow": [("change-option", change_flow_option), ("add-option", add_flow_option)],
}


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path == "mk/flow.mk":
        return "flow"
    if path.endswith((".sv", ".svh", ".v")):
        return "rtl"
    return None


def skip_line(kind, line):
    stripped = line.strip()
    if not stripped or stripped.startswith(("//", "#", "/*", "*")):
        return True
    if kind == "rtl" and re.match(r"(module|endmodule|import|`|input|output|inout)\b", stripped):
        return True
    return False
