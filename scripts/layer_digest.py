#!/usr/bin/env python3
"""Layer digest of a final layout"""

import argparse
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

started = time.time()


def fail(message):
    print(f"{word}: FAIL {message}")
    sys.exit(1)


def sha(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()


# Name each layer and datatype from the kit's layer properties
def kit_layers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").strip()
        if re.fullmatch(r"\d+/\d+", source) and name:
            names.setdefault(source, name)
    if not names:
        fail(f"no layers named in {path}")
    return names


def base_name(name):
    return name.split(".")[0]


# Hash the GDS hierarchically: the top cell's own shapes by layer, its instances by cell,
# and every cell definition under it
def digest_gds(path, names):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, one expected")
    top = tops[0]
    print(f"{word}: read {path} in {time.time() - started:.1f} s, top cell {top.name}")

    layer_name = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        layer_name[index] = (key, names.get(key, key))

    def instance_text(instance):
        array = str(instance.cell_inst).split(" ", 1)[1]
        text = f"{instance.cell.name} {array}"
        if instance.prop_id:
            text += f" props={sorted(instance.properties().items())}"
        return text

    records = [("top", top.name, f"{layout.dbu:g}", "-")]

    # Hash the top cell's own shapes
    for index, (key, name) in sorted(layer_name.items(), key=lambda item: item[1]):
        shapes = sorted(str(shape) for shape in top.shapes(index).each())
        if shapes:
            records.append(("layer", key, f"{name} {len(shapes)}", sha(shapes)))

    # Hash the instances of each cell
    placed = {}
    for instance in top.each_inst():
        placed.setdefault(instance.cell.name, []).append(instance_text(instance))
    every = []
    for name in sorted(placed):
        texts = sorted(placed[name])
        every.extend(texts)
        records.append(("instances", name, str(len(texts)), sha(texts)))
    records.append(("instances", "*", str(len(every)), sha(sorted(every))))

    # Hash each cell definition, and list the layers drawn in it and below it
    drawn = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        layers = {layer_name[index][1] for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            layers |= drawn[child]
        drawn[cell_index] = layers
    for cell_index in sorted(top.called_cells(), key=lambda index: layout.cell(index).name):
        cell = layout.cell(cell_index)
        lines = []
        for index, (key, name) in sorted(layer_name.items(), key=lambda item: item[1]):
            lines.extend(f"{key} {shape}" for shape in sorted(str(shape) for shape in cell.shapes(index).each()))
        lines.extend(sorted(instance_text(instance) for instance in cell.each_inst()))
        layers = ",".join(sorted(drawn[cell_index])) or "-"
        records.append(("cell", cell.name, layers, sha(lines)))
    print(f"{word}: hashed {len(every)} instances and {len(top.called_cells())} cells "
          f"at {time.time() - started:.1f} s")
    return records


def def_section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        fail(f"no {name} section in {path}")
    statements = [" ".join(part.split()) for part in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} {name} and holds {len(statements)}")
    return statements


# Hash COMPONENTS by master, and the wiring of each special net
def digest_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    records = []

    component = re.compile(r"- (\S+) (\S+)(?: .*?)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)| \+ (UNPLACED))(?: .*)?$")
    placed = {}
    for statement in def_section(text, "COMPONENTS", path):
        match = component.match(statement)
        if match is None:
            fail(f"unparsed component in {path}: {statement[:120]}")
        name, master, status, x, y, orientation, unplaced = match.groups()
        placed.setdefault(master, []).append(f"{name} {master} {status or unplaced} {x} {y} {orientation}")
    every = []
    for master in sorted(placed):
        texts = sorted(placed[master])
        every.extend(texts)
        records.append(("components", master, str(len(texts)), sha(texts)))
    records.append(("components", "*", str(len(every)), sha(sorted(every))))

    # Split each net into its connections and properties, and its wire segments in any order
    routing = re.compile(r" (?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) |NEW )")
    property_start = re.compile(r" \+ (?:USE|SOURCE|ORIGINAL|PATTERN|WEIGHT|ESTCAP|VOLTAGE|FIXEDBUMP|PROPERTY)\b")
    for statement in def_section(text, "SPECIALNETS", path):
        if not statement.startswith("- "):
            fail(f"unparsed special net in {path}: {statement[:120]}")
        parts = routing.split(statement)
        head, segments = parts[0], parts[1:]
        if segments:
            last = property_start.search(segments[-1])
            if last:
                head += segments[-1][last.start():]
                segments[-1] = segments[-1][:last.start()]
        name = head.split()[1]
        records.append(("specialnet", name, str(len(segments)), sha([head] + sorted(segments))))
    nets = sum(record[0] == "specialnet" for record in records)
    print(f"{word}: hashed {len(every)} components and {nets} special nets at {time.time() - started:.1f} s")
    return records


def read_digest(path):
    records = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the reference {path}: {error}")
    for line in lines:
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 4:
            fail(f"unparsed line in {path}: {line}")
        records[(fields[0], fields[1])] = (" ".join(fields[2:-1]), fields[-1])
    if not any(kind == "top" for kind, _ in records) or not any(kind == "specialnet" for kind, _ in records):
        fail(f"{path} is not a complete digest")
    return records


# Compare with the reference, allowing every datatype of the allowed layers and the
# instances and new definitions of cells drawn on those layers alone
def compare(reference, current, allowed):
    def layers_allowed(layer_list):
        return layer_list != "-" and all(base_name(name) in allowed for name in layer_list.split(","))

    cell_layers = {}
    for records in (reference, current):
        for (kind, name), (fields, _) in records.items():
            if kind == "cell":
                cell_layers[name] = ",".join(sorted(set(cell_layers.get(name, fields).split(",")) | set(fields.split(","))))

    failed = passed = 0
    for key in sorted(set(reference) | set(current)):
        kind, name = key
        old = reference.get(key)
        new = current.get(key)
        if old == new or name == "*":
            continue
        before = old[0].split()[-1] if old else "none"
        after = new[0].split()[-1] if new else "none"
        if kind == "layer":
            label = (new or old)[0].split()[0]
            ok = base_name(label) in allowed
            what = f"layer {label} ({name}): {after} shapes, {before} before"
        elif kind == "instances":
            ok = layers_allowed(cell_layers.get(name, "-"))
            what = f"instances of {name}: {after}, {before} before"
        elif kind == "cell":
            ok = (old is None or new is None) and layers_allowed(cell_layers[name])
            change = "changed" if old and new else "added" if new else "removed"
            what = f"cell definition {name} {change}, drawn on {cell_layers[name]}"
        elif kind == "components":
            ok = False
            what = f"components of {name}: {after}, {before} before"
        elif kind == "specialnet":
            ok = False
            what = f"special net {name}: {after} segments, {before} before"
        else:
            ok = False
            what = f"{kind} {name}: {after}, {before} before"
        if ok:
            passed += 1
            print(f"{word}: allowed {what}")
        else:
            failed += 1
            print(f"{word}: FAIL {what}")
    return failed, passed


parser = argparse.ArgumentParser(description="Digest of a final GDS and DEF, or a comparison with a reference digest")
parser.add_argument("gds")
parser.add_argument("def_file", metavar="def")
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--output", help="write the digest here")
parser.add_argument("--compare", metavar="REFERENCE", help="compare with this digest")
parser.add_argument("--allow", default="", help="layers that may differ, by the kit's names")
arguments = parser.parse_args()
word = "metal_only" if arguments.compare else "layer_digest"

for path in (arguments.gds, arguments.def_file):
    if not os.access(path, os.R_OK):
        fail(f"cannot read {path}")

names = kit_layers(arguments.layers)
allowed = set(arguments.allow.split())
unknown = allowed - {base_name(name) for name in names.values()}
if unknown:
    fail(f"no such layer in the kit: {' '.join(sorted(unknown))}")
reference = read_digest(arguments.compare) if arguments.compare else None

records = digest_gds(arguments.gds, names) + digest_def(arguments.def_file)
lines = [f"# Layer digest of {os.path.basename(arguments.gds)} and {os.path.basename(arguments.def_file)}, "
         "written by scripts/layer_digest.py"]
lines += [" ".join(record) for record in records]
if arguments.output:
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"{word}: digest written to {arguments.output}")

if reference is None:
    print(f"{word}: pass, {len(records)} hashes in {time.time() - started:.1f} s")
    sys.exit(0)

current = {(record[0], record[1]): (record[2], record[3]) for record in records}
failed, passed = compare(reference, current, allowed)
elapsed = time.time() - started
if failed:
    print(f"{word}: FAIL {failed} differences outside {' '.join(sorted(allowed)) or 'no layers'}, "
          f"{passed} allowed, in {elapsed:.1f} s")
    sys.exit(1)
print(f"{word}: pass, {passed} allowed differences against {arguments.compare} in {elapsed:.1f} s")
