#!/usr/bin/env python3
"""Core port check before the join"""

import json
import sys

shell_path, core_path = sys.argv[1:3]
shell = json.load(open(shell_path))["modules"]
core = json.load(open(core_path))["modules"]

if "rx_core" not in shell:
    sys.exit(f"error: {shell_path} has no rx_core black box")
if "rx_core" not in core:
    sys.exit(f"error: {core_path} has no module rx_core")


def ports(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


expected, found = ports(shell["rx_core"]), ports(core["rx_core"])
problems = []
for name in sorted(set(expected) | set(found)):
    if expected.get(name) != found.get(name):
        problems.append(f"  {name}: shell expects {expected.get(name)}, core has {found.get(name)}")
if problems:
    print("error: rx_core ports differ from the shell-to-core table")
    print("\n".join(problems))
    sys.exit(1)
print(f"[flow] rx_core matches the shell-to-core table ({len(found)} ports)")
