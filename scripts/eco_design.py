#!/usr/bin/env python3
# Design description of an ECO

import argparse
import json
import os
import sys

# Folders that an ECO copies and patches
PATCHED = ("rtl", "tb", "model")


def relocate(path, copies):
    """Point a path under a patched folder at its copy, and leave any other path as it is."""
    if path.split("/")[0] in PATCHED:
        return os.path.join(copies, path)
    return path


def main():
    parser = argparse.ArgumentParser(
        description="Write an ECO's design.json, with the RTL, bench and model read from patched copies.")
    parser.add_argument("design", help="the release's design.json")
    parser.add_argument("copies", help="folder that holds the patched copies of rtl/, tb/ and model/")
    parser.add_argument("output", help="the ECO's design.json")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)

    # Relocate every source, include folder and model path
    copies = arguments.copies.rstrip("/")
    design["files"] = [relocate(path, copies) for path in design["files"]]
    design["inc"] = [relocate(path, copies) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [relocate(path, copies) for path in bench[key]]
    if design.get("model"):
        design["model"] = relocate(design["model"], copies)

    # Every relocated path must exist in the copies
    listed = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"]
    if design.get("model"):
        listed.append(design["model"])
    missing = [path for path in listed if path.startswith(copies + "/") and not os.path.exists(path)]
    if missing:
        print("eco_design: FAIL %d listed files are not in %s: %s" % (len(missing), copies, " ".join(missing)))
        sys.exit(1)

    with open(arguments.output + ".partial", "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    os.replace(arguments.output + ".partial", arguments.output)
    moved = sum(path.startswith(copies + "/") for path in listed)
    print("eco_design: %s lists %d RTL files and %d bench files, %d paths in %s"
          % (arguments.output, len(design["files"]), len(bench["files"]), moved, copies))


if __name__ == "__main__":
    main()
