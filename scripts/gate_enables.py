#!/usr/bin/env python3
"""Clock gate enables of a netlist, as probes for the reset check"""

import re
import sys

GATE_CELL = re.compile(r"sg13g2_\w*gcp\w*$")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+\s|\w+)\s*\(", re.M | re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter",
            "localparam", "specify", "initial", "always", "function", "task", "generate", "genvar"}


def fail(message):
    sys.exit(f"gate_enables: {message}")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name.strip() + " " if name.startswith("\\") else name


if len(sys.argv) != 3:
    sys.exit("usage: gate_enables.py NETLIST INCLUDE")
source, target = sys.argv[1:]
try:
    text = open(source).read()
except OSError as error:
    fail(f"cannot read {source}: {error}")

# Read the instances of each module
modules = {}
for module in MODULE.finditer(text):
    instances = []
    for instance in INSTANCE.finditer(module.group(2)):
        cell = plain(instance.group(1))
        if cell not in KEYWORDS:
            instances.append((cell, instance.group(2).strip()))
    modules[plain(module.group(1))] = instances
if not modules:
    fail(f"no module in {source}")

# Find the top, which no other module instantiates
used = {cell for instances in modules.values() for cell, _ in instances}
tops = [name for name in modules if name not in used]
if len(tops) != 1:
    fail(f"{len(tops)} top modules in {source}: {' '.join(tops)}")

# Collect every clock gate cell below the top
gates = []
pending = [(tops[0], [])]
while pending:
    module, path = pending.pop()
    for cell, name in modules[module]:
        if cell in modules:
            pending.append((cell, path + [name]))
        elif GATE_CELL.match(cell):
            gates.append(path + [name])
gates.sort(key=lambda path: [plain(name) for name in path])

# Write one probe a gate, reading its GATE pin
lines = [f"// Clock gate enables of {source}, written by scripts/gate_enables.py\n"]
for index, path in enumerate(gates):
    shown = ".".join(plain(name) for name in path).replace("\\", "\\\\").replace('"', '\\"')
    pin = "dut." + ".".join(reference(name) for name in path) + ".GATE"
    lines.append(f'reset_xcheck_gate #(.NAME("{shown}")) u_gate_{index} (.enable({pin}));\n')
with open(target, "w") as output:
    output.writelines(lines)
print(f"gate_enables: {len(gates)} clock gate enables of {source} listed in {target}")
