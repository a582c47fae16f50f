#!/usr/bin/env python3
"""Power by unit and class"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

FLOP = re.compile(r"sg13g2_s?df\w*$")
CLOCK_GATE = re.compile(r"sg13g2_\w*gcp\w*$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
PAD_CELL = re.compile(r"(sg13g2_IOPad\w+|sg13g2_Corner|sg13g2_Filler\d+|bondpad_\w+)$")
ROW_FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
ENGINE_GATE = re.compile(r"u_core\.g_(rx|tx)\[\d+\]\.u_clock_gate\.u_cell$")
INDEX = re.compile(r"\[\d+\]")
PAD = re.compile(r"^(u_pad_|g_e1_pad|g_core_supply|g_io_supply|IO_BOND_|IO_FILL_)")

# Units in the order of the data flow, keyed by instance path
UNITS = [
    ("u_core.g_rx", "``e1_rx_engine`` × 16, with clock gates"),
    ("u_core.u_pool_writer", "``pool_writer``"),
    ("u_core.u_pool_mem", "``pool_mem``"),
    ("u_core.u_free_list", "``free_list``"),
    ("u_core.u_desc_arbiter", "``desc_arbiter``"),
    ("u_core.u_reseq", "``reseq``"),
    ("u_core.u_reassembly", "``reassembly``"),
    ("u_core.u_egress_queue", "``egress_queue``"),
    ("u_core.u_egress", "``egress``"),
    ("u_core.u_counters", "``counters``"),
    ("u_core.u_config_regs", "``config_regs``"),
    ("u_core.u_eth_classifier", "``eth_classifier``"),
    ("u_core.u_staging", "``staging``"),
    ("u_core.u_fragmenter", "``fragmenter``"),
    ("u_core.u_link_queues", "``link_queues``"),
    ("u_core.g_tx", "``e1_tx_engine`` × 16, with clock gates"),
    ("u_core.u_tx_clock", "``tx_clock``"),
    ("u_core.u_rx_fifo", "``cdc_fifo``, Ethernet receive"),
    ("u_core.u_tx_fifo", "``cdc_fifo``, Ethernet transmit"),
    ("u_core.u_rmii_mac", "``rmii_mac``"),
    ("u_core", "``iwf_core``, engine gate enables"),
    ("pads", "Pad cells"),
    ("top", "``ruidoso``, clock selects, reset synchronizers, scan-out muxes"),
    ("shared", "Clock tree, shared"),
]
LABEL = dict(UNITS)
CLASSES = [("tree", "Clock tree"), ("gate", "Clock gates"), ("flop", "Flops"),
           ("logic", "Combinational"), ("sram", "SRAMs"), ("pad", "Pads")]

# Sign-off's classes and the classes of this script that make each of them
REPORT_CLASSES = [("clock_power_mw", "Clock", ("tree", "gate")), ("sequential_power_mw", "Sequential", ("flop",)),
                  ("combinational_power_mw", "Combinational", ("logic",)), ("macro_power_mw", "Macro", ("sram",)),
                  ("pad_power_mw", "Pad", ("pad",))]



# Name messages after the script that runs, which may import this one
PROGRAM = Path(sys.argv[0]).stem


def fail(message):
    print(f"{PROGRAM}: ERROR {message}")
    sys.exit(2)


def say(message):
    print(f"{PROGRAM}: {message}", flush=True)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Netlist reading
STATEMENT = re.compile(r"\s*(module|input|output|inout|wire)\b", re.S)
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)\s*(,|$)", re.S)


def nets_of(connection):
    if connection.startswith("{"):
        items = [item.strip() for item in connection.strip("{} ").split(",")]
    else:
        items = [connection]
    return [item.lstrip("\\").strip() for item in items if item and not re.match(r"\d*'", item)]


def read_netlist(path):
    say(f"reading {path}")
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    statements = text.split(";")
    if not re.fullmatch(r"\s*endmodule\s*", statements.pop()):
        fail(f"{path} does not end with endmodule")
    cells = {}
    for statement in statements:
        if not statement.strip() or STATEMENT.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: cannot parse '{statement.strip()[:80]}'")
        pins = {}
        position = 0
        body = match.group(3)
        while position < len(body.rstrip()):
            pin = PIN.match(body, position)
            if not pin:
                fail(f"{path}: cannot parse the pins of {match.group(2)} at '{body[position:position + 60]}'")
            pins[pin.group(1)] = nets_of(pin.group(2))
            position = pin.end()
        cells[match.group(2).lstrip("\\")] = {"type": match.group(1), "pins": pins}
    if not cells:
        fail(f"no instance in {path}")
    return cells


# Sign-off run reading
def read_power(folder):
    path = folder / "power" / "instances.tsv"
    say(f"reading {path}")
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} lacks its header line")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path}:{number}: the parts of {fields[0]} do not add up to its total")
        power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching, "total": total}
    return power


SETTING = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    say(f"reading {path}")
    activity = {}
    lines = read_text(path).splitlines()
    for number, line in enumerate(lines, 1):
        match = SETTING.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line[:80]}'")
            continue
        # The settings end with the loop that applies them, which must be there whole
        if line.startswith("foreach ") and lines[-1] == "}" and number > 1:
            break
        fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    else:
        fail(f"{path} ends without the loop that applies the settings, so it may be cut short")
    return activity


def read_report(folder):
    path = folder / "report.json"
    say(f"reading {path}")
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError):
        fail(f"{path} holds no figures")
    wanted = ["power_mw", "workload_ns"] + [key for key, _, _ in REPORT_CLASSES]
    if missing := [key for key in wanted if key not in figures]:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


# Unit of a named instance
def unit_of_name(name):
    if PAD.match(name):
        return "pads"
    parts = INDEX.sub("", name).split(".")
    if parts[0] != "u_core":
        return "top"
    if len(parts) < 3:
        return "u_core"
    return "u_core." + parts[1]


def kind_of(cell_type):
    if FLOP.match(cell_type):
        return "flop"
    if CLOCK_GATE.match(cell_type):
        return "gate"
    if MACRO.match(cell_type):
        return "sram"
    if PAD_CELL.match(cell_type):
        return "pad"
    return "logic"


def trace(cells):
    # Connect drivers and loads
    driver = {}
    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for pin, nets in cell["pins"].items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    # Trace the clock network back from every clock pin
    kind = {name: kind_of(cell["type"]) for name, cell in cells.items()}
    clock_nets = set()
    stack = [net for cell in cells.values() for pin in CLOCK_PINS & cell["pins"].keys() for net in cell["pins"][pin]]
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        source = driver.get(net)
        if source is None or kind[source] in ("flop", "sram", "pad"):
            continue
        if kind[source] == "logic":
            kind[source] = "tree"
        through = {"CLK"} if kind[source] == "gate" else set(cells[source]["pins"]) - OUTPUT_PINS - {"S"}
        stack.extend(net for pin in through for net in cells[source]["pins"].get(pin, []))

    say(f"{len(clock_nets)} clock nets, driven by {sum(1 for value in kind.values() if value == 'tree')} clock-tree cells "
        f"and {sum(1 for value in kind.values() if value == 'gate')} gates")

    # Name the unit of every instance by its path, or else by its loads as the cell count does
    unit = {}
    for name in cells:
        if "." in name or PAD.match(name) or kind[name] == "pad":
            unit[name] = "pads" if kind[name] == "pad" else unit_of_name(name)

    def resolve(start):
        work = [(start, False)]
        path = set()
        while work:
            name, expanded = work.pop()
            outputs = [net for pin, nets in cells[name]["pins"].items() if pin in OUTPUT_PINS for net in nets]
            if not expanded:
                if name in unit or name in path:
                    continue
                path.add(name)
                work.append((name, True))
                work.extend((load, False) for net in outputs for load, _ in loads[net] if load not in unit and load not in path)
                continue
            votes = collections.Counter(unit[load] for net in outputs for load, _ in loads[net]
                                        if unit.get(load) not in (None, "pads"))
            unit[name] = max(sorted(votes), key=votes.get) if votes else None
            path.discard(name)

    for name in cells:
        if name not in unit:
            resolve(name)
    for name, cell in cells.items():
        if unit[name] is None:
            votes = collections.Counter(unit.get(driver.get(net)) for pin, nets in cell["pins"].items()
                                        if pin not in OUTPUT_PINS for net in nets)
            votes.pop(None, None)
            unit[name] = max(sorted(votes), key=votes.get) if votes else "top"

    # Count the clocked instances below every clock net
    below = {}
    open_nets = set()

    def endpoints(start):
        work = [(start, False)]
        while work:
            net, expanded = work.pop()
            if net in below:
                continue
            children = [child for load, pin in loads[net]
                        if kind[load] == "tree" and pin != "S" or kind[load] == "gate" and pin == "CLK"
                        for output, nets in cells[load]["pins"].items() if output in OUTPUT_PINS
                        for child in nets if child in clock_nets]
            if not expanded:
                if net in open_nets:
                    fail(f"the clock network loops through {net}")
                open_nets.add(net)
                work.append((net, True))
                work.extend((child, False) for child in children if child not in below)
                continue
            open_nets.discard(net)
            count = collections.Counter(unit[load] for load, pin in loads[net]
                                        if kind[load] in ("flop", "sram") and pin in CLOCK_PINS)
            for child in children:
                count.update(below[child])
            below[net] = count

    # Give each clock buffer the unit that owns most of the flops and SRAMs below it
    for name in cells:
        if kind[name] == "tree":
            count = collections.Counter()
            for pin, nets in cells[name]["pins"].items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        endpoints(net)
                        count.update(below[net])
            leader = max(sorted(count), key=count.get) if count else None
            unit[name] = leader if leader and 2 * count[leader] > sum(count.values()) else "shared"

    return {"driver": driver, "loads": loads, "kind": kind, "unit": unit, "clock_nets": clock_nets}


def analyse(folder, netlist):
    folder = Path(folder)
    cells = read_netlist(netlist)
    power = read_power(folder)
    activity = read_activity(folder)
    figures = read_report(folder)
    say(f"{len(cells)} instances, {len(power)} power rows, {len(activity)} pins with activity")

    # Match the instances to their power
    if missing := [name for name in cells if name not in power]:
        fail(f"{len(missing)} instances of the netlist have no power, such as {missing[0]}")
    if extra := [name for name in power if name not in cells and not ROW_FILL.match(power[name]["cell"])]:
        fail(f"{len(extra)} power rows name no instance of the netlist, such as {extra[0]}")
    if wrong := [name for name, cell in cells.items() if power[name]["cell"] != cell["type"]]:
        fail(f"{len(wrong)} instances have another cell in the power table, such as {wrong[0]}")
    design = trace(cells)
    driver, loads, kind, unit, clock_nets = (design[key] for key in ("driver", "loads", "kind", "unit", "clock_nets"))

    # Sum by unit and class
    table = collections.defaultdict(collections.Counter)
    for name in cells:
        table[unit[name]][kind[name]] += power[name]["total"] * 1e3
    total_mw = sum(row["total"] for row in power.values()) * 1e3
    if abs(total_mw - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the instances add up to {total_mw:.3f} mW against the report's {figures['power_mw']:.3f} mW")

    # Look up each flop's clock edges and output toggles
    def rate(name, pin):
        key = f"{name}.{pin}"
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]

    flops = {}
    for name, cell in cells.items():
        if kind[name] == "flop":
            flops[name] = {"edges": rate(name, "CLK") / 2, "toggles": rate(name, "Q"), "type": cell["type"],
                           "internal": power[name]["internal"]}

    # Share each flop's internal power out evenly over its clock edges. Edges that change the output cost
    # a little more, but they are too few to matter.
    for name, flop in flops.items():
        flop["energy"] = flop["internal"] / flop["edges"] if flop["edges"] else 0.0
        flop["unit"] = unit[name]

    # Share each clock-tree cell's and gate's output power out over the clock pins that it drives directly
    leaf_share = {}
    for name in cells:
        if kind[name] not in ("tree", "gate"):
            continue
        outputs = [net for pin, nets in cells[name]["pins"].items() if pin in OUTPUT_PINS for net in nets]
        pins = [load for net in outputs for load, pin in loads[net] if kind[load] in ("flop", "sram") and pin in CLOCK_PINS]
        if not pins:
            continue
        watts = power[name]["switching"] + (power[name]["internal"] if kind[name] == "tree" else 0.0)
        for load in pins:
            leaf_share[load] = (name, watts / len(pins))

    # Find the clock-tree cells, gates and clocked pins below every engine gate
    def reach(gate):
        found = set()
        work = [net for pin, nets in cells[gate]["pins"].items() if pin in OUTPUT_PINS for net in nets]
        while work:
            net = work.pop()
            for load, pin in loads[net]:
                if load in found:
                    continue
                if kind[load] in ("flop", "sram") and pin in CLOCK_PINS:
                    found.add(load)
                elif kind[load] == "tree" and pin != "S" or kind[load] == "gate" and pin == "CLK":
                    found.add(load)
                    work.extend(net for output, nets in cells[load]["pins"].items() if output in OUTPUT_PINS for net in nets)
        return found

    engines = {name: reach(name) for name in cells if ENGINE_GATE.match(name) and kind[name] == "gate"}

    return {"cells": cells, "power": power, "activity": activity, "figures": figures, "kind": kind, "unit": unit,
            "loads": loads, "clock_nets": clock_nets, "table": table, "flops": flops, "leaf_share": leaf_share, "engines": engines, "rate": rate,
            "total_mw": total_mw}


def rows_of(table):
    keys = [key for key, _ in UNITS if key in table]
    return keys + sorted(key for key in table if key not in LABEL)


def label(key):
    return LABEL.get(key, f"``{key}``")


def milliwatts(value):
    return f"{value:,.3f}" if abs(value) >= 0.0005 else "0"


def change(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def write_table(out, header, widths, rows):
    out.write(".. list-table::\n   :header-rows: 1\n")
    out.write(f"   :widths: {' '.join(str(width) for width in widths)}\n\n")
    for row in [header] + rows:
        out.write(f"   * - {row[0]}\n")
        for field in row[1:]:
            out.write(f"     - {field}\n")
    out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Tabulate a sign-off run's power by unit and class.")
    parser.add_argument("run", help="sign-off folder of the design (holds report.json, power/ and activity/)")
    parser.add_argument("netlist", help="final netlist of that run, flat, with hierarchical instance names")
    parser.add_argument("table", help="reStructuredText tables to write")
    parser.add_argument("--name", default="this run", help="name of the run in the tables")
    parser.add_argument("--before", nargs=3, metavar=("RUN", "NETLIST", "NAME"),
                        help="an earlier sign-off folder, its final netlist and its name, for a before and after table")
    parser.add_argument("--gated", help="core netlist of a trial synthesis with clock gating, for the estimates")
    parser.add_argument("--gated-prefix", default="u_core.", help="path of the trial netlist's module in the final netlist")
    parser.add_argument("--engine-open", type=float, default=0.05,
                        help="share of core cycles in which an engine's gate is expected to open")
    options = parser.parse_args()

    result = analyse(options.run, options.netlist)
    figures = result["figures"]
    flops = result["flops"]
    out = open(options.table, "w")
    sources = f"{options.run} and {options.netlist}"
    if options.before:
        sources += f", {options.before[0]} and {options.before[1]}"
    if options.gated:
        sources += f", {options.gated}"
    out.write(f".. Generated by scripts/power_by_unit.py from {sources}, do not edit.\n\n")

    # Power by unit and class
    say("power by unit and class")
    table = result["table"]
    rows = []
    for key in rows_of(table):
        rows.append([label(key)] + [milliwatts(table[key][kind]) for kind, _ in CLASSES] +
                    [milliwatts(sum(table[key].values()))])
    totals = collections.Counter()
    for row in table.values():
        totals.update(row)
    rows.append(["All"] + [milliwatts(totals[kind]) for kind, _ in CLASSES] + [milliwatts(sum(totals.values()))])
    out.write(f"Power by unit and class in mW, {options.name}\n\n")
    write_table(out, ["Unit"] + [name for _, name in CLASSES] + ["Total"], [30, 10, 10, 10, 10, 10, 10, 10], rows)

    # Reconcile with sign-off's classes
    rows = []
    for key, name, parts in REPORT_CLASSES:
        mine = sum(totals[part] for part in parts)
        rows.append([name, milliwatts(figures[key]), ", ".join(dict(CLASSES)[part] for part in parts), milliwatts(mine),
                     change(mine - figures[key])])
        say(f"{name:14} report {figures[key]:8.3f} mW, here {mine:8.3f} mW")
    rows.append(["Total", milliwatts(figures["power_mw"]), "All", milliwatts(result["total_mw"]),
                 change(result["total_mw"] - figures["power_mw"])])
    out.write(f"Sign-off's classes against these, {options.name}\n\n")
    write_table(out, ["Sign-off's class", "mW", "Classes here", "mW", "Difference"], [20, 12, 30, 12, 12], rows)

    # Clock edges against output toggles
    say("clock edges against output toggles")
    by_unit = collections.defaultdict(collections.Counter)
    for name, flop in flops.items():
        row = by_unit[flop["unit"]]
        keep = max(flop["edges"] - flop["toggles"], 0.0)
        row["flops"] += 1
        row["edges"] += flop["edges"]
        row["toggles"] += flop["toggles"]
        row["keep"] += keep
        row["keep_mw"] += flop["energy"] * keep * 1e3
        row["power_mw"] += result["power"][name]["total"] * 1e3
    everything = collections.Counter()
    for row in by_unit.values():
        everything.update(row)
    rows = []
    for key in rows_of(by_unit) + ["All"]:
        row = everything if key == "All" else by_unit[key]
        rows.append([label(key) if key != "All" else "All", f"{row['flops']:,}", f"{row['edges'] / 1e6:,.1f}",
                     f"{row['toggles'] / 1e6:,.2f}", f"{100 * row['keep'] / row['edges']:.2f}" if row["edges"] else "",
                     milliwatts(row["power_mw"]), milliwatts(row["keep_mw"])])
    out.write(f"Flops' clock edges and output toggles in millions per second over the workload, {options.name}\n\n")
    write_table(out, ["Unit", "Flops", "Clock edges", "Output toggles", "Edges that keep the value (%)",
                      "Flop power (mW)", "Of it in those edges (mW)"], [30, 10, 12, 12, 12, 12, 12], rows)
    say(f"flops keep their value in {100 * everything['keep'] / everything['edges']:.2f}% of their clock edges, "
        f"which takes {everything['keep_mw']:.2f} mW")

    # Estimates of the proposed changes
    if options.gated:
        trial = read_netlist(options.gated)
        say(f"{len(trial)} instances in the trial synthesis")
        power = result["power"]
        cells = result["cells"]
        rate = result["rate"]
        kind = result["kind"]

        # Gather the flops behind each inferred gate of the trial
        final_name = {name.split("$")[0]: name for name in flops}
        opened_by = {net: name for name, cell in trial.items() if CLOCK_GATE.match(cell["type"])
                     for net in cell["pins"].get("GCLK", [])}
        banks = collections.defaultdict(list)
        for name, cell in trial.items():
            if not FLOP.match(cell["type"]):
                continue
            gate = opened_by.get(cell["pins"].get("CLK", [""])[0])
            if gate is None or gate.endswith("u_cell"):
                continue
            flop = final_name.get(options.gated_prefix + name.split("$")[0])
            if flop is None:
                fail(f"the trial's gated flop {name} has no flop in the final netlist")
            banks[gate].append(flop)
        if not banks:
            fail(f"no flop of {options.gated} sits behind an inferred clock gate")
        say(f"{sum(len(bank) for bank in banks.values())} flops behind {len(banks)} inferred gates")

        # Take a gate as open in the edges in which the busiest flop of its bank changes
        bank_rate = {}
        for gate, bank in banks.items():
            for flop in bank:
                bank_rate[flop] = max(flops[member]["toggles"] for member in bank)

        # Give each engine gate the share of core edges that it should open in
        engine_ratio = {}
        engine_rows = collections.defaultdict(collections.Counter)
        for gate, below in result["engines"].items():
            core_edges = rate(gate, "CLK") / 2
            open_edges = rate(gate, "GCLK") / 2
            ratio = min(1.0, options.engine_open * core_edges / open_edges) if open_edges else 1.0
            row = engine_rows[result["unit"][gate]]
            row["gates"] += 1
            row["core"] += core_edges
            row["open"] += open_edges
            for member in below:
                engine_ratio[member] = ratio
            engine_ratio[gate] = ratio

        # Scale a flop's clock edges for each change, never below its output toggles
        def scale(name, change):
            flop = flops[name]
            if not flop["edges"]:
                return 1.0
            edges = flop["edges"]
            if change in ("gated", "both") and name in bank_rate:
                edges = min(edges, bank_rate[name])
            if change in ("engine", "both") and name in engine_ratio:
                edges = min(edges, flop["edges"] * engine_ratio[name])
            return max(edges, flop["toggles"]) / flop["edges"]

        # Cost of one more gate, from the gates of this run that seldom open
        closed = [name for name in cells if kind[name] == "gate" and rate(name, "GCLK") < 0.1 * rate(name, "CLK")]
        if not closed:
            fail("no clock gate of this run stays mostly closed, so the cost of a gate is not known")
        gate_cost = sum(power[name]["total"] for name in closed) / len(closed)
        say(f"{gate_cost * 1e6:.2f} uW for a mostly closed gate, from {len(closed)} gates")

        def saving(change):
            saved = collections.Counter()
            for name, flop in flops.items():
                factor = scale(name, change)
                saved[flop["unit"]] += flop["internal"] * (1 - factor)
                if name in result["leaf_share"]:
                    driver, share = result["leaf_share"][name]
                    saved[flop["unit"]] += share * (1 - factor)
            if change in ("engine", "both"):
                leaves = {driver for driver, _ in result["leaf_share"].values()}
                for name, ratio in engine_ratio.items():
                    if kind[name] in ("tree", "gate") and name not in leaves:
                        watts = power[name]["switching"] + (power[name]["internal"] if kind[name] == "tree" else 0.0)
                        saved[result["unit"][name]] += watts * (1 - ratio)
            added = 0.0
            if change in ("gated", "both"):
                for gate, bank in banks.items():
                    behind = trial[gate]["pins"]["CLK"][0]
                    upstream = opened_by.get(behind)
                    ratio = engine_ratio.get(options.gated_prefix + upstream, 1.0) if upstream and change == "both" else 1.0
                    added += gate_cost * ratio
            return saved, added

        # Synthesis gating by unit
        gated_saved, gated_added = saving("gated")
        rows = []
        by_unit = collections.defaultdict(collections.Counter)
        for gate, bank in banks.items():
            by_unit[flops[bank[0]]["unit"]]["gates"] += 1
            for name in bank:
                row = by_unit[flops[name]["unit"]]
                row["flops"] += 1
                row["now"] += flops[name]["internal"] + result["leaf_share"].get(name, (None, 0.0))[1]
                row["edges"] += flops[name]["edges"]
                row["after"] += flops[name]["edges"] * scale(name, "gated")
        for key in rows_of(by_unit):
            row = by_unit[key]
            rows.append([label(key), f"{row['gates']:,}", f"{row['flops']:,}",
                         f"{100 * row['after'] / row['edges']:.2f}" if row["edges"] else "",
                         milliwatts(row["now"] * 1e3), milliwatts(gated_saved[key] * 1e3)])
        rows.append(["Added gates", f"{len(banks):,}", "", "", "", milliwatts(-gated_added * 1e3)])
        rows.append(["All", f"{len(banks):,}", f"{sum(len(bank) for bank in banks.values()):,}", "",
                     milliwatts(sum(row["now"] for row in by_unit.values()) * 1e3),
                     milliwatts((sum(gated_saved.values()) - gated_added) * 1e3)])
        out.write(f"Synthesis clock gating of enabled register banks, from {options.gated}, on {options.name}\n\n")
        write_table(out, ["Unit", "Inferred gates", "Flops", "Edges left (%)", "Clock power now (mW)", "Recovered (mW)"],
                    [30, 12, 10, 12, 14, 14], rows)

        # Engine gates by direction
        engine_saved, _ = saving("engine")
        rows = []
        for key in rows_of(engine_rows):
            row = engine_rows[key]
            members = [name for name, ratio in engine_ratio.items() if result["unit"].get(name) == key or
                       name in flops and flops[name]["unit"] == key]
            behind = sum(flops[name]["internal"] + result["leaf_share"].get(name, (None, 0.0))[1]
                         for name in members if name in flops)
            behind += sum(power[name]["switching"] + (power[name]["internal"] if kind[name] == "tree" else 0.0)
                          for name in members if kind[name] in ("tree", "gate") and name not in
                          {driver for driver, _ in result["leaf_share"].values()})
            rows.append([label(key), f"{row['gates']:,}", f"{sum(1 for name in members if name in flops):,}",
                         f"{100 * row['open'] / row['core']:.1f}", f"{100 * options.engine_open:.1f}",
                         milliwatts(behind * 1e3), milliwatts(engine_saved[key] * 1e3)])
        out.write(f"Engine gates opened only in bit cycles and handshakes, on {options.name}\n\n")
        write_table(out, ["Unit", "Gates", "Flops", "Open now (%)", "Open after (%)", "Power behind the gates (mW)",
                          "Recovered (mW)"], [30, 8, 10, 10, 10, 14, 14], rows)

        # Totals
        both_saved, both_added = saving("both")
        rows = []
        for name, saved, added in (("Synthesis gating of enabled banks", gated_saved, gated_added),
                                   ("Engine gates in bit cycles and handshakes", engine_saved, 0.0),
                                   ("Both together", both_saved, both_added)):
            recovered = sum(saved.values()) * 1e3
            rows.append([name, milliwatts(recovered), milliwatts(added * 1e3), milliwatts(recovered - added * 1e3),
                         milliwatts(result["total_mw"] - recovered + added * 1e3)])
            say(f"{name}: {recovered:.2f} mW recovered, {added * 1e3:.2f} mW added, "
                f"{result['total_mw'] - recovered + added * 1e3:.2f} mW expected")
        out.write(f"Expected power from {result['total_mw']:.2f} mW on {options.name}\n\n")
        write_table(out, ["Change", "Recovered (mW)", "Added gates (mW)", "Net (mW)", "Expected power (mW)"],
                    [34, 14, 14, 14, 14], rows)

    # Before and after
    if options.before:
        earlier = analyse(*options.before[:2])
        rows = []
        for key in rows_of({**earlier["table"], **table}):
            was = sum(earlier["table"][key].values()) if key in earlier["table"] else 0.0
            now = sum(table[key].values()) if key in table else 0.0
            rows.append([label(key), milliwatts(was), milliwatts(now), change(now - was)])
        for kind, name in CLASSES:
            was = sum(row[kind] for row in earlier["table"].values())
            now = sum(row[kind] for row in table.values())
            rows.append([name, milliwatts(was), milliwatts(now), change(now - was)])
        rows.append(["All", milliwatts(earlier["total_mw"]), milliwatts(result["total_mw"]),
                     change(result["total_mw"] - earlier["total_mw"])])
        out.write(f"Power by unit and class in mW, {options.before[2]} against {options.name}\n\n")
        write_table(out, ["Unit or class", options.before[2], options.name, "Change"], [40, 15, 15, 15], rows)
        say(f"{options.before[2]} {earlier['total_mw']:.2f} mW, {options.name} {result['total_mw']:.2f} mW")

    out.close()
    say(f"tables written to {options.table}")


if __name__ == "__main__":
    main()
