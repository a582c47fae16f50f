#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan-out pad"""

import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PASS_THROUGH = {"A": re.compile(r"sg13g2_(buf|clkbuf|dlygate|dlyb)\w*"),
                "A_INV": re.compile(r"sg13g2_(inv|clkinv)\w*")}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs", help="file of plusargs for the shift testbench")
parser.add_argument("--top", default="ruidoso")
options = parser.parse_args()


def fail(message):
    print(f"scan: ERROR {message}")
    sys.exit(2)


def normal(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


# Read the top module's cells and assignments
try:
    text = open(options.netlist).read()
except OSError as error:
    fail(f"cannot read {options.netlist}: {error}")
module = re.search(r"^module\s+" + re.escape(options.top) + r"\b.*?^endmodule", text, re.S | re.M)
if module is None:
    fail(f"{options.netlist} has no module {options.top}")
body = module.group(0)

instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
cells = {}
driver = {}
for match in instance.finditer(body):
    master, name, pins_text = match.groups()
    if master in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = {pin: normal(net) for pin, net in connection.findall(pins_text)}
    cells[name.lstrip("\\")] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUT_PINS and net:
            if net in driver:
                fail(f"net {net} has two drivers")
            driver[net] = (name.lstrip("\\"), pin)
for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
    driver[normal(left)] = ("assign", normal(right))
if not cells:
    fail(f"no cells read from {options.netlist}")

scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
print(f"scan: {len(cells)} cells, {len(scan_flops)} scan flops in {options.netlist}")


# Walk back from a net through buffers and inverters to its source
def source(net):
    inverted = False
    for _ in range(1000):
        if net not in driver:
            return None, None, inverted, net
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if PASS_THROUGH["A"].match(master):
            net = pins["A"]
        elif PASS_THROUGH["A_INV"].match(master):
            net = pins["A"]
            inverted = not inverted
        else:
            return name, pin, inverted, net
    fail(f"no end found behind net {net}")


def pad_of(port, pin):
    for name, (master, pins) in cells.items():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
            return name, pins.get(pin)
    fail(f"port {port} has no pad")


# Trace each chain from its scan-out mux back to its head
on_chain = {}
lines = []
faults = []
for chain in range(CHAINS):
    pad, c2p = pad_of(f"e1_tx_data[{chain}]", "c2p")
    name, pin, inverted, _ = source(c2p)
    if name is None or not cells[name][0].startswith("sg13g2_mux2"):
        faults.append(f"chain {chain}: the scan-out pad {pad} is not driven by a test mux")
        continue
    name, pin, parity, _ = source(cells[name][1]["A1"])
    length = 0
    head = None
    while name is not None and name in scan_flops and pin == "Q" and name not in on_chain:
        on_chain[name] = chain
        length += 1
        head = name
        name, pin, inverted, net = source(cells[name][1]["SCD"])
        parity ^= inverted
    scan_in_pad, p2c = pad_of(f"e1_rx_data[{chain}]", "p2c")
    if length == 0:
        faults.append(f"chain {chain}: no scan flop behind the scan-out mux")
    elif name in on_chain:
        faults.append(f"chain {chain}: {head} takes scan data from {name}, already on chain {on_chain[name]}")
    elif (name, pin) != (scan_in_pad, "p2c"):
        faults.append(f"chain {chain}: head {head} takes scan data from {name}/{pin}, not the pad of e1_rx_data[{chain}]")
    print(f"scan: chain {chain}: {length} flops, {'inverting' if parity else 'not inverting'}, head {head}")
    lines.append(f"+length{chain}={length} +invert{chain}={int(parity)}")

missing = len(scan_flops) - len(on_chain)
print(f"scan: {len(on_chain)} of {len(scan_flops)} scan flops on the chains")
if missing:
    faults.append(f"{missing} scan flops are on no chain")
for fault in faults:
    print(f"scan: FAIL {fault}")
if faults:
    sys.exit(1)

with open(options.plusargs, "w") as output:
    output.write("\n".join(lines) + "\n")
print(f"scan: chain lengths written to {options.plusargs}")
