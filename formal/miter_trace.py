#!/usr/bin/env python3
# Mutant miter trace summary

import argparse
import re
import sys


def read_vcd(path):
    names = {}
    scope = []
    steps = []
    values = {}
    time = None
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                name = ".".join(scope[1:] + [words[4]])
                names.setdefault(words[3], []).append(re.sub(r"<(\d+)>", r"[\1]", name))
            elif words[0].startswith("#"):
                if time is not None and time % 10 == 0:
                    steps.append(dict(values))
                time = int(words[0][1:])
            elif words[0][0] == "b":
                for name in names.get(words[1], []):
                    values[name] = words[0][1:]
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in names.get(words[0][1:], []):
                    values[name] = words[0][0]
    if time is not None and time % 10 == 0:
        steps.append(dict(values))
    return steps


def number(bits):
    if set(bits) <= {"0", "1"}:
        return int(bits, 2)
    return None


def show(bits, lane=None):
    value = number(bits)
    if value is None:
        return bits
    if lane == 1:
        return "{" + ",".join(str(index) for index in range(len(bits)) if value >> index & 1) + "}"
    if lane:
        lanes = [(index, value >> (lane * index) & ((1 << lane) - 1)) for index in range(len(bits) // lane)]
        return "{" + ", ".join(f"{index}: {part}" for index, part in lanes if part) + "}"
    if len(bits) <= 4:
        return str(value)
    return f"0x{value:0{(len(bits) + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--lanes", nargs="*", default=[], metavar="PORT=BITS",
                        help="show a packed array port by its elements, one per link")
    args = parser.parse_args()
    lanes = {name: int(bits) for name, bits in (item.split("=") for item in args.lanes)}

    steps = read_vcd(args.vcd)
    if not steps:
        print(f"trace: no steps in {args.vcd}")
        return 1

    # Find the miter, which a scenario may wrap
    triggers = [name for name in steps[0] if name == "trigger" or name.endswith(".trigger")]
    if not triggers:
        print(f"trace: no miter trigger in {args.vcd}")
        return 1
    prefix = triggers[0][:-len("trigger")]
    steps = [{name[len(prefix):]: bits for name, bits in values.items() if name.startswith(prefix)} for values in steps]

    # Pair the outputs of both copies at the top of the miter
    top = [name for name in steps[0] if "." not in name or name.startswith(("in_", "gold_", "gate_"))]
    inputs = sorted(name for name in top if name.startswith("in_") and name not in ("in_clk",))
    outputs = sorted(name[5:] for name in top if name.startswith("gold_"))

    first_difference = None
    for step, values in enumerate(steps):
        changed = []
        for name in inputs:
            if step == 0 or values.get(name) != steps[step - 1].get(name):
                bits = values.get(name, "x")
                if step == 0 and number(bits) == 0:
                    continue
                changed.append(f"{name[3:]}={show(bits, lanes.get(name[3:]))}")
        differing = []
        for name in outputs:
            gold = values.get("gold_" + name)
            gate = values.get("gate_" + name)
            if gold != gate:
                differing.append(f"{name} design {show(gold, lanes.get(name))} mutant {show(gate, lanes.get(name))}")
                if first_difference is None:
                    first_difference = step
        print(f"step {step}: inputs " + (", ".join(changed) if changed else "unchanged"))
        for line in differing:
            print(f"step {step}:   differs: {line}")

    if first_difference is None:
        print("trace: no output differs in the trace")
        return 1
    print(f"trace: first output difference at step {first_difference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
