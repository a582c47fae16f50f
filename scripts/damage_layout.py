#!/usr/bin/env python3
"""Damaged copy of a placed layout"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

placement = re.compile(r"(\+ (?:FIXED|PLACED|FIRM) \( )(-?\d+) (-?\d+)( \) )(\w+)")

def component(master):
    match = re.search(r"^\s*- \S+ " + master + r"\b[^;]*;", text, re.M)
    if match is None:
        sys.exit(f"damage: no component of {master}")
    return match

# Turn the first two-port SRAM a quarter
sram = component("RM_IHPSG13_2P_512x32_c2_bm_bist")
turned = placement.sub(lambda m: m.group(1) + m.group(2) + " " + m.group(3) + m.group(4) + "E", sram.group(0))
text = text[:sram.start()] + turned + text[sram.end():]

# Move the single-port SRAM to the core's south-east corner
core = re.search(r"^ROW \S+ CoreSite (\d+) (\d+)", text, re.M)
die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
sram = component("RM_IHPSG13_1P_512x32_c2_bm_bist")
moved = placement.sub(lambda m: m.group(1) + str(int(die.group(3)) - 800000) + " " + core.group(2) + m.group(4) + m.group(5), sram.group(0))
text = text[:sram.start()] + moved + text[sram.end():]

# Swap the places of an input pad and an output pad
first = component("sg13g2_IOPadIn")
second = component("sg13g2_IOPadOut16mA")
first_place = placement.search(first.group(0)).group(0)
second_place = placement.search(second.group(0)).group(0)
spans = sorted([(first.start(), first.end(), first.group(0).replace(first_place, second_place)),
                (second.start(), second.end(), second.group(0).replace(second_place, first_place))], reverse=True)
for start, end, replacement in spans:
    text = text[:start] + replacement + text[end:]

open(target, "w").write(text)
print(f"damage: {target} written")
