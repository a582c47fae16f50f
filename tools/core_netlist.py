#!/usr/bin/env python3
"""Core netlist for the top's synthesis"""

# Gives the clock gates that synthesis inferred the core's scan enable as their test enable, so that
# every gated register shifts, and declares the WINDOW parameter that the top sets on the core.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="core netlist from synthesis")
parser.add_argument("output", help="netlist to write")
parser.add_argument("--window", type=int, required=True, help="WINDOW value the core was built with")
options = parser.parse_args()

INFERRED = re.compile(r"^(\s+sg13g2_slgcp_1\s+)(\\?clockgate\$\S*)(\s*\()$")
SCE = re.compile(r"^(\s+\.SCE\()([^)]*)(\),?)$")


def fail(message):
    print(f"core_netlist: ERROR {message}")
    sys.exit(2)


print(f"core_netlist: reading {options.netlist}")
lines = open(options.netlist).read().split("\n")

# Declare the parameter on the module header
headers = [index for index, line in enumerate(lines) if re.match(r"^module iwf_core\s*\(", line)]
if len(headers) != 1:
    fail(f"expected one iwf_core module header, found {len(headers)}")
lines[headers[0]] = lines[headers[0]].replace("module iwf_core", f"module iwf_core #(parameter int WINDOW = {options.window})", 1)

# Connect each inferred gate's SCE to scan_en
gates = 0
inside = False
for index, line in enumerate(lines):
    if INFERRED.match(line):
        inside = True
        gates += 1
        found = False
        continue
    if inside:
        match = SCE.match(line)
        if match:
            lines[index] = f"{match.group(1)}scan_en{match.group(3)}"
            found = True
        if line.strip().startswith(");"):
            if not found:
                fail(f"inferred gate number {gates} has no SCE pin")
            inside = False

if gates == 0:
    fail("no inferred clock gate found")
if not any(re.match(r"^\s+input\s+scan_en\s*;", line) for line in lines):
    fail("the core has no scan_en input")

open(options.output, "w").write("\n".join(lines))
print(f"core_netlist: {gates} inferred clock gates take scan_en as their test enable")
print(f"core_netlist: wrote {options.output}")
