#!/usr/bin/env python3
"""Damaged copies of a layout, netlist or SDF file for the project checks' self-tests"""

import os
import re
import sys


def fail(message):
    sys.exit(f"damage: {message}")


def replace_count(pattern, replacement, text, flags=0, least=1):
    result, count = re.subn(pattern, replacement, text, flags=flags)
    if count < least:
        fail(f"found {count} places for {pattern!r}, {least} needed")
    return result, count


# Keep only the lower half of the core rows, so the core shrinks
def rows(text):
    row = re.compile(r"^ROW \S+ \S+ -?\d+ (-?\d+) .*;\n", re.M)
    heights = sorted({int(match.group(1)) for match in row.finditer(text)})
    if not heights:
        fail("no rows")
    middle = heights[len(heights) // 2]
    kept = row.sub(lambda match: match.group(0) if int(match.group(1)) < middle else "", text)
    return kept, f"rows at and above y {middle} removed"


# Give e1_tx_data[0] the weakest pad and move its scan-out mux to the far corner of the core,
# so that the pin is late; the wiring is dropped
def weak_pad(text):
    text = replace_count(r"(- g_e1_pad\\\[0\\\]\.u_tx_data )sg13g2_IOPadOut16mA", r"\1sg13g2_IOPadOut4mA", text)[0]
    text = replace_count(r"(- g_scan_out\\\[0\\\]\.u_scan_out_mux\.u_cell \S+ \+ \w+ \( )-?\d+ -?\d+", r"\g<1>400320 400680", text)[0]
    return drop_wiring(text), "the e1_tx_data[0] pad turned into a 4 mA pad and its scan-out mux moved to the core's far corner"


# Drop the signal wiring, so parasitics come from the placement
def drop_wiring(text):
    start = text.index("\nNETS ")
    nets = re.sub(r"\s*\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b[^;]*;", " ;", text[start:])
    return text[:start] + nets


# Thin the top mesh of both rails to a tenth and cut the ring's straps into the west pad row
def mesh(text):
    text, count = replace_count(r"(TopMetal[12]) 2200 (\+ SHAPE STRIPE)", r"\1 220 \2", text, least=10)
    core_west = min(int(x) for x in re.findall(r"^ROW \S+ \S+ (-?\d+) ", text, re.M))
    stub = re.compile(r"^\s*NEW TopMetal2 \d+ \+ SHAPE STRIPE \( (-?\d+) -?\d+ \) \( -?\d+ -?\d+ \)\n", re.M)
    text, cut = re.subn(stub, lambda match: "" if int(match.group(1)) < core_west - 30000 else match.group(0), text)
    return text, f"{count} mesh stripes thinned to 0.22 um, west pad row straps cut"


# Add unconnected delay cells under the hold buffers' name
def hold(text):
    header = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if header is None:
        fail("no components")
    added = 40000
    cells = "".join(f"    - hold_damage_{index} sg13g2_dlygate4sd3_1 + PLACED ( 400000 400000 ) N ;\n"
                    for index in range(added))
    end = text.index("END COMPONENTS")
    text = text[:end] + cells + text[end:]
    text = text.replace(header.group(0), f"COMPONENTS {int(header.group(1)) + added} ;", 1)
    return text, f"{added} delay cells added"


# Turn the buffers that drive register clock pins into delay cells, and drop the signal wiring
def clock(text):
    nets_start = text.index("\nNETS ")
    nets = text[nets_start:]
    leaves = set()
    for match in re.finditer(r"^    - (\S+)(.*?);\s*$", nets, re.M | re.S):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        if sum(pin == "CLK" for _, pin in pins) >= 2:
            leaves.update(inst for inst, pin in pins if pin == "X")
    if not leaves:
        fail("no buffer drives register clock pins")
    leaves = sorted(leaves)[: max(1, len(leaves) // 20)]
    head = text[:nets_start]
    count = 0
    for name in leaves:
        head, found = re.subn(r"(- " + re.escape(name) + r" )sg13g2_(buf|clkbuf)_\d+", r"\1sg13g2_dlygate4sd3_1", head)
        count += found
    if count == 0:
        fail("no clock buffer turned")
    return drop_wiring(head + nets), f"{count} leaf clock buffers turned into delay cells, signal wiring dropped"


# Take one scan flop in the middle of the netlist out of shift, so it takes its functional input
def scan_enable(text):
    flops = [match for match in re.finditer(r"sg13g2_sdf\w+\s+\S+\s*\(.*?\);", text, re.S)]
    if not flops:
        fail("no scan flops")
    flop = flops[len(flops) // 2]
    cut, count = re.subn(r"\.SCE\([^()]*\)", ".SCE(1'b0)", flop.group(0))
    if count != 1:
        fail("the scan flop has no scan enable")
    return text[:flop.start()] + cut + text[flop.end():], "one scan enable tied low"


# Take the reset away from every flop
def no_reset(text):
    text, count = replace_count(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", text, least=100)
    return text, f"{count} flops lose their reset"


# Drive the enable of the middle clock gate cell from a new wire that nothing drives
def gate_enable(text):
    gates = list(re.finditer(r"^\s*sg13g2_\w*gcp\w*\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S))
    if not gates:
        fail("no clock gate cells")
    gate = gates[len(gates) // 2]
    cut, count = re.subn(r"\.GATE\([^()]*\)", ".GATE(damage_undriven_enable)", gate.group(0))
    if count != 1:
        fail("the clock gate has no enable pin")
    module = [match.start() for match in re.finditer(r"^module\s", text[:gate.start()], re.M)][-1]
    header = text.index(");", module) + 2
    wire = "\n  wire damage_undriven_enable;"
    damaged = text[:header] + wire + text[header:gate.start()] + cut + text[gate.end():]
    name = gate.group(1).strip().lstrip("\\")
    return damaged, f"the enable of {name} left undriven"


# Route one signal segment on TopMetal2
def top_wire(text):
    pattern = re.compile(r"(\n    - (?!VDD |VSS )\S+ [^;]*?\+ ROUTED )Metal\d")
    match = pattern.search(text, text.index("\nNETS "))
    if not match:
        fail("no routed signal net")
    damaged = text[:match.start()] + match.group(1) + "TopMetal2" + text[match.end():]
    return damaged, "the first routed segment of the first signal net moved to TopMetal2"


# Delay the group 1 scan clock by 12 ns at its input pad, past the edge of group 2
def late_clock(text):
    pad_path = re.compile(r"(\(INSTANCE g_e1_pad\\\[1\\\]\\\.u_rx_clk\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH pad p2c )([^\n]*)")

    def later(match):
        values = re.sub(r"\d+\.\d+", lambda value: f"{float(value.group(0)) + 12.0:.4f}", match.group(2))
        return match.group(1) + values

    return replace_count(pad_path, later, text)[0], "the group 1 scan clock made 12 ns late at its input pad"


# Connect the output of the first spare inverter to the first signal net
def spare_output(text):
    inverter = re.search(r"^\s*- (spare_\d+_inv_\d+) ", text, re.M)
    if inverter is None:
        fail("no spare inverter")
    net = re.compile(r"(\n    - (?!VDD |VSS )\S+ \( \S+ \S+ \))")
    match = net.search(text, text.index("\nNETS "))
    if match is None:
        fail("no signal net")
    damaged = text[:match.end()] + f" ( {inverter.group(1)} Y )" + text[match.end():]
    return damaged, f"{inverter.group(1)}/Y connected to the first signal net"


# Remove spare group 0, and one inverter of group 1
def spare_group(text):
    cells = re.compile(r"^\s*- (?:spare_0_\S+|spare_1_inv_0) [^;]*;\n", re.M)
    text, count = replace_count(cells, "", text)
    text = re.sub(r" \( (?:spare_0_\S+|spare_1_inv_0) \S+ \)", "", text)
    return text, f"{count} cells of spare group 0 and one inverter of group 1 removed"


# Move the first supply stripe of the special nets up by 1 um
def special_wire(text):
    start = text.index("\nSPECIALNETS ")
    end = text.index("\nEND SPECIALNETS", start)
    stripe = re.compile(r"((?:\+ ROUTED|NEW) \w+ \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")
    match = stripe.search(text, start, end)
    if match is None:
        fail("no supply stripe")
    moved = (match.group(1) + str(int(match.group(2)) + 1000) + match.group(3)
             + str(int(match.group(4)) + 1000) + match.group(5))
    return text[:match.start()] + moved + text[match.end():], "the first supply stripe moved up by 1 um"


# Move the first sg13g2_inv_2 component one site to the right
def moved_component(text):
    component = re.compile(r"^(\s*- \S+ sg13g2_inv_2 [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)", re.M)
    match = component.search(text)
    if match is None:
        fail("no placed sg13g2_inv_2")
    moved = match.group(1) + str(int(match.group(2)) + 480)
    return text[:match.start()] + moved + text[match.end():], "the first sg13g2_inv_2 component moved 0.48 um to the right"


# Find a GDS layer by its name in the kit's layer properties
def kit_layer(name):
    import xml.etree.ElementTree as ElementTree

    path = os.environ.get("DAMAGE_LAYERS")
    if not path:
        fail("DAMAGE_LAYERS must name the kit's layer properties")
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == name:
            layer, datatype = (entry.findtext("source") or "").strip().split("/")
            return int(layer), int(datatype)
    fail(f"no layer {name} in {path}")


# Move the lowest NAND2 one site to the right
def moved_cell(layout, top):
    import klayout.db as db

    nands = [instance for instance in top.each_inst() if instance.cell.name == "sg13g2_nand2_1"]
    if not nands:
        fail("no sg13g2_nand2_1 instance")
    nand = min(nands, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    place = nand.trans.disp
    nand.transform(db.Trans(480, 0))
    return f"the sg13g2_nand2_1 at ({place.x}, {place.y}) moved 0.48 um to the right"


def added_shape(name):
    def add(layout, top):
        import klayout.db as db

        centre = top.bbox().center()
        top.shapes(layout.layer(*kit_layer(name))).insert(db.Box(centre, centre).enlarged(1000, 1000))
        return f"a 2 um square added on {name} at the die centre"
    return add


# Place one more Via2 at the die centre, from the via cells that the router already uses
def added_via(layout, top):
    import klayout.db as db

    via = layout.cell("VIA_Via2_YX")
    if via is None:
        fail("no cell VIA_Via2_YX")
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(top.bbox().center().to_v())))
    return "one VIA_Via2_YX added at the die centre"


# Add a Metal1 square inside the NAND2 definition, which every NAND2 instance then carries
def changed_cell(layout, top):
    import klayout.db as db

    nand = layout.cell("sg13g2_nand2_1")
    if nand is None:
        fail("no cell sg13g2_nand2_1")
    nand.shapes(layout.layer(*kit_layer("Metal1.drawing"))).insert(db.Box(0, 0, 100, 100))
    return "a Metal1 square added inside sg13g2_nand2_1"


LAYOUT_KINDS = {"moved-cell": moved_cell, "topmetal1-shape": added_shape("TopMetal1.drawing"),
                "metal3-shape": added_shape("Metal3.drawing"), "via2-instance": added_via,
                "changed-cell": changed_cell}

KINDS = {"top-wire": top_wire, "rows": rows, "weak-pad": weak_pad, "mesh": mesh, "hold": hold, "clock": clock,
         "scan-enable": scan_enable, "no-reset": no_reset, "late-clock": late_clock,
         "gate-enable": gate_enable, "spare-output": spare_output, "spare-group": spare_group, "special-wire": special_wire,
         "moved-component": moved_component}

if len(sys.argv) != 4 or sys.argv[1] not in {**KINDS, **LAYOUT_KINDS}:
    sys.exit(f"usage: damage.py {{{','.join({**KINDS, **LAYOUT_KINDS})}}} SOURCE TARGET")
kind, source, target = sys.argv[1:]

# Damage a GDS
if kind in LAYOUT_KINDS:
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        fail(f"cannot read {source}: {error}")
    what = LAYOUT_KINDS[kind](layout, layout.top_cell())
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(target, options)
    print(f"damage: {target} written, {what}")
    sys.exit(0)

try:
    original = open(source).read()
except OSError as error:
    fail(f"cannot read {source}: {error}")
damaged, what = KINDS[kind](original)
if damaged == original:
    fail("nothing changed")
with open(target, "w") as output:
    output.write(damaged)
print(f"damage: {target} written, {what}")
