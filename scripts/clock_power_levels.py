#!/usr/bin/env python3
"""Clock power by level"""

import argparse
import collections
import re
import statistics
from pathlib import Path

from power_by_unit import CLOCK_PINS, OUTPUT_PINS, analyse, fail, label, read_text, say, write_table

BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate\w*)_\d+$")
SELECT = re.compile(r"g_clock_select\[(\d+)\]\.")

# Levels from the pad to the sinks
LEVELS = [
    ("pad", "Pad cell"),
    ("feed", "Buffers from the pad to the clock selects"),
    ("select", "Clock select"),
    ("logic", "Test muxes and other logic"),
    ("trunk", "Trunk buffers above the gates"),
    ("leaf", "Leaf buffers above the gates"),
    ("gate", "Clock gates"),
    ("below", "Buffers below the gates"),
    ("gated", "Flop clock pins behind a gate"),
    ("ungated", "Flop clock pins, ungated"),
    ("sram", "SRAM clock pins"),
    ("forward", "Forwarding flop and buffers"),
    ("forward_pad", "Pad cell"),
]
TO_GATES = ("pad", "feed", "select", "logic", "trunk", "leaf", "gate")
TO_SINKS = ("below", "gated", "ungated", "sram")
FORWARDED = ("forward", "forward_pad")
TREE_LEVELS = ("feed", "select", "logic", "trunk", "leaf", "below")
PARTS = ("switching", "internal", "leakage")

TIE = re.compile(r"sg13g2_tie(lo|hi)$")
CLOCK = re.compile(r"create_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^}\]\s]+)\}?\]")
GENERATED = re.compile(r"create_generated_clock\s.*-name\s+(\S+)\s.*\[get_ports\s+\{?([^}\]\s]+)\}?\]\s*$")
GROUP = re.compile(r"GROUP (\w+) (\S+)$")
COUNT = re.compile(r"CLOCK (\S+) (\S+) (\d+)$")


# Mark values under 1 uW apart from zero, since the rows below closed gates are that small
def milliwatts(value):
    if value == 0:
        return "0"
    return f"{value:,.3f}" if abs(value) >= 0.0005 else "< 0.001"


def read_clocks(folder):
    path = folder / "power" / "mode.sdc"
    say(f"reading {path}")
    clocks = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not re.match(r"\s*create_(generated_)?clock\b", line):
            continue
        match = GENERATED.match(line) or CLOCK.match(line)
        if not match:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        clocks.append({"name": match.group(1), "port": match.group(2), "generated": line.lstrip().startswith("create_gen")})
    if not clocks:
        fail(f"{path} defines no clock")
    return clocks


def read_groups(folder):
    path = folder / "power" / "clocks.log"
    say(f"reading {path}")
    lines = read_text(path).splitlines()
    if not lines or lines[-1] != "SCRIPT FINISHED":
        fail(f"{path} does not end with SCRIPT FINISHED, so it may be cut short")
    members = collections.defaultdict(set)
    registers = {}
    for number, line in enumerate(lines[:-1], 1):
        if match := GROUP.match(line):
            members[match.group(1)].add(match.group(2))
        elif match := COUNT.match(line):
            registers[match.group(1)] = int(match.group(3))
        else:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    if not members["clock"] or not registers:
        fail(f"{path} lists no clock group or no register count")
    return members["clock"], registers


