#!/usr/bin/env python3
# Pinout from the routed DEF

import argparse
import csv
import io
import re
import sys

SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
COLUMNS = ["pad", "signal", "direction", "side", "order", "x_um", "y_um", "cell", "test_use"]
SIDE_ORDER = ["north", "west", "south", "east"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    die = None
    units = 1000.0
    components = {}
    masters = {}
    net_pins = {}
    pin_net = {}
    directions = {}
    port_of_pad = {}
    pad_nets = {}
    section = None
    statement = ""
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    die = [value / units for value in numbers]
                elif stripped.startswith(("COMPONENTS", "PINS", "SPECIALNETS", "NETS")):
                    section = stripped.split()[0]
                    statement = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if not text.startswith("- "):
                continue
            fields = text.split()
            name = unescape(fields[1])

            # Pad cells and bond pads with their place
            if section == "COMPONENTS":
                master = fields[2]
                masters[name] = master
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and (master.startswith("sg13g2_IOPad") or master.startswith("bondpad")):
                    components[name] = (master, int(match.group(1)) / units, int(match.group(2)) / units)

            # Port directions
            elif section == "PINS":
                match = re.search(r"\+ DIRECTION (\S+)", text)
                if match:
                    directions[name] = match.group(1).lower()

            # Ports and supplies on each pad
            elif section in ("SPECIALNETS", "NETS"):
                pins = [(unescape(instance), pin) for instance, pin in
                        re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])]
                pad_pins = [(instance, pin) for instance, pin in pins if instance in components
                            and components[instance][0].startswith("sg13g2_IOPad")]
                # A port or supply net reaches each pad through its bond pad
                if section == "SPECIALNETS":
                    for instance, pin in pins:
                        if instance.startswith("IO_BOND_") and pin == "pad":
                            port_of_pad.setdefault(instance[len("IO_BOND_"):], name)
                for instance, pin in pad_pins:
                    if pin in ("p2c", "c2p"):
                        pad_nets[instance] = name
                if section == "NETS":
                    net_pins[name] = pins
                    for pin in pins:
                        pin_net[pin] = name
    if die is None or not components:
        sys.exit("pinout: ERROR %s has no die area or no pads" % path)
    # Gather the pins that each pad reaches, through the buffers, delay cells and inverter pairs that
    # repair put on its net
    reached = {}
    for instance, net in pad_nets.items():
        pins = []
        nets = [net]
        while nets:
            net = nets.pop()
            for other, pin in net_pins.get(net, []):
                if other == instance:
                    continue
                pins.append((other, pin))
                if re.match(r"sg13g2_(buf|dlygate)", masters.get(other, "")) and pin == "A":
                    nets.append(pin_net.get((other, "X")))
                if re.match(r"sg13g2_inv_", masters.get(other, "")) and pin == "A":
                    nets.append(pin_net.get((other, "Y")))
        reached[instance] = pins
    return die, components, directions, port_of_pad, reached


def test_use(signal, neighbours):
    # Chain k enters on e1_rx_data[k] and leaves on e1_tx_data[k]; core groups are clocked through
    # their clock muxes, and the RMII domain, which has no mux, by its own clock pad
    bit = re.search(r"\[(\d+)\]$", signal)
    for instance, pin in neighbours:
        group = re.match(r"g_clock_select\[(\d+)\]\.u_clock_mux", instance)
        if group and pin == "A1":
            return "scan clock, group %s" % group.group(1)
        if pin == "SCD" and bit:
            return "scan in, chain %s" % bit.group(1)
        if re.match(r"g_scan_out\[\d+\]\.u_scan_out_mux", instance) and bit:
            return "scan out, chain %s" % bit.group(1)
    if signal == "rmii_ref_clk":
        return "scan clock, group 3"
    if signal in ("test_mode", "scan_en"):
        return "test control"
    if signal == "rst_n":
        return "reset, past the synchronizers"
    return ""


