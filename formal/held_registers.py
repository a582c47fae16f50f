#!/usr/bin/env python3
"""Held-register assertions of a gated engine, for the gate proof"""

import argparse
import json
import re
import sys

ALWAYS_FF = re.compile(r"always_ff\s*@\s*\(\s*posedge\s+(\w+)")
TARGET = re.compile(r"^\s*(?:[\w', ]+:\s*)?(\w+)\s*(?:\[[^;]*?\])?\s*<=", re.M)
UNGATED_CLOCK = "free_clk"
EXEMPT_OUTPUT = "clock_request"


def fail(message):
    sys.exit(f"held_registers: FAIL {message}")


def source_targets(path, clock):
    """Names assigned in the always_ff blocks on the clock, read from the source"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    starts = [(match.start(), match.group(1)) for match in ALWAYS_FF.finditer(text)]
    names = set()
    for index, (start, block_clock) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if block_clock == clock:
            names.update(TARGET.findall(text[start:end]))
    return names


def netlist_registers(path, module_name, clock):
    """Named wires driven by flops on the clock, read from the elaborated netlist"""
    try:
        module = json.load(open(path))["modules"][module_name]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read module {module_name} from {path}: {error}")
    ports = module["ports"]
    clocks = {name: ports[name]["bits"][0] for name in (clock, UNGATED_CLOCK) if name in ports}
    if clock not in clocks:
        fail(f"{module_name} has no port {clock}")

    # Sort the flops by clock
    clock_bits = set()
    for name, cell in module["cells"].items():
        if cell["type"].startswith("$") and "latch" in cell["type"]:
            fail(f"{module_name} has a latch {name}, which the proof cannot hold")
        if "CLK" not in cell["connections"]:
            continue
        driver = cell["connections"]["CLK"][0]
        if driver not in clocks.values():
            fail(f"flop {name} runs on a clock that is neither {clock} nor {UNGATED_CLOCK}")
        if driver == clocks[clock]:
            clock_bits.update(cell["connections"]["Q"])

    # Name the registers and the outputs
    wires = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            wires[name] = net["bits"]
    outputs = {name: len(port["bits"]) for name, port in ports.items() if port["direction"] == "output"}
    return ports, wires, clock_bits, outputs


def assertions(names):
    block = [f"always_ff @(posedge {clock}) begin", "  if (past_valid && gated_cycle && rst_n) begin"]
    for name in names:
        block.append(f"    {name}_held: assert ({name} == $past({name}));")
    return block + ["  end", "end"]


def declaration(name, width):
    return f"logic {name};" if width == 1 else f"logic [{width - 1}:0] {name};"


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="elaborated engine, Yosys JSON")
parser.add_argument("source", help="engine source")
parser.add_argument("module", help="engine module")
parser.add_argument("include", help="harness include to write")
parser.add_argument("--stale", default="", help="registers known to change without a clock request, comma-separated")
arguments = parser.parse_args()
netlist, source, module_name, include = arguments.netlist, arguments.source, arguments.module, arguments.include
stale = [name for name in arguments.stale.split(",") if name]
clock = "clk"
print(f"held_registers: {module_name}, flops on {clock} from {netlist}, always_ff targets from {source}")

targets = source_targets(source, clock)
ports, wires, clock_bits, outputs = netlist_registers(netlist, module_name, clock)

# Match the source's registers against the netlist's flops
if not targets:
    fail(f"no always_ff target on {clock} in {source}")
if not clock_bits:
    fail(f"no flop on {clock} in {module_name}")
for name in sorted(targets):
    if name not in wires:
        fail(f"register {name} of the source is not in the netlist")
    if not set(wires[name]) <= clock_bits:
        fail(f"register {name} of the source is not all flops on {clock}")
covered = set()
for name in targets:
    covered.update(wires[name])
missing = clock_bits - covered
if missing:
    names = sorted({name for name, bits in wires.items() if set(bits) & missing})
    fail(f"{len(missing)} flop bits on {clock} are in no listed register: {', '.join(names)}")

registers = sorted(targets)
for name in stale:
    if name not in targets:
        fail(f"stale register {name} is not a register on {clock}")
checked_outputs = sorted(name for name in outputs if name != EXEMPT_OUTPUT and name not in targets)
register_bits = sum(len(wires[name]) for name in registers)
print(f"held_registers: {len(registers)} registers ({register_bits} bits) and {len(checked_outputs)} other outputs")
if stale:
    print(f"held_registers: {len(stale)} listed as stale: {', '.join(stale)}")

# Write the engine instance and its assertions
lines = [
    f"// Generated by formal/held_registers.py from {source}; do not edit",
    "",
]
for name in sorted(outputs):
    lines.append(declaration(name, outputs[name]))
for name in registers:
    if name not in outputs:
        lines.append(declaration(name, len(wires[name])))
lines += ["", f"{module_name} engine ("]
connections = []
for name, port in ports.items():
    signal = clock if name == UNGATED_CLOCK else name
    connections.append(f"  .{name} ({signal})")
for name in registers:
    if name not in outputs:
        connections.append(f"  .{name} ({name})")
lines.append(",\n".join(connections))
lines += [
    ");",
    "",
    "logic past_valid = 1'b0;",
    "",
    f"always_ff @(posedge {clock}) begin",
    "  past_valid <= 1'b1;",
    "end",
    "",
    "// Start from reset",
    f"always_ff @(posedge {clock}) begin",
    "  if (!past_valid) begin",
    "    assume (!rst_n);",
    "  end",
    "end",
    "",
    "logic gated_cycle;",
    "",
    f"always_ff @(posedge {clock}) begin",
    f"  gated_cycle <= rst_n && !{EXEMPT_OUTPUT};",
    "end",
    "",
    "// Reach a gated cycle on an enabled link, so that the proof is not vacuous",
    "`ifdef CHECK_COVER",
    f"always_ff @(posedge {clock}) begin",
    "  gated_cycle_reached: cover (past_valid && gated_cycle && rst_n && enable);",
    "end",
    "`elsif CHECK_STALE",
    "// Check the stale registers alone, so that the proof of the others stays inductive",
]
lines += assertions(stale)
lines += ["`else", "// Hold every register and output after a cycle without a clock request"]
lines += assertions([name for name in registers + checked_outputs if name not in stale])
lines += ["`endif", ""]

with open(include, "w") as handle:
    handle.write("\n".join(lines))
print(f"held_registers: wrote {include}")