def main():
    parser = argparse.ArgumentParser(description="Tabulate a sign-off run's clock power by level of the clock tree.")
    parser.add_argument("run", help="sign-off folder of the design (holds report.json, power/ and activity/)")
    parser.add_argument("netlist", help="final netlist of that run, flat, with hierarchical instance names")
    parser.add_argument("table", help="reStructuredText tables to write")
    parser.add_argument("--name", default="this run", help="name of the run in the tables")
    options = parser.parse_args()

    folder = Path(options.run)
    clocks = read_clocks(folder)
    sign_off_clock, registers = read_groups(folder)
    result = analyse(folder, options.netlist)
    cells, power, kind, loads, figures = (result[key] for key in ("cells", "power", "kind", "loads", "figures"))
    flops, rate = result["flops"], result["rate"]

    # Leave out the spare flops, whose clock pins are tied and never toggle
    spare_flops = {name for name, flop in flops.items() if name.startswith("spare_") and not flop["edges"]}
    if spare_flops:
        say(f"{len(spare_flops)} spare flops with tied clocks left out")
        flops = {name: flop for name, flop in flops.items() if name not in spare_flops}

    def outputs(name):
        return [net for pin, nets in cells[name]["pins"].items() if pin in OUTPUT_PINS for net in nets]

    # Find the pad of each clock port
    pad_of = {}
    for name, cell in cells.items():
        if kind[name] == "pad":
            for net in cell["pins"].get("pad", []):
                pad_of[net] = name
    for clock in clocks:
        if clock["port"] not in pad_of:
            fail(f"clock {clock['name']} enters on port {clock['port']}, which reaches no pad cell")
        clock["pad"] = pad_of[clock["port"]]

    # Walk each functional clock from its pad to the sinks
    place = {}
    sinks = {}
    other_loads = collections.Counter()

    def claim(name, domain, level):
        if name in place and place[name] != (domain, level):
            fail(f"{name} is reached as {place[name]} and as {(domain, level)}")
        place[name] = (domain, level)

    for clock in clocks:
        if clock["generated"]:
            continue
        pad = clock["pad"]
        claim(pad, (clock["name"], None), "pad")
        nets = cells[pad]["pins"].get("p2c", [])
        if len(nets) != 1:
            fail(f"pad {pad} of clock {clock['name']} has no single p2c net")
        work = [(nets[0], None, False)]
        seen = set()
        while work:
            net, group, behind = work.pop()
            if (net, group, behind) in seen:
                continue
            seen.add((net, group, behind))
            domain = (clock["name"], group)
            for load, pin in loads[net]:
                if kind[load] == "gate" and pin == "CLK":
                    claim(load, domain, "gate")
                    work.extend((child, group, True) for child in outputs(load))
                elif kind[load] == "tree" and pin != "S":
                    if "S" in cells[load]["pins"]:
                        select = SELECT.match(load)
                        inner = f"group {select.group(1)}" if select else load
                        claim(load, (clock["name"], inner), "select")
                        work.extend((child, inner, behind) for child in outputs(load))
                        continue
                    if not BUFFER.match(cells[load]["type"]):
                        level = "logic"
                    elif behind:
                        level = "below"
                    else:
                        drives = [(child, child_pin) for out in outputs(load) for child, child_pin in loads[out]]
                        leaf = any(kind[child] in ("flop", "sram", "gate") and child_pin in CLOCK_PINS
                                   for child, child_pin in drives)
                        level = "leaf" if leaf else "trunk"
                    claim(load, domain, level)
                    work.extend((child, group, behind) for child in outputs(load))
                elif kind[load] in ("flop", "sram") and pin in CLOCK_PINS:
                    level = "sram" if kind[load] == "sram" else "gated" if behind else "ungated"
                    if load in sinks and sinks[load] != (domain, level):
                        fail(f"sink {load} is reached as {sinks[load]} and as {(domain, level)}")
                    sinks[load] = (domain, level)
                else:
                    other_loads[cells[load]["type"]] += 1

    # Name the buffers between a pad and its clock selects
    has_select = {domain[0] for domain, level in place.values() if level == "select"}
    for name, (domain, level) in place.items():
        if domain[1] is None and domain[0] in has_select and level in ("trunk", "leaf"):
            place[name] = (domain, "feed")
    if other_loads:
        say("clock nets also reach " + ", ".join(f"{count} {cell}" for cell, count in sorted(other_loads.items())))

    # Follow each forwarded clock back from its pad through buffers to the flop that makes it
    driver = {net: name for name in cells for net in outputs(name)}
    forwarded = {}
    for clock in [clock for clock in clocks if clock["generated"]]:
        pad = clock["pad"]
        domain = (clock["name"], None)
        claim(pad, domain, "forward_pad")
        nets = cells[pad]["pins"].get("c2p", [])
        if len(nets) != 1:
            fail(f"pad {pad} of clock {clock['name']} has no single c2p net")
        source = driver.get(nets[0])
        while source is not None and kind[source] != "flop":
            if not BUFFER.match(cells[source]["type"]):
                fail(f"forwarded clock {clock['name']} comes from {source} ({cells[source]['type']}), not a flop")
            claim(source, domain, "forward")
            source = driver.get(cells[source]["pins"]["A"][0])
        if source is None:
            fail(f"no flop drives the forwarded clock {clock['name']}")
        forwarded[source] = domain

    # Leave out the tie cells on spare flops' clock pins, which drive no clock and which sign-off's clock
    # group leaves out too
    spare_ties = {name for name in cells if kind[name] == "tree" and name.startswith("spare_")
                  and TIE.match(cells[name]["type"])}
    if spare_ties:
        say(f"{len(spare_ties)} tie cells on spare flops' clock pins left out")

    # Every clock-tree cell and gate must sit on a functional clock
    network = {name for name in cells if kind[name] in ("tree", "gate")} - spare_ties
    if missing := sorted(network - place.keys()):
        fail(f"{len(missing)} clock cells lie on no functional clock, such as {missing[0]}")
    pads = {name for name, (_, level) in place.items() if level == "pad"}
    if stray := sorted(sign_off_clock - network - pads):
        fail(f"sign-off's clock group holds {len(stray)} cells that are no clock cells here, such as {stray[0]}")
    if absent := sorted(network - sign_off_clock):
        fail(f"{len(absent)} clock cells here are not in sign-off's clock group, such as {absent[0]}")
    say(f"{len(place)} clock cells on {len(clocks)} clocks, all {len(sign_off_clock)} of sign-off's clock group among them")

    # Compare the sinks with sign-off's register count of each clock, which it names by port
    counted = collections.Counter(domain[0] for domain, _ in sinks.values())
    for clock in clocks:
        if clock["generated"]:
            continue
        if clock["port"] not in registers:
            fail(f"sign-off counts no registers on port {clock['port']} of clock {clock['name']}")
        if counted[clock["name"]] != registers[clock["port"]]:
            fail(f"{counted[clock['name']]} flops and SRAMs are reached from {clock['name']}, "
                 f"against sign-off's {registers[clock['port']]} registers")
    if unclocked := sorted(set(flops) - sinks.keys()):
        fail(f"{len(unclocked)} flops take no functional clock, such as {unclocked[0]}")

    # Take each flop type's energy per clock edge from the flops whose other pins keep still. A reset pin
    # still counts as still with the one release at the start of the workload.
    still = collections.defaultdict(list)
    seconds = figures["workload_ns"] * 1e-9
    for name, flop in flops.items():
        pins = [pin for pin in cells[name]["pins"] if pin != "CLK"]
        if flop["edges"] and all(rate(name, pin) * seconds <= 2 for pin in pins):
            still[flop["type"]].append(flop["internal"] / flop["edges"])
    energy = {}
    for cell_type in sorted({flop["type"] for flop in flops.values()}):
        if not still[cell_type]:
            fail(f"no {cell_type} keeps its pins still over the workload, so its energy per clock edge is unknown")
        energy[cell_type] = statistics.median(still[cell_type])
    say("energy per clock edge " + ", ".join(f"{cell_type} {value * 1e15:.2f} fJ" for cell_type, value in energy.items()))

    # Share out each instance's power over the levels
    rows = collections.defaultdict(collections.Counter)
    data_share = 0.0
    for name, (domain, level) in place.items():
        row = rows[domain, level]
        row["cells"] += 1
        row["switching"] += power[name]["switching"]
        row["internal"] += power[name]["internal"]
        row["leakage"] += power[name]["total"] - power[name]["switching"] - power[name]["internal"]
    for name, (domain, level) in sinks.items():
        row = rows[domain, level]
        row["cells"] += 1
        if level == "sram":
            row["internal"] += power[name]["internal"]
            continue
        clock_part = min(power[name]["internal"], energy[cells[name]["type"]] * flops[name]["edges"])
        row["internal"] += clock_part
        data_share += power[name]["internal"] - clock_part
    for name, domain in forwarded.items():
        clock_part = min(power[name]["internal"], energy[cells[name]["type"]] * flops[name]["edges"])
        row = rows[domain, "forward"]
        row["cells"] += 1
        row["switching"] += power[name]["switching"]
        row["internal"] += power[name]["internal"] - clock_part
        data_share -= power[name]["internal"] - clock_part
    for row in rows.values():
        row["total"] = sum(row[part] for part in PARTS)

    # Hold the tree and the gates to the sums by unit and to sign-off's clock class
    tree_mw = sum(unit["tree"] for unit in result["table"].values())
    gate_mw = sum(unit["gate"] for unit in result["table"].values())
    here_tree = sum(row["total"] for (_, level), row in rows.items() if level in TREE_LEVELS) * 1e3
    here_gate = sum(row["total"] for (_, level), row in rows.items() if level == "gate") * 1e3
    for figure, mine, theirs in (("clock tree", here_tree, tree_mw), ("clock gates", here_gate, gate_mw),
                                 ("clock class", here_tree + here_gate, figures["clock_power_mw"])):
        say(f"{figure:12} by level {mine:8.3f} mW, by unit or sign-off {theirs:8.3f} mW")
        if abs(mine - theirs) > 5e-4 + 1e-5 * abs(theirs):
            fail(f"the {figure} adds up to {mine:.3f} mW by level against {theirs:.3f} mW")

    # Order the domains as the clocks come, with each clock's shared part first
    domains = []
    for clock in clocks:
        inner = sorted({domain for domain, _ in rows if domain[0] == clock["name"]},
                       key=lambda domain: (domain[1] is not None, domain[1] or ""))
        domains.extend(inner)

    def domain_label(domain):
        name, group = domain
        if group is None:
            return f"``{name}``, shared" if any(other[0] == name and other[1] for other in domains) else f"``{name}``"
        return f"``{name}``, {group}"

    all_mw = sum(row["total"] for row in rows.values()) * 1e3
    chip_mw = figures["power_mw"]

    def fields(row):
        return ([f"{row['cells']:,}"] + [milliwatts(row[part] * 1e3) for part in PARTS + ("total",)] +
                [f"{100 * row['total'] * 1e3 / all_mw:.2f}", f"{100 * row['total'] * 1e3 / chip_mw:.2f}"])

    header = ["Cells or pins", "Switching", "Internal", "Leakage", "Total", "Of clock power (%)", "Of the chip (%)"]
    widths = [10, 10, 10, 10, 10, 10, 10]
    out = open(options.table, "w")
    out.write(f".. Generated by scripts/clock_power_levels.py from {options.run} and {options.netlist}, do not edit.\n\n")

    # Levels over all clocks
    say("clock power by level")
    table = []
    for part_name, part in (("Pad to the gates", TO_GATES), ("Gates to the sinks", TO_SINKS),
                            ("Forwarded clocks", FORWARDED)):
        total = collections.Counter()
        for key, name in LEVELS:
            if key not in part:
                continue
            row = collections.Counter()
            for (_, level), values in rows.items():
                if level == key:
                    row.update(values)
            total.update(row)
            table.append([name] + fields(row))
        table.append([f"*{part_name}*"] + fields(total))
    everything = collections.Counter()
    for values in rows.values():
        everything.update(values)
    table.append(["*All clock power*"] + fields(everything))
    out.write(f"Clock power by level in mW, {options.name}\n\n")
    write_table(out, ["Level"] + header, [30] + widths, table)

    # Levels of each clock and group
    table = []
    for domain in domains:
        total = collections.Counter()
        first = True
        for key, name in LEVELS:
            if (domain, key) not in rows:
                continue
            total.update(rows[domain, key])
            table.append([domain_label(domain) if first else "", name] + fields(rows[domain, key]))
            first = False
        table.append(["", "*All*"] + fields(total))
    out.write(f"Clock power by clock, group and level in mW, {options.name}\n\n")
    write_table(out, ["Clock", "Level"] + header, [16, 30] + widths, table)

    # Reconcile with the sums by unit and with sign-off
    flop_internal = sum(flop["internal"] for flop in flops.values()) * 1e3
    sinks_mw = sum(row["internal"] for (_, level), row in rows.items() if level in ("gated", "ungated")) * 1e3
    table = [["Clock tree", "``power_by_unit.py``", milliwatts(tree_mw), milliwatts(here_tree)],
             ["Clock gates", "``power_by_unit.py``", milliwatts(gate_mw), milliwatts(here_gate)],
             ["Clock class", "sign-off", milliwatts(figures["clock_power_mw"]), milliwatts(here_tree + here_gate)],
             ["Flops' internal power, of it in clock edges", "``power_by_unit.py``", milliwatts(flop_internal),
              milliwatts(sinks_mw)]]
    out.write(f"Clock cells by level against their sums by unit and sign-off's class in mW, {options.name}\n\n")
    write_table(out, ["Figure", "From", "Whole", "By level"], [40, 20, 14, 14], table)

    # Units of each clock and group
    table = []
    for domain in domains:
        members = [name for name, (place_domain, _) in sinks.items() if place_domain == domain]
        if not members:
            continue
        units = collections.Counter(result["unit"][name] for name in members)
        named = [f"{label(unit)} ({count:,})" for unit, count in units.most_common() if 20 * count >= len(members)]
        table.append([domain_label(domain), f"{sum(1 for name in members if kind[name] == 'flop'):,}",
                      f"{sum(1 for name in members if kind[name] == 'sram'):,}", ", ".join(named)])
    out.write(f"Flops and SRAMs of each clock and group, with the units that hold 5% of them or more, {options.name}\n\n")
    write_table(out, ["Clock", "Flops", "SRAMs", "Units"], [16, 10, 10, 64], table)

    # Ungated flops by unit
    ungated = collections.defaultdict(lambda: {"flops": 0, "watts": 0.0, "clocks": set()})
    for name, (domain, level) in sinks.items():
        if level == "ungated":
            row = ungated[result["unit"][name]]
            row["flops"] += 1
            row["watts"] += min(power[name]["internal"], energy[cells[name]["type"]] * flops[name]["edges"])
            row["clocks"].add(domain_label(domain))
    table = []
    for unit, row in sorted(ungated.items(), key=lambda item: -item[1]["watts"]):
        table.append([label(unit), f"{row['flops']:,}", ", ".join(sorted(row["clocks"])), milliwatts(row["watts"] * 1e3),
                      f"{100 * row['watts'] * 1e3 / all_mw:.2f}"])
    out.write(f"Ungated flops by unit, with their clock pins' internal power, {options.name}\n\n")
    write_table(out, ["Unit", "Flops", "Clock", "Clock pins (mW)", "Of clock power (%)"], [36, 10, 24, 14, 14], table)

    # Energy per clock edge
    table = [[f"``{cell_type}``", f"{sum(1 for flop in flops.values() if flop['type'] == cell_type):,}",
              f"{len(still[cell_type]):,}", f"{energy[cell_type] * 1e15:.2f}"] for cell_type in energy]
    out.write(f"Energy per clock edge of each flop type, from the flops whose other pins keep still, {options.name}\n\n")
    write_table(out, ["Flop", "Flops", "Still", "Energy per edge (fJ)"], [30, 12, 12, 16], table)
    out.close()

    say(f"clock power {all_mw:.3f} mW of {chip_mw:.3f} mW, tree {here_tree:.3f} mW, gates {here_gate:.3f} mW, "
        f"flop clock pins {sinks_mw:.3f} mW of the flops' {flop_internal:.3f} mW internal")
    say(f"tables written to {options.table}")


if __name__ == "__main__":
    main()
