#!/usr/bin/env python3
"""Spare cell groups of a layout"""

import argparse
import re
import sys
from collections import Counter, defaultdict

import numpy

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_OUTPUT = {"sg13g2_tielo": ("L_LO", "low"), "sg13g2_tiehi": ("L_HI", "high")}

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="DEF of the routed layout")
parser.add_argument("--placed", help="DEF of global placement, where the groups were fixed")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--lef", action="append", required=True)
options = parser.parse_args()


def give_up(message):
    print(f"spares: ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        give_up(f"cannot read {path}: {error}")


# Read the plan from the layout settings
settings = read(options.settings)


def setting(name):
    match = re.search(r"^set " + name + r" (\{[^}]*\}|\S+)", settings, re.M)
    if match is None:
        give_up(f"{options.settings} sets no {name}")
    return match.group(1).strip("{}").split()


mix_words = setting("spare_mix")
plan = {mix_words[k]: int(mix_words[k + 1]) for k in range(0, len(mix_words), 2)}
high_pins = set(setting("spare_high_pins"))
reach = float(setting("spare_reach")[0])
least_groups = int(setting("spare_groups")[0])
tie_fanout = int(setting("spare_tie_fanout")[0])
print(f"spares: plan of {least_groups} groups of {sum(plan.values())} cells in {len(plan)} kinds, reach {reach:.0f} um")

# Read cell sizes, classes and pin directions from the LEFs
masters = {}
for path in options.lef:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", read(path), re.M | re.S):
        body = match.group(2)
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
        pins = {pin: direction for pin, direction in
                re.findall(r"^\s*PIN (\S+)\s.*?DIRECTION (\w+)", body, re.M | re.S)}
        uses = {pin for pin, use in re.findall(r"^\s*PIN (\S+)\s.*?USE (\w+)", body, re.M | re.S)
                if use in ("POWER", "GROUND")}
        masters[match.group(1)] = {
            "size": tuple(float(value) for value in size.groups()) if size else (0.0, 0.0),
            "class": kind.group(1) if kind else "",
            "inputs": {pin for pin, direction in pins.items() if direction == "INPUT" and pin not in uses},
            "outputs": {pin for pin, direction in pins.items() if direction == "OUTPUT"}}
for master in list(plan) + list(TIE_OUTPUT):
    if master not in masters:
        give_up(f"no LEF view of {master}")


# Read the components and the nets of a DEF
def read_layout(path):
    print(f"spares: reading {path}")
    components = {}
    nets = {}
    pins_on = defaultdict(dict)
    units = None
    section = None
    entry = ""
    with open(path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                entry = stripped
            elif entry:
                entry += " " + stripped
            if not entry.endswith(";"):
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
                if match is None:
                    match = re.match(r"- (\S+) (\S+)", entry)
                    if match is None:
                        give_up(f"unparsed component in {path}: {entry[:80]}")
                    components[match.group(1).replace("\\", "")] = (match.group(2), "UNPLACED", 0, 0, "N")
                else:
                    name, master, status, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
            else:
                head = entry.split("+", 1)[0]
                name = head.split()[1]
                use = re.search(r"\+ USE (\w+)", entry)
                connections = [(inst.replace("\\", ""), pin) for inst, pin in
                               re.findall(r"\( (\S+) (\S+) \)", head) if inst != "PIN"]
                nets[name] = {"use": use.group(1) if use else "SIGNAL", "pins": connections}
                for inst, pin in connections:
                    pins_on[inst][pin] = name
            entry = ""
    if units is None or not components or not nets:
        give_up(f"{path} holds no units, components or nets")
    return units, components, nets, pins_on


units, components, nets, pins_on = read_layout(options.layout)
print(f"spares: {len(components)} components, {len(nets)} nets")

# Sort the spares into groups
groups = defaultdict(Counter)
spares = {}
ties = {}
for name, (master, status, x, y, orient) in components.items():
    match = SPARE.match(name)
    if match is None:
        continue
    if master in TIE_OUTPUT:
        ties[name] = master
    else:
        spares[name] = master
        groups[int(match.group(1))][master] += 1
failures = []
print(f"spares: {len(spares)} spares and {len(ties)} tie cells in {len(groups)} groups")
for master, count in plan.items():
    total = sum(group[master] for group in groups.values())
    print(f"spares: {master:16s} {total:5d} cells, {count} a group")

# Judge the count and mix of every group
strangers = sorted({master for group in groups.values() for master in group} - set(plan))
if strangers:
    failures.append(f"spares of cells outside the plan: {' '.join(strangers)}")
complete = [number for number, group in groups.items() if all(group[m] >= count for m, count in plan.items())]
for number, group in sorted(groups.items()):
    short = [f"{master} {group[master]} of {count}" for master, count in plan.items() if group[master] < count]
    if short:
        failures.append(f"group {number} is short of {', '.join(short)}")
if len(complete) < least_groups:
    failures.append(f"{len(complete)} complete groups, {least_groups} planned")


# Tie cell that drives a net alone, and its level
def tie_level(net_name):
    drivers = []
    for inst, pin in nets[net_name]["pins"]:
        master = components.get(inst, ("",))[0]
        if pin in masters.get(master, {"outputs": set()})["outputs"]:
            drivers.append((inst, master, pin))
    if len(drivers) == 1 and drivers[0][1] in TIE_OUTPUT and drivers[0][2] == TIE_OUTPUT[drivers[0][1]][0]:
        return TIE_OUTPUT[drivers[0][1]][1]
    return None


# Judge every spare's pins: inputs on a tie cell at the inactive level, outputs open, no clock or scan net
untied = connected = clocked = chained = 0
for name, master in sorted(spares.items()):
    for pin in sorted(masters[master]["inputs"]):
        net = pins_on[name].get(pin)
        if net is None:
            failures.append(f"{name}/{pin} is unconnected")
            untied += 1
            continue
        if nets[net]["use"] == "CLOCK":
            failures.append(f"{name}/{pin} is on clock net {net}")
            clocked += 1
        if nets[net]["use"] == "SCAN" or any(p in ("SCD", "SCE") for _, p in nets[net]["pins"]):
            failures.append(f"{name}/{pin} is on scan net {net}")
            chained += 1
        level = tie_level(net)
        wanted = "high" if pin in high_pins else "low"
        if level != wanted:
            failures.append(f"{name}/{pin} is on {net}, not tied {wanted}")
            untied += 1
    for pin in sorted(masters[master]["outputs"]):
        net = pins_on[name].get(pin)
        if net is not None and len(nets[net]["pins"]) > 1:
            failures.append(f"{name}/{pin} drives {net}")
            connected += 1
            if nets[net]["use"] == "CLOCK":
                clocked += 1
            if any(p in ("SCD", "SCE") for _, p in nets[net]["pins"]):
                chained += 1
print(f"spares: {untied} inputs not tied, {connected} outputs connected, "
      f"{clocked} pins on clock nets, {chained} pins on scan nets")

# Judge the tie cells' loads
for name in sorted(ties):
    net = pins_on[name].get(TIE_OUTPUT[ties[name]][0])
    loads = len(nets[net]["pins"]) - 1 if net else 0
    if loads > tie_fanout:
        failures.append(f"{name} drives {loads} pins, over the fanout limit of {tie_fanout}")
    elif loads and any(not SPARE.match(inst) for inst, _ in nets[net]["pins"]):
        failures.append(f"{name} also drives logic on {net}")

# Judge that the groups kept their cells, cells and sites from global placement
if options.placed:
    _, placed, _, _ = read_layout(options.placed)
    placed_spares = {name: value for name, value in placed.items() if SPARE.match(name)}
    removed = sorted(set(placed_spares) - set(components))
    resized = sorted(name for name in placed_spares if name in components and components[name][0] != placed_spares[name][0])
    moved = sorted(name for name in placed_spares
                   if name in components and components[name][2:] != placed_spares[name][2:])
    print(f"spares: {len(placed_spares)} at global placement, {len(removed)} removed, "
          f"{len(resized)} resized, {len(moved)} moved since")
    for kind, names in (("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"{len(names)} spare cells {kind} since global placement, {names[0]} first")
unfixed = sorted(name for name in list(spares) + list(ties) if components[name][1] not in ("FIXED", "COVER"))
if unfixed:
    failures.append(f"{len(unfixed)} spare cells not fixed, {unfixed[0]} first")


# Centre of a placed component in um
def centre(name):
    master, status, x, y, orient = components[name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


# Measure the distance from every logic cell to the nearest spare of each kind
logic = [name for name, (master, status, _, _, _) in components.items()
         if name not in spares and name not in ties and status != "UNPLACED" and master in masters
         and masters[master]["class"] == "CORE" and master not in TIE_OUTPUT]
if not logic:
    give_up("no logic cells placed")
cells = numpy.array([centre(name) for name in logic])
print(f"spares: {len(logic)} logic cells")
for master in plan:
    sites = numpy.array([centre(name) for name, kind in spares.items() if kind == master])
    if len(sites) == 0:
        failures.append(f"no {master} spares")
        continue
    nearest = numpy.empty(len(cells))
    for start in range(0, len(cells), 4096):
        chunk = cells[start:start + 4096]
        distance = numpy.abs(chunk[:, None, 0] - sites[None, :, 0]) + numpy.abs(chunk[:, None, 1] - sites[None, :, 1])
        nearest[start:start + 4096] = distance.min(axis=1)
    worst = int(nearest.argmax())
    beyond = int((nearest > reach).sum())
    print(f"spares: {master:16s} worst distance {nearest[worst]:6.1f} um from {logic[worst]}, "
          f"{beyond} cells beyond {reach:.0f} um")
    print(f"FIGURE spare_reach_{master}_um {nearest[worst]:.1f}")
    if beyond:
        failures.append(f"{beyond} logic cells have no {master} within {reach:.0f} um, "
                        f"{logic[worst]} at {nearest[worst]:.1f} um")

# Measure the area
spare_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m in spares.values())
tie_area = sum(masters[m]["size"][0] * masters[m]["size"][1] for m in ties.values())
logic_area = sum(masters[components[n][0]]["size"][0] * masters[components[n][0]]["size"][1] for n in logic)
share = 100.0 * spare_area / (spare_area + tie_area + logic_area)
print(f"spares: {spare_area:.0f} um2 of spares and {tie_area:.0f} um2 of their ties, "
      f"{share:.2f}% of {spare_area + tie_area + logic_area:.0f} um2 of standard cells")
print(f"FIGURE spare_groups {len(complete)}")
print(f"FIGURE spare_share_pct {share:.2f}")

# Judge
for failure in failures[:40]:
    print(f"spares: FAIL {failure}")
if len(failures) > 40:
    print(f"spares: FAIL {len(failures) - 40} more faults")
if failures:
    sys.exit(1)
print(f"spares: pass, {len(complete)} groups, every spare tied and open, every logic cell within {reach:.0f} um of each kind")
