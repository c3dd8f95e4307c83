#!/usr/bin/env python3
"""Equivalence check of the carry trim on a small netlist."""

# The case is synthesized for ECP5, trimmed with scripts/trim_carry.py, and both
# netlists are simulated side by side with the cell models of Yosys on random
# and corner inputs. A copy of the trimmed netlist with one carry table bit
# flipped must then fail, to show that the comparison can see a fault. The same
# chains behind registers then go through scripts/prove_trim.py, which must
# prove the trim and refuse each of its planted faults.

import json
import os
import random
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE = os.path.join(ROOT, "tests", "cases", "carry_chains.sv")
REGISTERED = os.path.join(ROOT, "tests", "cases", "carry_registered.sv")
VECTORS = 4000
PLANTED = ("carry", "input", "sum")


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"error: {' '.join(command[:2])} failed")
    return result.stdout


def netlist_verilog(json_path, name, work):
    # Give unconnected outputs a wire of their own, which write_verilog needs
    with open(json_path) as handle:
        design = json.load(handle)
    module = design["modules"]["carry_chains"]
    next_bit = 1 + max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
                       for bit in bits if isinstance(bit, int))
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output" and bits == ["x"]:
                cell["connections"][port] = [next_bit]
                next_bit += 1
    wired = os.path.join(work, f"{name}.json")
    with open(wired, "w") as handle:
        json.dump(design, handle)

    output = os.path.join(work, f"{name}.v")
    run(["yosys", "-q", "-p", f"read_json {wired}; rename carry_chains {name}; write_verilog -noattr {output}"],
        work)
    return output


def write_bench(work, ports):
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    rng = random.Random(7)
    lines = ["`timescale 1ns/1ps", "module bench;"]
    for name, width in inputs:
        lines.append(f"    reg [{width - 1}:0] {name};")
    for name, width in outputs:
        lines.append(f"    wire [{width - 1}:0] {name}_before, {name}_after;")
    connect = lambda suffix: ", ".join(
        [f".{n}({n})" for n, _ in inputs] + [f".{n}({n}_{suffix})" for n, _ in outputs])
    lines.append(f"    netlist_before original ({connect('before')});")
    lines.append(f"    netlist_after trimmed ({connect('after')});")
    lines.append("    integer errors = 0;")
    lines.append("    task check; begin #1;")
    for name, _ in outputs:
        lines.append(f"        if ({name}_before !== {name}_after) begin errors = errors + 1; "
                     f"if (errors < 5) $display(\"mismatch {name}: %h against %h\", {name}_before, {name}_after); end")
    lines.append("    end endtask")
    lines.append("    initial begin")
    corners = [0, 1, 0x7FFF, 0x8000, 0xFFFF, 0xFFFE, 0x5555, 0xAAAA]
    for index in range(VECTORS):
        for name, width in inputs:
            if index < len(corners) ** 2 and width == 16:
                value = corners[index % len(corners)] if name == "a" else corners[index // len(corners) % len(corners)]
            else:
                value = rng.getrandbits(width)
            lines.append(f"        {name} = {width}'h{value & ((1 << width) - 1):x};")
        lines.append("        check;")
    lines.append(f"        if (errors == 0) $display(\"PASS {VECTORS} vectors\");")
    lines.append("        else $display(\"FAIL %0d mismatches\", errors);")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("endmodule")
    path = os.path.join(work, "bench.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(work, before_v, after_v, bench):
    datdir = run(["yosys-config", "--datdir"], work).strip()
    # Take LUT4 and CCU2C only, because cells_sim_ecp5.v includes its flip-flop models twice
    models = [os.path.join(datdir, "lattice", name) for name in ("common_sim.vh", "ccu2c_sim.vh")]
    for path in models:
        if not os.path.exists(path):
            sys.exit(f"error: {path} is missing")
    binary = os.path.join(work, "bench.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-I", os.path.dirname(models[0])] + models + [before_v, after_v, bench],
        work)
    output = run(["vvp", "-n", binary], work)
    verdict = [line for line in output.splitlines() if line.startswith(("PASS", "FAIL"))]
    if len(verdict) != 1:
        sys.stderr.write(output)
        sys.exit("error: the bench printed no verdict")
    print("[carry] " + "\n[carry] ".join(output.strip().splitlines()[-5:]))
    return verdict[0].startswith("PASS")


def prove(work):
    folder = os.path.join(work, "proof")
    os.makedirs(folder)
    before = os.path.join(folder, "before.json")
    after = os.path.join(folder, "after.json")
    print("[carry] synthesizing tests/cases/carry_registered.sv for the proof")
    run(["yosys", "-q", "-p", f"read_slang {CASE} {REGISTERED} --top carry_registered; "
         f"synth_ecp5 -nowidelut -top carry_registered; write_json {before}"], folder)
    shutil.copy(before, after)
    print(run([sys.executable, os.path.join(ROOT, "scripts", "trim_carry.py"), after, "--top", "carry_registered"],
              folder).strip())

    # Prove the trim, then see each planted fault fail the proof
    prover = [sys.executable, os.path.join(ROOT, "scripts", "prove_trim.py"), before, after, "--top", "carry_registered"]
    print(run(prover + ["--work", os.path.join(folder, "clean")], folder).strip())
    for kind in PLANTED:
        print(run(prover + ["--work", os.path.join(folder, kind), "--plant", kind], folder).strip())


def main():
    work = os.path.join(ROOT, "build", "carry_trim")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Synthesize the case and trim a copy
    print("[carry] synthesizing tests/cases/carry_chains.sv")
    before = os.path.join(work, "before.json")
    after = os.path.join(work, "after.json")
    run(["yosys", "-q", "-p", f"read_slang {CASE}; synth_ecp5 -nowidelut -top carry_chains; write_json {before}"],
        work)
    shutil.copy(before, after)
    print(run([sys.executable, os.path.join(ROOT, "scripts", "trim_carry.py"), after, "--top", "carry_chains"],
              work).strip())

    with open(after) as handle:
        design = json.load(handle)
    module = design["modules"]["carry_chains"]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    absorbed = [cell for cell in module["cells"].values() if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"]]
    if not absorbed:
        sys.exit("error: the trim absorbed no carry input in the case, so the check shows nothing")

    # Compare the trimmed netlist with the original
    bench = write_bench(work, ports)
    before_v = netlist_verilog(before, "netlist_before", work)
    after_v = netlist_verilog(after, "netlist_after", work)
    if not simulate(work, before_v, after_v, bench):
        sys.exit("FAIL trimmed netlist differs from the original")

    # Plant a fault in the carry table of every absorbed cell and expect a miss
    for cell in absorbed:
        init = int(cell["parameters"]["INIT0"], 2)
        cell["parameters"]["INIT0"] = format(init ^ 0x9, "016b")
    faulty = os.path.join(work, "faulty.json")
    with open(faulty, "w") as handle:
        json.dump(design, handle)
    faulty_v = netlist_verilog(faulty, "netlist_after", work)
    print("[carry] planted fault: carry tables of the absorbed cells flipped")
    if simulate(work, before_v, faulty_v, bench):
        sys.exit("FAIL the comparison did not see the planted fault")
    print("[carry] planted fault caught by the simulation")

    prove(work)
    print("[carry] PASS trimmed netlist matches and is proven equal, planted faults caught")


if __name__ == "__main__":
    main()