def main():
    parser = argparse.ArgumentParser(description="Write the pad table of a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--swap", nargs=2, metavar="SIGNAL", help="exchange the places of two signals, for the check's self-test")
    arguments = parser.parse_args()

    die, components, directions, port_of_pad, pad_nets = read_def(arguments.def_file)
    left, bottom, right, top = die
    rows = []
    for instance, (master, _, _) in components.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        bond = components.get("IO_BOND_" + instance)
        if bond is None:
            sys.exit("pinout: ERROR pad %s has no bond pad" % instance)
        # Centre of the 70 um bond pad, whatever its orientation
        x = bond[1] + 35.0
        y = bond[2] + 35.0
        distances = {"north": top - y, "south": y - bottom, "west": x - left, "east": right - x}
        side = min(distances, key=distances.get)
        signal = port_of_pad.get(instance)
        if signal is None:
            sys.exit("pinout: ERROR pad %s carries no port" % instance)
        direction = "supply" if signal in SUPPLIES else directions.get(signal, "")
        rows.append({"signal": signal, "direction": direction, "side": side, "x_um": x, "y_um": y,
                     "cell": master.replace("sg13g2_", ""), "instance": instance,
                     "test_use": "" if signal in SUPPLIES else test_use(signal, pad_nets.get(instance, []))})

    if arguments.swap:
        swapped = [row for row in rows if row["signal"] in arguments.swap]
        if len(swapped) != 2:
            sys.exit("pinout: ERROR cannot swap %s" % " and ".join(arguments.swap))
        for key in ("side", "x_um", "y_um"):
            swapped[0][key], swapped[1][key] = swapped[1][key], swapped[0][key]

    # Number the pads counter-clockwise from the east end of the north side
    along = {"north": lambda row: -row["x_um"], "west": lambda row: -row["y_um"],
             "south": lambda row: row["x_um"], "east": lambda row: row["y_um"]}
    ordered = []
    for side in SIDE_ORDER:
        side_rows = sorted([row for row in rows if row["side"] == side], key=along[side])
        for order, row in enumerate(side_rows, 1):
            row["order"] = order
            ordered.append(row)
    for number, row in enumerate(ordered, 1):
        row["pad"] = number

    # Write the table
    header = "# Generated by scripts/pinout.py from the routed DEF (%s); do not edit." % arguments.def_file
    with open(arguments.csv, "w", newline="") as target:
        target.write(header + "\n")
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(COLUMNS)
        for row in ordered:
            writer.writerow([row["pad"], row["signal"], row["direction"], row["side"], row["order"],
                             "%.1f" % row["x_um"], "%.1f" % row["y_um"], row["cell"], row["test_use"]])
    if arguments.rst:
        write_rst(arguments.rst, header, ordered)
    sides = ", ".join("%s %d" % (side, sum(1 for row in ordered if row["side"] == side)) for side in SIDE_ORDER)
    print("pinout: %d pads (%s) from %s into %s" % (len(ordered), sides, arguments.def_file, arguments.csv))


def write_rst(path, header, ordered):
    titles = ["Pad", "Signal", "Direction", "Side", "Order", "x (µm)", "y (µm)", "Cell", "Test use"]
    cells = [[str(row["pad"]), "``%s``" % row["signal"], row["direction"], row["side"].title(),
              str(row["order"]), "%.1f" % row["x_um"], "%.1f" % row["y_um"], row["cell"], row["test_use"]]
             for row in ordered]
    widths = [max(len(title), *(len(line[column]) for line in cells)) for column, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    text = io.StringIO()
    text.write(".. " + header[2:] + "\n\n")
    text.write("Ruidoso-IWF pinout\n==================\n\n")
    text.write("The pads are numbered counter-clockwise from the east end of the north side. Each "
               "position is the centre of the pad's 70 µm bond pad, in µm from the die's south-west "
               "corner. Order counts along the side in the same direction.\n\n")
    text.write(rule + "\n")
    text.write("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n")
    text.write(rule + "\n")
    for line in cells:
        text.write("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() + "\n")
    text.write(rule + "\n")
    with open(path, "w") as target:
        target.write(text.getvalue())


if __name__ == "__main__":
    main()
