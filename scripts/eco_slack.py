#!/usr/bin/env python3
# Slack before and after an ECO

import argparse
import os
import sys


def read_figures(folder, mode, corner):
    """Return the worst setup and hold slack of one mode and corner, or None for a missing figure."""
    path = os.path.join(folder, "slack_%s_%s.txt" % (mode, corner))
    figures = {}
    try:
        with open(path) as source:
            for line in source:
                fields = line.split()
                if len(fields) == 2:
                    figures[fields[0]] = float(fields[1])
    except (OSError, ValueError):
        return None, None
    return (figures.get("setup_slack_%s_%s_ns" % (mode, corner)),
            figures.get("hold_slack_%s_%s_ns" % (mode, corner)))


def cell(value):
    return "none" if value is None else "%.3f" % value


def main():
    parser = argparse.ArgumentParser(description="Tabulate worst slack before and after an ECO, and judge the ECO's.")
    parser.add_argument("before", help="folder of the figures of the layout before the ECO")
    parser.add_argument("after", help="folder of the figures of the ECO's layout")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--names", nargs=2, default=["before", "after"], help="names of the two layouts")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    arguments = parser.parse_args()

    # Read both layouts' figures
    rows = []
    missing = 0
    negative = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            setup_before, hold_before = read_figures(arguments.before, mode, corner)
            setup_after, hold_after = read_figures(arguments.after, mode, corner)
            figures = [setup_before, setup_after, hold_before, hold_after]
            missing += sum(value is None for value in figures)
            negative += sum(value is not None and value < 0 for value in (setup_after, hold_after))
            rows.append([mode, corner] + [cell(value) for value in figures])

    # Write the table
    before, after = arguments.names
    header = ["Mode", "Corner", "Setup, %s" % before, "Setup, %s" % after, "Hold, %s" % before, "Hold, %s" % after]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(arguments.table, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("timing: worst slack in ns, written to %s" % arguments.table)
    for line in lines:
        print("timing: " + line)

    # Judge
    if missing:
        print("timing: FAIL %d figures are missing" % missing)
        sys.exit(1)
    if negative:
        print("timing: FAIL %d negative slack figures of %s" % (negative, after))
        sys.exit(1)
    print("timing: pass, no negative slack of %s in %d modes and corners" % (after, len(rows)))


if __name__ == "__main__":
    main()
