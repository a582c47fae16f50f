#!/usr/bin/env python3
"""Clock gates and how often they open"""

import argparse
import collections
import math
import re
from pathlib import Path

from power_by_unit import (ENGINE_GATE, OUTPUT_PINS, fail, label, read_activity, read_netlist, rows_of, say, trace,
                           write_table)

KINDS = [
    ("engine", "Engine", ENGINE_GATE),
    ("slot", "Resequencer slot", re.compile(r"u_core\.u_reseq\.g_bundle\[\d+\]\.g_slot\[\d+\]\.u_gate\.u_cell$")),
    ("status", "Resequencer status", re.compile(r"u_core\.u_reseq\.g_status\[\d+\]\.u_status_gate\.u_cell$")),
    ("block", "Resequencer block", re.compile(r"u_core\.u_reseq\.g_status\[\d+\]\.u_block_gate\.u_cell$")),
    ("synthesis", "Synthesis", re.compile(r"u_core\.clockgate\$_\d+$")),
]
KIND_LABEL = {key: name for key, name, _ in KINDS}
KIND_LABEL["none"] = "No gate"
BUFFER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv)_\d+$")


# Give shares under 0.1% two significant digits, since the resequencer's gates seldom open
def percent(value):
    if value == 0:
        return "0"
    decimals = max(2, 1 - math.floor(math.log10(100 * value)))
    return f"{100 * value:.{decimals}f}"


def kind_of_gate(name):
    for key, _, pattern in KINDS:
        if pattern.match(name):
            return key
    fail(f"clock gate {name} is of no known kind")


def analyse(folder, netlist, clock):
    cells = read_netlist(netlist)
    activity = read_activity(Path(folder))
    design = trace(cells)
    kind, unit, loads = design["kind"], design["unit"], design["loads"]
    say(f"{len(cells)} instances, {len(activity)} pins with activity")

    def rate(name, pin):
        key = f"{name}.{pin}" if pin else name
        if key not in activity:
            fail(f"no activity for {key}")
        return activity[key][0]

    core_rate = rate(clock, None)
    if not core_rate:
        fail(f"{clock} never toggles over the workload")

    # Find the flops and nested gates that each gate clocks through buffers and inverters
    gates = {name: {"kind": kind_of_gate(name), "flops": [], "inner": []} for name in cells if kind[name] == "gate"}
    if not gates:
        fail(f"no clock gate in {netlist}")
    say(f"{len(gates)} clock gates")
    owner = {}
    for name, gate in gates.items():
        work = list(cells[name]["pins"].get("GCLK", []))
        if not work:
            fail(f"gate {name} has no GCLK connection")
        while work:
            net = work.pop()
            for load, pin in loads[net]:
                if kind[load] == "flop" and pin == "CLK":
                    gate["flops"].append(load)
                    owner[load] = name
                elif kind[load] == "gate" and pin == "CLK":
                    gate["inner"].append(load)
                elif BUFFER.match(cells[load]["type"]) and pin == "A":
                    work.extend(net for output, nets in cells[load]["pins"].items() if output in OUTPUT_PINS
                                for net in nets)
                else:
                    fail(f"the clock of gate {name} reaches {load} ({cells[load]['type']}) on pin {pin}")

    # Open share of each gate, and the unit that owns most of the flops below it
    for name, gate in gates.items():
        clock_rate = rate(name, "CLK")
        if not clock_rate:
            fail(f"the clock of gate {name} never toggles over the workload")
        gate["open"] = rate(name, "GCLK") / clock_rate
        below = collections.Counter()
        work = [name]
        while work:
            inner = work.pop()
            below.update(unit[flop] for flop in gates[inner]["flops"])
            work.extend(gates[inner]["inner"])
        gate["unit"] = max(sorted(below), key=below.get) if below else unit[name]

    # Sum by unit and gate kind
    flops = [name for name in cells if kind[name] == "flop"]
    rows = collections.defaultdict(lambda: collections.defaultdict(lambda: {"gates": [], "flops": 0, "weighted": 0.0,
                                                                            "edges": 0.0}))
    for name, gate in gates.items():
        row = rows[gate["unit"]][gate["kind"]]
        row["gates"].append(gate["open"])
        row["flops"] += len(gate["flops"])
        row["weighted"] += gate["open"] * len(gate["flops"])
    for name in flops:
        gate = gates.get(owner.get(name))
        row = rows[gate["unit"]][gate["kind"]] if gate else rows[unit[name]]["none"]
        row["edges"] += rate(name, "CLK")
        if not gate:
            row["flops"] += 1

    gated = len(owner)
    weighted = sum(gate["open"] * len(gate["flops"]) for gate in gates.values())
    totals = {"gates": len(gates), "gated": gated, "ungated": len(flops) - gated,
              "open": weighted / gated if gated else 0.0,
              "edges": sum(rate(name, "CLK") for name in flops) / (len(flops) * core_rate),
              "range": (min(gate["open"] for gate in gates.values()), max(gate["open"] for gate in gates.values()))}
    say(f"{totals['gates']} gates, {gated} gated flops, {totals['ungated']} ungated flops, "
        f"{percent(totals['open'])}% flop-weighted open share, {percent(totals['edges'])}% of flop clock edges left")
    return {"rows": rows, "totals": totals, "core_rate": core_rate}


