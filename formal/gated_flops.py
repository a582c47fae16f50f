#!/usr/bin/env python3
# Clock gates as flop enables

import argparse
import re
import sys

GATE_CELL = "\\sg13g2_slgcp_1"
ENABLED = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre"}


def parse_cell(lines, start):
    # Return the cell's type, name, connections and the index after its end line
    kind, name = lines[start].split()[1:3]
    ports = {}
    index = start + 1
    while lines[index].strip() != "end":
        words = lines[index].split(None, 2)
        if words[0] == "connect":
            ports[words[1]] = words[2].strip()
        index += 1
    return kind, name, ports, index + 1


def aliases(body):
    # Join the names that module-level connections make one net
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for line in body:
        match = re.match(r"^  connect (\S+) (\S+)$", line)
        if match and not match.group(2)[0].isdigit():
            parent[find(match.group(1))] = find(match.group(2))
    return find


def convert(module_lines):
    find = aliases(module_lines)

    # Find the gates and the nets that they drive
    gates = {}
    index = 0
    while index < len(module_lines):
        if module_lines[index].startswith("  cell " + GATE_CELL + " "):
            kind, name, ports, end = parse_cell(module_lines, index)
            if set(ports) != {"\\CLK", "\\GATE", "\\SCE", "\\GCLK"}:
                raise SystemExit(f"gated_flops: gate {name} has ports {sorted(ports)}")
            gates[find(ports["\\GCLK"])] = (name, ports)
            index = end
        else:
            index += 1
    if not gates:
        return module_lines, 0

    # Give each gate an enable net, its gate and test pins together
    wires = []
    added = []
    enables = {}
    for number, (net, (name, ports)) in enumerate(sorted(gates.items())):
        wire = f"$gate_enable${number}"
        gate_pin, test_pin = ports["\\GATE"], ports["\\SCE"]
        enables[net] = (wire, ports["\\CLK"])
        wires.append(f"  wire {wire}")
        added += [f"  cell $or {wire}_or",
                "    parameter \\A_SIGNED 0", "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1", "    parameter \\B_WIDTH 1", "    parameter \\Y_WIDTH 1",
                f"    connect \\A {gate_pin}", f"    connect \\B {test_pin}",
                f"    connect \\Y {wire}", "  end"]

    # Move every flop on a gated clock to the free clock with the gate's enable
    out = []
    converted = 0
    index = 0
    while index < len(module_lines):
        line = module_lines[index]
        if not line.startswith("  cell "):
            out.append(line)
            index += 1
            continue
        kind, name, ports, end = parse_cell(module_lines, index)
        block = module_lines[index:end]
        index = end
        if kind == GATE_CELL:
            continue
        gated = [port for port, signal in ports.items() if find(signal) in enables]
        if not gated:
            out += block
            continue
        if gated != ["\\CLK"] or kind not in ENABLED:
            raise SystemExit(f"gated_flops: {kind} {name} takes a gated clock on {', '.join(gated)}")
        wire, free_clock = enables[find(ports["\\CLK"])]
        block[0] = f"  cell {ENABLED[kind]} {name}"
        block = [f"    connect \\CLK {free_clock}" if entry.startswith("    connect \\CLK ") else entry
                 for entry in block]
        block.insert(1, "    parameter \\EN_POLARITY 1")
        block.insert(-1, f"    connect \\EN {wire}")
        out += block
        converted += 1

    return out[:1] + wires + out[1:-1] + added + out[-1:], converted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.input).read().split("\n")
    result = []
    total = 0
    index = 0
    while index < len(lines):
        if lines[index].startswith("module "):
            end = lines.index("end", index)
            body, converted = convert(lines[index:end + 1])
            if converted:
                print(f"gated_flops: {lines[index].split()[1]}, {converted} flops moved behind their gate's enable")
            total += converted
            result += body
            index = end + 1
        else:
            result.append(lines[index])
            index += 1
    if total == 0:
        print("gated_flops: no flop on a gated clock")
        return 1
    open(args.output, "w").write("\n".join(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
