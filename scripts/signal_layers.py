#!/usr/bin/env python3
"""Signal wiring above the top routing layer"""

import os
import re
import sys

layout = os.environ["LAYERS_LAYOUT"]
allowed = os.environ["LAYERS_ALLOWED"].split()
supplies = set(os.environ["LAYERS_SUPPLIES"].split())


def fail(message):
    print(f"layers: FAIL, {message}")
    sys.exit(1)


try:
    text = open(layout).read()
except OSError as error:
    fail(f"cannot read {layout}: {error}")

# Read both net sections; pin shapes stand in PINS and are not wiring
sections = {}
for name in ("SPECIALNETS", "NETS"):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section in {layout}")
    sections[name] = (int(match.group(1)), match.group(2))

layer_word = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW) (\w+)")
checked = 0
wires = 0
above = {}
for name, (declared, body) in sections.items():
    nets = re.split(r"^\s*- ", body, flags=re.M)[1:]
    if len(nets) != declared:
        fail(f"{name} declares {declared} nets and holds {len(nets)}")
    for net in nets:
        net_name = net.split(None, 1)[0]
        use = re.search(r"\+ USE (\w+)", net)
        if net_name in supplies or (use and use.group(1) in ("POWER", "GROUND")):
            continue
        checked += 1
        for layer in layer_word.findall(net):
            wires += 1
            if layer not in allowed:
                above.setdefault(net_name, set()).add(layer)

print(f"layers: {checked} signal nets, {wires} wire and via segments read in {layout}")
if wires == 0:
    fail("no signal wiring found")
if above:
    first = ", ".join(f"{net} on {'/'.join(sorted(layers))}" for net, layers in sorted(above.items())[:5])
    fail(f"{len(above)} signal nets wired above {allowed[-1]}: {first}")
print(f"layers: pass, no signal net wired above {allowed[-1]}")