def write_gates(out, result, name):
    rows = []
    for key in rows_of(result["rows"]):
        for gate_kind in [key for key, _, _ in KINDS] + ["none"]:
            row = result["rows"][key].get(gate_kind)
            if row is None or not row["gates"] and not row["flops"]:
                continue
            shares = row["gates"]
            first = not rows or rows[-1][-1] != key
            rows.append([label(key) if first else "",
                         KIND_LABEL[gate_kind], f"{len(shares):,}" if shares else "", f"{row['flops']:,}",
                         percent(row["weighted"] / row["flops"]) if shares and row["flops"] else "",
                         f"{percent(min(shares))} to {percent(max(shares))}" if shares else "",
                         percent(row["edges"] / (row["flops"] * result["core_rate"])) if row["flops"] else "", key])
    rows = [row[:-1] for row in rows]
    out.write(f"Clock gates and the flops behind them by unit, {name}\n\n")
    write_table(out, ["Unit", "Gate", "Gates", "Flops", "Open, flop-weighted mean (%)", "Open, range (%)",
                      "Clock edges left (%)"], [30, 16, 8, 8, 12, 14, 12], rows)


def main():
    parser = argparse.ArgumentParser(description="Tabulate how often a sign-off run's clock gates open.")
    parser.add_argument("run", help="sign-off folder of the design (holds activity/)")
    parser.add_argument("netlist", help="final netlist of that run, flat, with hierarchical instance names")
    parser.add_argument("table", help="reStructuredText tables to write")
    parser.add_argument("--name", default="this run", help="name of the run in the tables")
    parser.add_argument("--before", nargs=3, metavar=("RUN", "NETLIST", "NAME"),
                        help="an earlier sign-off folder, its final netlist and its name, for a before and after line")
    parser.add_argument("--clock", default="core_clk", help="port of the core clock, whose edges every flop could take")
    options = parser.parse_args()

    runs = [(options.name, analyse(options.run, options.netlist, options.clock))]
    if options.before:
        runs.insert(0, (options.before[2], analyse(*options.before[:2], options.clock)))

    # Gates and flops by unit
    sources = f"{options.run} and {options.netlist}"
    if options.before:
        sources += f", {options.before[0]} and {options.before[1]}"
    out = open(options.table, "w")
    out.write(f".. Generated by scripts/gate_activity.py from {sources}, do not edit.\n\n")
    for name, result in reversed(runs):
        write_gates(out, result, name)

    # Totals for the die
    rows = []
    for name, result in runs:
        totals = result["totals"]
        rows.append([name, f"{totals['gates']:,}", f"{totals['gated']:,}", f"{totals['ungated']:,}",
                     percent(totals["open"]), f"{percent(totals['range'][0])} to {percent(totals['range'][1])}",
                     percent(totals["edges"])])
    if options.before:
        was, now = runs[0][1]["totals"], runs[1][1]["totals"]
        rows.append(["Change", f"{now['gates'] - was['gates']:+,}", f"{now['gated'] - was['gated']:+,}",
                     f"{now['ungated'] - was['ungated']:+,}", f"{100 * (now['open'] - was['open']):+.2f}", "",
                     f"{100 * (now['edges'] - was['edges']):+.2f}"])
    out.write("Clock gates of the die, with the flops' clock edges against one edge a core cycle for every flop\n\n")
    write_table(out, ["Run", "Gates", "Gated flops", "Ungated flops", "Open, flop-weighted mean (%)",
                      "Open, range (%)", "Clock edges left (%)"], [20, 10, 10, 10, 14, 14, 12], rows)
    out.close()
    say(f"tables written to {options.table}")


if __name__ == "__main__":
    main()
